#!/bin/sh
# Build the front-end testbench in Verilator and run it over a few seeds
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/rtl_front/verilator}
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --Mdir "$build" --top-module front_tb \
  "$root/rtl/sae_ingress.v" \
  "$root/rtl/sae_expander.v" \
  "$root/rtl/sae_bank.v" \
  "$root/rtl/sae_drain.v" \
  "$root/rtl/sae_ram_stage.v" \
  "$root/rtl/sae_icg.v" \
  "$root/rtl/macros/fakeregfile_128x64.v" \
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/front/front_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

status=0
for seed in ${FRONT_SEEDS:-1 2 3}; do
  "$build/Vfront_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed || status=1
done
exit $status
