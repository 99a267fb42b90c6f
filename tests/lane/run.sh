#!/bin/sh
# Build the lane testbench in Verilator and replay the vectors
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/verilator}
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --Mdir "$build" --top-module lane_tb \
  "$root/rtl/sae_lane.v" \
  "$root/rtl/sae_icg.v" \
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/lane/lane_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

"$build/Vlane_tb" +vectors="$root/tests/cases/fp32_add_vectors.txt" +random_noise +verilator+rand+reset+2 \
  +verilator+seed+${LANE_SEED:-1}
