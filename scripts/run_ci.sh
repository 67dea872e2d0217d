#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name started at $(date +%H:%M:%S)"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed at $(date +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED at $(date +%H:%M:%S); last lines of $log:"
    tail -n 30 "$log"
  fi
}

mkdir -p build/ci

# Count a background step once it ends
collect() {
  local name=$1 pid=$2
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ci: $name passed at $(date +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED at $(date +%H:%M:%S); last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Model checks and the committed vectors of both releases
step model make model
step cases make cases-check
step eco-cases make eco-cases-check

# Sign-off function checks of release 1.0 and of the newest release, beside
# the layout flow. Those of releases 1.1 and 1.2 run in make signoff.
echo "ci: function started at $(date +%H:%M:%S)"
make function > build/ci/function.log 2>&1 &
function_pid=$!
step eco-timing13-sources make eco-timing13-sources
echo "ci: eco-timing13-function started at $(date +%H:%M:%S)"
make eco-timing13-function > build/ci/eco-timing13-function.log 2>&1 &
eco_timing13_function_pid=$!
step update-sequences make update-sequences
step coef-read make coef-read
step lockstep make lockstep
step flow make flow-ci
step early make early

collect function $function_pid
collect eco-timing13-function $eco_timing13_function_pid

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
