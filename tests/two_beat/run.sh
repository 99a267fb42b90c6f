#!/bin/sh
# Two-beat issue test of the top at 8 and 16 lanes in Verilator, and the stop at 12 lanes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TWO_BEAT_BUILD:-$root/build/two_beat/verilator}
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

# Verilator build of the top at one lane count
build() {
  lanes=$1
  mkdir -p "$build/$lanes"
  verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --Mdir "$build/$lanes" --top-module two_beat_tb -GLANES="$lanes" \
    "$root"/rtl/*.v \
    "$root"/rtl/macros/*.v \
    "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$root/tests/two_beat/two_beat_tb.sv" > "$build/$lanes/build.log" 2>&1
}

status=0
for lanes in ${TWO_BEAT_LANES:-8 16}; do
  if ! build "$lanes"; then
    tail -20 "$build/$lanes/build.log"
    echo "TWO_BEAT FAIL lanes $lanes: build"
    status=1
    continue
  fi
  "$build/$lanes/Vtwo_beat_tb" +verilator+rand+reset+2 +verilator+seed+${TWO_BEAT_SEED:-1} | tee "$build/$lanes/run.log"
  grep -q "TWO_BEAT PASS" "$build/$lanes/run.log" || status=1
done

# Twelve lanes must stop the build with the name of the accepted values.
if build 12; then
  echo "TWO_BEAT FAIL lanes 12: the build went through"
  status=1
elif grep -q "sae_lanes_must_be_8_or_16" "$build/12/build.log"; then
  echo "TWO_BEAT PASS lanes 12: stopped at sae_lanes_must_be_8_or_16"
else
  tail -5 "$build/12/build.log"
  echo "TWO_BEAT FAIL lanes 12: stopped for another reason"
  status=1
fi
exit $status
