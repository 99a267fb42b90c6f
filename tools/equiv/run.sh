#!/bin/sh
# Equivalence of one netlist against the RTL reference with eqcheck
#
# Usage: run.sh --work DIR --reference REF.v --netlist NET.v [--stages DIR] [--clock NAME]...
#   [--hold NAME=VALUE]... [--ignore CELL]... [--lib FILE]... [--threads N] [--wall SECONDS]
#   [--expect pass|fail]

set -u

work=
reference=
netlist=
stages=
clocks=
holds=
ignored=
libs=
threads=4
wall=1200
expect=pass
eqcheck=${EQUIV_EXE:-eqcheck}

# Options
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2 ;;
    --reference) reference=$2 ;;
    --netlist) netlist=$2 ;;
    --stages) stages=$2 ;;
    --clock) clocks="$clocks${clocks:+, }'$2'" ;;
    --hold) holds="$holds${holds:+, }${2%%=*}: ${2#*=}" ;;
    --ignore) ignored="$ignored${ignored:+, }$2" ;;
    --lib) libs="$libs${libs:+, }'$2'" ;;
    --threads) threads=$2 ;;
    --wall) wall=$2 ;;
    --expect) expect=$2 ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

for file in "$reference" "$reference.boxes" "$netlist"; do
  if [ ! -s "$file" ]; then
    echo "run.sh: missing input $file" >&2
    exit 2
  fi
done
if [ -z "$clocks" ] || [ -z "$libs" ] || [ -z "$work" ]; then
  echo "run.sh: --work, --clock and --lib are needed" >&2
  exit 2
fi

# Inputs one folder below the real working folder
# eqcheck refuses a path through a symbolic link and an input in its own working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/result.txt"
mkdir -p "$work/inputs"
cp "$reference" "$work/inputs/reference.v"
cp "$reference.boxes" "$work/inputs/reference.v.boxes"
cp "$netlist" "$work/inputs/netlist.v"
if [ -n "$stages" ]; then
  cp -r "$stages" "$work/inputs/stages"
fi

# Job
# Registers are compared in mode replace, as the reference's registers carry no names that
# pair one to one with the netlist's flops. With two asynchronous clocks the control rule is
# off, so glitches on clocks and resets and the clock crossings are not checked here.
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: 'sae'"
  echo "verilog_design2_top: 'sae'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "control_rule: off"
  echo "clock: [$clocks]"
  [ -n "$holds" ] && echo "constants: {$holds}"
  [ -n "$ignored" ] && echo "ignored_cells: [$ignored]"
  [ -n "$stages" ] && echo "hints: ['inputs/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
} > "$work/job.yaml"

# Proof
cd "$work" || exit 2
start=$(date +%s)
"$eqcheck" --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' run.log | tail -1)
[ -n "$verdict" ] || verdict="Verdict: none (see $work/run.log)"
{
  echo "exit $status"
  echo "seconds $seconds"
  echo "$verdict"
grep -o 'Found difference for .*' run.log | head -1
} > result.txt
echo "equivalence in $work: exit $status after $seconds s"
echo "$verdict"

# Outcome
# Only exit 0 is a pass. A bad input must end as not equivalent (1), since no answer (2) or a
# refused input says nothing about the change that was made.
case $expect in
  pass) [ $status -eq 0 ] && exit 0 ;;
  fail)
    if [ $status -eq 1 ]; then
      echo "expected failure seen"
      exit 0
    fi
    ;;
esac
tail -20 run.log >&2
exit 1
