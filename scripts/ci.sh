#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
lock=$log_dir/.print.lock
started=$(date +%s)

# Read the step list, one "LANE NAME TARGET [VARIABLE=VALUE ...]" a line
if ! steps=$(make --no-print-directory -s ci-steps) || [ -z "$steps" ]; then
  echo "ci: make ci-steps gave no step list"
  echo "0 passed, 1 failed"
  exit 1
fi
lanes=$(awk '$1 != "setup" && !seen[$1]++ { print $1 }' <<< "$steps")

# Print a block of lines without another lane's lines inside it
say() {
  flock "$lock" cat
}

# Run one step into its own log, and leave its result beside the log
step() {
  local lane=$1 name=$2
  shift 2
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "=== step $name ($lane): make $*" | say
  if make --no-print-directory "$@" > "$log" 2>&1; then
    echo "$name $lane PASS $((SECONDS - start))" > "$log_dir/$name.result"
    echo "=== step $name: PASS ($((SECONDS - start)) s)" | say
  else
    echo "$name $lane FAIL $((SECONDS - start))" > "$log_dir/$name.result"
    { echo "=== step $name: FAIL ($((SECONDS - start)) s), last lines of $log:"; tail -n 40 "$log"; } | say
  fi
}

# Run the steps of one lane in their order, even after a failure
run_lane() {
  local lane=$1 step_lane name arguments
  local start=$SECONDS
  while read -r step_lane name arguments; do
    if [ "$step_lane" = "$lane" ]; then
      # shellcheck disable=SC2086
      step "$lane" "$name" $arguments
    fi
  done <<< "$steps"
  echo "=== lane $lane: done after $((SECONDS - start)) s" | say
}

# Stop the other lanes, and the tools that they started, when CI is stopped
lane_pids=()
stop_lanes() {
  for pid in "${lane_pids[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  echo "ci: stopped, with the lanes that were still running"
  exit 1
}
trap stop_lanes INT TERM

# Build the kit first, since every lane reads it
run_lane setup

# Run the flow and the simulation lanes side by side, each in its own process group
set -m
for lane in $lanes; do
  run_lane "$lane" &
  lane_pids+=($!)
done
set +m
for pid in "${lane_pids[@]}"; do
  wait "$pid"
done

# Count the results; a step that left none failed
passed=0
failed=0
failed_names=()
echo "=== results"
printf '%-18s %-10s %-6s %8s\n' step lane result seconds
while read -r lane name arguments; do
  if read -r _ _ result seconds < "$log_dir/$name.result" 2> /dev/null; then
    printf '%-18s %-10s %-6s %8s\n' "$name" "$lane" "$result" "$seconds"
  else
    result=FAIL
    printf '%-18s %-10s %-6s %8s\n' "$name" "$lane" "none" "-"
  fi
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
done <<< "$steps"

echo "total time $(( $(date +%s) - started )) s"
echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
