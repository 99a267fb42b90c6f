#!/bin/bash
# Run one configuration of a Murphi model and hold it to its expected outcome

set -u

model=$1
run=$2
build=$3
deadlock=$4
expect=$5
shift 5
settings=("$@")

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
    echo "$run: FAIL: $*"
    echo "$run FAIL $*" > "$build/$run.summary"
    exit 1
}

mkdir -p "$build" || fail "cannot create $build"
command -v rumur > /dev/null || fail "rumur is not installed"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "missing model $model"

# Configuration
source_file=$build/$run.m
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "${settings[@]}"; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $name: [0-9]*;" "$source_file" || fail "constant $name not found in $model"
    sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$source_file"
done

# Verifier
rumur --deadlock-detection "$deadlock" --threads "$threads" --colour off \
    --output "$build/$run.c" "$source_file" > "$build/$run.rumur.log" 2>&1 \
    || fail "rumur rejected the model (see $build/$run.rumur.log)"
cc -std=c11 -O2 -mcx16 -pthread -o "$build/$run" "$build/$run.c" > "$build/$run.cc.log" 2>&1 \
    || fail "verifier did not compile (see $build/$run.cc.log)"

# Search
log=$build/$run.log
start=$(date +%s)
timeout "$limit" "$build/$run" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "ran past $limit s"

states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1 | cut -d' ' -f1)
[ -n "$states" ] || fail "no state count in $log (exit $status)"

# Verdict
if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "expected no error, exit $status (see $log)"
    grep -q 'No error found' "$log" || fail "no verdict in $log"
    verdict="pass"
else
    [ $status -ne 0 ] || fail "expected the error '$expect', found none"
    grep -q 'No error found' "$log" && fail "verifier exited $status but reports no error"
    # Only the stop reason counts, so a message elsewhere in the trace cannot match.
    reason=$(grep -A2 -E 'error trace for the error|violated:' "$log" | grep -v 'error trace for' | grep -m1 -v '^\s*$')
    case "$reason" in
        *"$expect"*) verdict="fails as expected" ;;
        *) fail "expected the error '$expect', stopped on '$reason'" ;;
    esac
fi

echo "$run: $verdict, $states states, $seconds s"
echo "$run PASS $verdict, $states states, $seconds s" > "$build/$run.summary"
