#!/usr/bin/env bash
# Protocol model run
#
# Usage: run_model.sh MODEL.m BUILD_DIR DEADLOCK [SWITCH=VALUE]
# With a SWITCH the run must find an error, without one it must find none.

set -u -o pipefail

model=$1
build=$2
deadlock=$3
switch=${4:-}

name=$(basename "$model" .m)
if [ -n "$switch" ]; then
    key=${switch%%=*}
    value=${switch#*=}
    name="${name}_${key}_${value}"
fi
mkdir -p "$build"

# Write the variant
source="$build/$name.m"
if [ -n "$switch" ]; then
    sed -E "s/^(  $key : )[0-9]+;/\1$value;/" "$model" > "$source"
    if ! grep -Eq "^  $key : $value;" "$source"; then
        echo "FAIL $name: switch $key not found in $model"
        exit 1
    fi
else
    cp "$model" "$source"
fi

# Generate and compile the verifier
echo "model $name: generating"
if ! rumur --threads 2 --deadlock-detection "$deadlock" --set-capacity 268435456 \
        --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur failed, see $build/$name.gen.log"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile failed, see $build/$name.cc.log"
    exit 1
fi

# Run with a five-minute limit
echo "model $name: checking"
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)
failure=$(grep -E 'Assertion failed|invariant .* failed|liveness .* failed|deadlock' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within 300 s"
    exit 1
fi
if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $build/$name.log"
    exit 1
fi

# Compare with the expected outcome
if [ -z "$switch" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "PASS $name: no error, $states, ${seconds} s"
        exit 0
    fi
    echo "FAIL $name: $failure ($states, ${seconds} s)"
    exit 1
fi
if [ $status -ne 0 ] && [ -n "$failure" ]; then
    echo "PASS $name: counterexample found as expected: $failure ($states, ${seconds} s)"
    exit 0
fi
echo "FAIL $name: expected a counterexample, exit status $status ($states, ${seconds} s)"
exit 1
