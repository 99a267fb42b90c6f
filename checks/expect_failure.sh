#!/bin/sh
# Runs a check on a bad input and passes only if the check fails for the expected reason:
# expect_failure.sh LOG PATTERN COMMAND...
set -u

log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) " "$log" | tail -1)
if [ "$status" -ne 0 ] && echo "$verdict" | grep -q "^FAIL" && echo "$verdict" | grep -Eq "$pattern"; then
  echo "seen to fail: $(echo "$verdict" | cut -c1-300)"
  exit 0
fi
echo "FAIL bad input not caught (exit $status, expected /$pattern/): ${verdict:-no verdict, see $log}"
exit 1
