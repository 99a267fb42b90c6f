#!/bin/bash
# Build the verifier of one model configuration, or run it and hold it to its expected outcome

set -u

mode=$1
shift

threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
    echo "$run: FAIL: $*"
    [ -d "$build" ] && echo "$run FAIL $*" > "$build/$run.summary"
    exit 1
}

build_verifier() {
    local model=$1 deadlock=$2
    shift 2

    mkdir -p "$build" || fail "cannot create $build"
    rm -f "$build/$run" "$build/$run.summary"
    command -v rumur > /dev/null || fail "rumur is not installed"
    command -v cc > /dev/null || fail "no C compiler"
    [ -f "$model" ] || fail "missing model $model"

    # Configuration
    local source_file=$build/$run.m
    cp "$model" "$source_file" || fail "cannot copy $model"
    local setting name value
    for setting in "$@"; do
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
}

search() {
    local expect=$1
    [ -x "$build/$run" ] || fail "no verifier $build/$run"

    # Search
    local log=$build/$run.log
    local start status seconds
    start=$(date +%s)
    timeout "$limit" "$build/$run" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    [ $status -eq 124 ] && fail "ran past $limit s"

    local counts states rules
    counts=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
    [ -n "$counts" ] || fail "no state count in $log (exit $status)"
    states=$(echo "$counts" | cut -d' ' -f1)
    rules=$(echo "$counts" | cut -d' ' -f3)

    # Verdict
    local verdict reason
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

    echo "$run: $verdict, $states states, $rules rules fired, $seconds s"
    echo "$run PASS $verdict, $states states, $rules rules fired, $seconds s" > "$build/$run.summary"
}

case "$mode" in
    build)
        model=$1 run=$2 build=$3 deadlock=$4
        shift 4
        build_verifier "$model" "$deadlock" "$@"
        ;;
    search)
        run=$1 build=$2
        search "$3"
        ;;
    *)
        run=check_model build=
        fail "unknown mode '$mode'"
        ;;
esac
