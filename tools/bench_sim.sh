#!/bin/sh
# Bench runs in Poppy: bench_sim.sh DIR LANES [random:SEED] [PLUSARGS...]
# With no plusargs every run of design.json is taken. random:SEED starts the engine from a random
# two-state value in every register instead of unknowns. BENCH_DESIGN names another design
# description, and BENCH_SOURCES a copy of the sources that holds its macros and second top.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${BENCH_DESIGN:-design.json}
sources=${BENCH_SOURCES:-$root}
dir=$1
lanes=$2
shift 2
start=
case "${1:-}" in
  random:*)
    start=$1
    shift
    ;;
esac

cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
pin=""
if [ -n "${BENCH_CPU:-}" ]; then
  pin="taskset -c $BENCH_CPU"
fi
mkdir -p "$dir"

# Sources and runs as sign-off takes them, with the core clock's period added last
python3 - "$root" "$dir" "$design" "$@" <<'EOF'
import json, sys
root, out, description, runs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
design = json.load(open(f"{root}/{description}"))
files = design["files"] + design["bench"]["files"]
with open(f"{out}/files.f", "w") as listing:
    for name in files:
        listing.write(f"{root}/{name}\n")
period = design["clocks"][0]["period_ns"]
with open(f"{out}/runs.txt", "w") as listing:
    for run in runs or design["bench"]["plusargs"]:
        listing.write(f"{run} +period_ns={period}\n")
EOF
[ $? -eq 0 ] || { echo "FAIL bench: $design unreadable"; exit 1; }

# The lane count reaches the engine through a second top, and the bench compares it with ID
size_args=
if [ "$lanes" != 16 ]; then
  size_args="--top sae_tb_lanes -GLANES=$lanes $sources/tb/sae_tb_lanes.sv +lanes=$lanes"
fi
start_args=
seed=1
if [ -n "$start" ]; then
  seed=${start#random:}
  start_args="--two-state=$start --two-state-module sae"
fi

failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
  log="$dir/run.$name.log"
  # shellcheck disable=SC2086
  $pin poppy sim --top sae_tb --timescale 1ns/1ps --threads 1 --seed "$seed" \
    $start_args $size_args \
    -f "$dir/files.f" "$sources"/rtl/macros/*.v "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    $plusargs > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    reason=$(grep -h -m 1 "BENCH FAIL" "$log" || grep -h -m 1 -i "error" "$log")
    echo "FAIL $name: ${reason:-simulator exit $status, see $log}"
    failed=1
  fi
done < "$dir/runs.txt"
exit $failed
