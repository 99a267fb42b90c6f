#!/bin/sh
# Simulator runs of the project's own checks:
# check_sim.sh reset-x DIR FILE... | scan DIR CELLS | chains DIR CELLS NETLIST
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECK_THREADS:-4}

# The last line is the verdict: the testbench's own summary or error, else the simulator's
# first error, so that a build that fails to elaborate never reads as a pass.
verdict() {
  name=$1
  tag=$2
  log=$3
  status=$4
  summary=$(grep -h "$tag: " "$log" | tail -1 | sed "s/.*$tag: //")
  if [ "$status" -eq 0 ] && [ -n "$summary" ] && ! grep -q "^ERROR" "$log"; then
    echo "PASS $name: $summary"
    return 0
  fi
  if [ -z "$summary" ]; then
    summary=$(grep -h -m 1 -i "error" "$log" | cut -c1-200)
  fi
  echo "FAIL $name: ${summary:-simulator exit $status with no message, see $log}"
  return 1
}

case "${1:-}" in
  reset-x)
    dir=$2
    shift 2
    mkdir -p "$dir"
    cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
    poppy sim --top reset_x_tb --timescale 1ns/1ps --threads "$threads" --seed 1 \
      "$@" \
      "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      "$root/checks/reset_x_tb.sv" > "$dir/sim.log" 2>&1
    verdict check-reset-x reset-x "$dir/sim.log" $?
    ;;
  scan)
    dir=$2
    cells=$3
    poppy sim --top scan_shift_tb -nospecify --threads "$threads" --seed 1 -I "$dir" \
      "$cells"/*.v \
      "$root"/rtl/macros/*.v \
      "$dir/sae.v" \
      "$root/checks/scan_shift_tb.sv" > "$dir/sim.log" 2>&1
    verdict check-scan "scan shift" "$dir/sim.log" $?
    ;;
  chains)
    # The tables in DIR come from a scan chain description, and the netlist is the one described.
    dir=$2
    cells=$3
    netlist=$4
    poppy sim --top scan_shift_tb -nospecify --threads "$threads" --seed 1 -I "$dir" \
      "$cells"/*.v \
      "$root"/rtl/macros/*.v \
      "$netlist" \
      "$root/checks/scan_shift_tb.sv" > "$dir/sim.log" 2>&1
    verdict check-chains-shift "scan shift" "$dir/sim.log" $?
    ;;
  *)
    echo "usage: check_sim.sh reset-x DIR FILE... | scan DIR CELLS | chains DIR CELLS NETLIST" >&2
    exit 2
    ;;
esac
