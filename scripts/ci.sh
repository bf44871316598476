#!/bin/bash
# Continuous integration steps
#
# Runs every step even after a failure, so one landing shows all that broke,
# and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  echo "=== step $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== step $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "=== step $name: FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# run the steps in order
while read -r name target; do
  [ -z "$name" ] && continue
  step "$name" make --no-print-directory $target
done < <(make --no-print-directory -s ci-steps)

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
