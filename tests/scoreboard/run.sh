#!/bin/sh
# Build the scoreboard, parking and issue testbench in Verilator and run it
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCOREBOARD_BUILD:-$root/build/scoreboard/verilator}
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --Mdir "$build" --top-module scoreboard_tb \
  "$root/rtl/sae_scoreboard.v" \
  "$root/rtl/sae_parking.v" \
  "$root/rtl/sae_issue.v" \
  "$root/rtl/sae_icg.v" \
  "$root/rtl/sae_ram_park_data.v" \
  "$root/rtl/sae_ram_park_tag.v" \
  "$root/rtl/macros/fakeram7_64x256.v" \
  "$root/rtl/macros/fakeram7_64x28.v" \
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/scoreboard/scoreboard_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "SCOREBOARD FAIL: build"
    exit 1
  }

"$build/Vscoreboard_tb" +verilator+rand+reset+2 +verilator+seed+${SCOREBOARD_SEED:-1} | tee "$build/run.log"
grep -q "SCOREBOARD PASS" "$build/run.log"
