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

# Model checks and the committed vectors
step model make model
step cases make cases-check

# Sign-off function checks beside the layout flow
echo "ci: function started at $(date +%H:%M:%S)"
make function > build/ci/function.log 2>&1 &
function_pid=$!
step flow make flow-ci
step early make early

# Count the background step once it ends
if wait $function_pid; then
  passed=$((passed + 1))
  echo "ci: function passed at $(date +%H:%M:%S)"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "ci: function FAILED at $(date +%H:%M:%S); last lines of build/ci/function.log:"
  tail -n 40 build/ci/function.log
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
