#!/bin/bash
# Probes of the clk_reg pin under a port driver

set -u -o pipefail

flow=${1:-build/flow_timing13}
signoff=${2:-build/handoff_compare/flow_timing13/signoff}
out=${3:-build/handoff_compare/probe}
views=${4:-$flow/handoff}
cpus=${PROBE_CPUS:-0-3}
threads=${PROBE_THREADS:-4}
python=${PYTHON:-python3}
here=$(dirname "$0")
status=0

mkdir -p "$out"
for needed in "$flow/final/scioto_bmc.v" "$signoff/timing/func/FF/sta.tcl" "$views/scioto_bmc_SS.lib" constraints/func.sdc; do
  [[ -f $needed ]] || { echo "probe: FAIL, $needed is missing"; exit 1; }
done

# Write the probes' constraints from the functional ones
grep -q '^set_driving_cell .* \[all_inputs\]$' constraints/func.sdc || {
  echo "probe: FAIL, constraints/func.sdc has no driving cell on all inputs"; exit 1; }
sed 's/^\(set_driving_cell .*\) \[all_inputs\]$/\1 [all_inputs -no_clocks]\nset_input_transition 21.518 [get_ports clk_reg]/' \
  constraints/func.sdc > "$out/func_clock_ideal.sdc"
sed 's/^set_driving_cell .* \[all_inputs\]$/set_input_transition 10 [all_inputs]/' \
  constraints/func.sdc > "$out/func_ideal.sdc"

# Time the clk_reg pin with its driver, then ideal at the driver's slew
for case in driver ideal; do
  sdc=constraints/func.sdc
  [[ $case == ideal ]] && sdc=$out/func_clock_ideal.sdc
  echo "probe: timing the clk_reg pin ($case) at FF, log $out/clock_pin_$case.log"
  PROBE_CASE=$case PROBE_CORNER=FF PROBE_SDC=$sdc PROBE_FLOW=$flow PROBE_SIGNOFF=$signoff \
    taskset -c "$cpus" sta -no_init -no_splash -threads "$threads" -exit "$here/clock_pin.tcl" \
    > "$out/clock_pin_$case.log" 2>&1
  if ! grep '^probe: ' "$out/clock_pin_$case.log" || grep -q '^probe: FAIL' "$out/clock_pin_$case.log"; then
    echo "probe: FAIL, the $case run gave no measure; see $out/clock_pin_$case.log"
    status=1
  fi
done

# Compare the views with the block, both with ideal 10 ps pins. Only the
# input arcs are read, and the views may come from any extraction.
echo "probe: comparing the views in $views with ideal 10 ps pins, log $out/compare_ideal.log"
taskset -c "$cpus" "$python" scripts/compare_handoff_timing.py --flow "$flow" --signoff "$signoff" \
  --handoff "$views" --any-parasitics --out "$out/compare_ideal" --sdc "$out/func_ideal.sdc" --threads "$threads" \
  --no-path 'reg_wdata[30]' 'reg_wdata[31]' > "$out/compare_ideal.log" 2>&1
echo "probe: that comparison ended with code $?"
for corner in SS FF; do
  awk -v corner=$corner '
    $1 == corner && $2 ~ /^(adc|reg)_/ && ($3 == "setup" || $3 == "hold") {
      count++; difference = $7 + 0; if (difference < 0) difference = -difference
      if (difference > worst) { worst = difference; where = $2 " " $3 " " $4 }
    }
    END {
      if (!count) { print "probe: FAIL, no adc_* or reg_* input arc at " corner; exit 1 }
      printf "probe: ideal pins at %s: %d adc_* and reg_* input arcs, the largest difference %.2f ps (%s)\n", corner, count, worst, where
    }' "$out/compare_ideal.log" || status=1
done

if ((status)); then echo "probe: FAIL"; else echo "probe: done"; fi
exit $status
