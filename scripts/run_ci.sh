#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
SECONDS=0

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

mkdir -p build/ci

# Split the CPUs of this run into a lane for the function checks and one for
# the other steps. The function lane takes the last four CPUs, or three on a
# machine of fewer than twelve.
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'))
if (( ${#cpus[@]} < 5 )); then
  echo "ci: FAIL, ${#cpus[@]} CPUs given, and the lanes need five at least"
  exit 1
fi
width=$(( ${#cpus[@]} >= 12 ? 4 : 3 ))
rest=("${cpus[@]:0:${#cpus[@]}-width}")
function_cpus=$(IFS=,; echo "${cpus[*]: -width}")
other_cpus=$(IFS=,; echo "${rest[*]}")
others=(taskset -c "$other_cpus")

# Keep the steps that pin themselves on the other lane
export FLOORPLAN_CPUS=$(IFS=,; echo "${rest[*]:0:4}")
export UPDATE_CPUS=${rest[-1]}
export COEF_READ_CPUS=${rest[-1]}
echo "ci: function checks on CPUs $function_cpus, other steps on CPUs $other_cpus"

# Sign-off function checks of release 1.0, beside the other steps. Those of
# releases 1.1 to 1.4 compile a testbench whose model takes over 20 minutes
# to build, so they run in make signoff. Count twelve cores for the sign-off
# command, although the lane has fewer: it starts a model build only while a
# counted core is free, and with fewer than nine the bench, coverage and
# mutant builds run one after another.
echo "ci: function started at $(date +%H:%M:%S)"
taskset -c "$function_cpus" signoff run signoff/scioto_bmc.toml -j 12 \
  --only lock,design,bench,coverage,mutants --out build/signoff-function \
  > build/ci/function.log 2>&1 &
function_pid=$!

# Model checks, vectors, simulations and the layout flow
step model "${others[@]}" make model
step cases "${others[@]}" make cases-check
step eco-cases "${others[@]}" make eco-cases-check
step eco-timing13-sources "${others[@]}" make eco-timing13-sources
step eco-release14-sources "${others[@]}" make eco-release14-sources

# Speed grade 2, beside speed grade 1's steps once the patched sources are
# in place: its sample input proof and lockstep simulation, its layout
# through placement with the equivalence proof, and the early check
echo "ci: sg2 started at $(date +%H:%M:%S)"
(
  set -e
  "${others[@]}" make sg2-input-proof
  "${others[@]}" make lockstep-pair LOCKSTEP_PAIR=sg2 \
    LOCKSTEP_PAIR_CPUS="${rest[4 % ${#rest[@]}]},${rest[5 % ${#rest[@]}]}"
  "${others[@]}" signoff run signoff/scioto_bmc_sg2.toml --only lock,design --out build/signoff-sg2-design
  "${others[@]}" make sg2-equivalence
  "${others[@]}" signoff run signoff/scioto_bmc_sg2.toml --early build/flow_sg2_base/place/scioto_bmc.def \
    --out build/signoff-sg2-early
) > build/ci/sg2.log 2>&1 &
sg2_pid=$!

step timing13-design "${others[@]}" signoff run signoff/scioto_bmc_timing13.toml --only lock,design \
  --out build/signoff-timing13-design
step release14-design "${others[@]}" signoff run signoff/scioto_bmc_release14.toml --only lock,design \
  --out build/signoff-release14-design
step reg-reset "${others[@]}" make reg-reset-read reg-reset-read-broken REG_RESET_CPUS="${rest[-1]}"
step update-sequences "${others[@]}" make update-sequences
step coef-read "${others[@]}" make coef-read
step lockstep "${others[@]}" make lockstep
step flow "${others[@]}" make flow-ci
step early "${others[@]}" make early

collect sg2 $sg2_pid
collect function $function_pid

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
