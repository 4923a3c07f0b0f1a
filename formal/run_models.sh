#!/bin/sh
# Protocol model runs

set -u

formal_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${FORMAL_BUILD:-build/formal}
threads=2
time_limit=300
failures=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL: rumur is not installed (Debian package rumur)"
    exit 1
fi
mkdir -p "$build_dir" || exit 1

# Generate, compile and run one model; expect "pass" or "fail"
check() {
    name=$1
    source=$2
    expect=$3
    deadlock=$4
    log="$build_dir/$name.log"

    echo "model $name: generating"
    if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
            "$source" --output "$build_dir/$name.c" >"$log" 2>&1; then
        echo "FAIL: $name does not generate, see $log"
        failures=$((failures + 1))
        return
    fi

    echo "model $name: compiling"
    if ! cc -O2 -mcx16 -pthread "$build_dir/$name.c" -o "$build_dir/$name" >>"$log" 2>&1; then
        echo "FAIL: $name does not compile, see $log"
        failures=$((failures + 1))
        return
    fi

    echo "model $name: checking (limit ${time_limit} s)"
    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$name" >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
    finding=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness .* failed|deadlock|rror: ' "$log" | grep -v 'trace for')

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name ran past ${time_limit} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "pass: $name, $states in ${seconds} s"
    elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && [ -n "$finding" ]; then
        echo "pass: $name fails as it must: $(echo $finding)"
    else
        echo "FAIL: $name (exit $status, expected $expect)$finding, see $log"
        failures=$((failures + 1))
    fi
}

# Write a variant with one rule switch flipped
variant() {
    name=$1
    source=$2
    switch=$3
    sed "s/^\( *$switch:\) true;/\1 false;/" "$source" >"$build_dir/$name.m"
    if ! grep -q "^ *$switch: false;" "$build_dir/$name.m"; then
        echo "FAIL: switch $switch not found in $source"
        failures=$((failures + 1))
        return 1
    fi
}

messages="$formal_dir/credit_messages.m"
pipeline="$formal_dir/pick_pipeline.m"

# Check both models as specified
check credit_messages "$messages" pass stuck
check pick_pipeline "$pipeline" pass off

# Show that each rule is needed
for switch in RESYNC_LOW_IN_RESET DISCARD_FROM_FIRST_INCOMPLETE CHECK_REPLAY_SPACE; do
    name=credit_messages_no_$(echo "$switch" | tr 'A-Z' 'a-z')
    variant "$name" "$messages" "$switch" && check "$name" "$build_dir/$name.m" fail stuck
done
name=credit_messages_late_resync_sample
sed 's/^\( *LINK_SAMPLES_RESYNC_LATE:\) false;/\1 true;/' "$messages" >"$build_dir/$name.m"
check "$name" "$build_dir/$name.m" fail stuck

for switch in BLOCK_AFTER_PICK REPLAY_SINGLE_PICK SLOT1_OTHER_CLASS; do
    name=pick_pipeline_no_$(echo "$switch" | tr 'A-Z' 'a-z')
    variant "$name" "$pipeline" "$switch" && check "$name" "$build_dir/$name.m" fail off
done
name=pick_pipeline_threshold_three
sed 's/^\( *FAST_TLPS:\) 4;/\1 3;/' "$pipeline" >"$build_dir/$name.m"
check "$name" "$build_dir/$name.m" fail off

if [ "$failures" -ne 0 ]; then
    echo "protocol models: $failures failure(s)"
    exit 1
fi
echo "protocol models: all checks passed"
