#!/bin/sh
# Four-state runs of the unit testbenches in Poppy: unit_sim.sh lane|macros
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
  *)
    echo "usage: unit_sim.sh lane|macros" >&2
    exit 2
    ;;
esac
