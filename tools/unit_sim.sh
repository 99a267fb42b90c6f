#!/bin/sh
# Four-state runs of the unit testbenches in Poppy: unit_sim.sh lane|macros|two_beat
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

case "${1:-}" in
  lane)
    poppy sim --timescale 1ns/1ps --top lane_tb --seed "${UNIT_SEED:-1}" \
      "$root/rtl/sae_lane.v" \
      "$root/rtl/sae_icg.v" \
      "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      "$root/tests/lane/lane_tb.sv" \
      +vectors="$root/tests/cases/fp32_add_vectors.txt"
    ;;
  macros)
    poppy sim --timescale 1ns/1ps --top macros_tb --seed "${UNIT_SEED:-1}" \
      "$root/rtl/macros/fakeregfile_128x64.v" \
      "$root/rtl/macros/fakeram7_64x256.v" \
      "$root/rtl/macros/fakeram7_64x28.v" \
      "$root/tests/macros/macros_tb.sv"
    ;;
  two_beat)
    log=$root/build/two_beat/poppy_lanes${UNIT_LANES:-8}.log
    mkdir -p "$(dirname "$log")"
    poppy sim --timescale 1ns/1ps --top two_beat_tb --seed "${UNIT_SEED:-1}" -G LANES="${UNIT_LANES:-8}" \
      "$root"/rtl/*.v \
      "$root"/rtl/macros/*.v \
      "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      "$root/tests/two_beat/two_beat_tb.sv" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    grep "TWO_BEAT" "$log"
    grep -q "TWO_BEAT PASS" "$log"
    ;;
  *)
    echo "usage: unit_sim.sh lane|macros|two_beat" >&2
    exit 2
    ;;
esac
