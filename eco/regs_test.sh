#!/bin/sh
# Register block test of one source copy at one lane count: regs_test.sh SOURCES LANES BUILD
set -u

sources=$1
lanes=$2
mkdir -p "$3"
build=$(cd "$3" && pwd)

REGS_LANES=$lanes REGS_BUILD=$build sh "$sources/tests/regs/run.sh" > "$build/run.log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 failed$'; then
  echo "PASS regs lanes$lanes: $summary"
  exit 0
fi
first=$(grep -m 1 '^FAIL' "$build/run.log")
echo "FAIL regs lanes$lanes: ${first:-${summary:-exit $status}}, see $build/run.log"
exit 1
