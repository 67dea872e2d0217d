#!/usr/bin/env bash
# Bad copies of the final DEF for the risk report

set -o pipefail

flow=${FLOW:-build/flow}
design=scioto_bmc
source_def=${LOCKUP_DEF:-$flow/final/$design.def}
spef=${LOCKUP_SPEF:-build/signoff-full/parasitics}
out=${RISKS_BROKEN_DIR:-build/checks/risks_broken}
ram_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram_256x128.lef

for file in "$source_def" "$spef/SS.spef" "$ram_lef"; do
  if [[ ! -f $file ]]; then
    echo "risks-broken: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Write each copy and show what changed
make_copy() {
  local name=$1
  mkdir -p "$out/$name"
  echo "$name: editing a copy of $source_def"
  if ! "${@:2}" > "$out/$name/$design.def" || cmp -s "$source_def" "$out/$name/$design.def"; then
    echo "$name: the edit found nothing to change"
    return 1
  fi
  diff "$source_def" "$out/$name/$design.def" | cut -c1-160 | head -8 | sed "s/^/$name: /"
}

# Run the report on a copy. It must stop with its own FAIL line for the
# expected cause and print no channel line, because a crash or a failure
# elsewhere does not show that the fault was caught.
caught=0
attempted=0
run_report() {
  local name=$1 expected=$2
  attempted=$((attempted + 1))
  echo "$name: running the risk report"
  make --no-print-directory risks FLOW="$flow" LOCKUP_DEF="$out/$name/$design.def" LOCKUP_SPEF="$spef" \
    RISKS_DIR="$out/$name/run" RISKS_CPUS="${RISKS_CPUS:-0-3}" > "$out/$name/make.log" 2>&1
  local status=$?
  local log=$out/$name/run/SS.log
  grep "^report_risks: FAIL" "$log" | sed "s/^/$name:   /"
  if (( status == 0 )); then
    echo "$name: NOT CAUGHT, the report passed"
  elif ! grep -q "^report_risks: FAIL, $expected" "$log"; then
    echo "$name: NOT CAUGHT, no FAIL line for: $expected"
    tail -5 "$log" | sed "s/^/$name:   /"
  elif grep -q "^channel " "$log"; then
    echo "$name: NOT CAUGHT as expected, a channel line was printed"
  else
    echo "$name: caught"
    caught=$((caught + 1))
  fi
}

# Leave out the gcell grid that the flow wrote
make_copy no_grid grep -v '^GCELLGRID' "$source_def"
run_report no_grid "no gcell grid in"

# Give the DEF a coarser gcell grid than the router builds
make_copy other_grid sed -e 's/^GCELLGRID X 0 DO 360 STEP 570 ;/GCELLGRID X 0 DO 342 STEP 600 ;/' \
  -e 's/^GCELLGRID Y 0 DO 226 STEP 570 ;/GCELLGRID Y 0 DO 215 STEP 600 ;/' "$source_def"
run_report other_grid "the gcell grid of the global route with no nets differs"

# Close u_hist_1 up against u_hist_0, which leaves their channel no width
width=$(awk '/^ *SIZE/ {printf "%d", $2 * 1000; exit}' "$ram_lef")
left=$(awk '$2 == "u_hist_0.u_ram" {print $7; exit}' "$source_def")
if [[ -z $width || -z $left ]]; then
  echo "closed_channel: no u_hist_0.u_ram placement or SRAM size found"
else
  make_copy closed_channel awk -v x=$((left + width)) \
    '$2 == "u_hist_1.u_ram" && $6 == "(" {$7 = x; $0 = "    " $0} {print}' "$source_def"
  run_report closed_channel "channel u_hist_0.u_ram | u_hist_1.u_ram holds no gcell"
fi

# Take the routing tracks away, so the router has no capacity to measure
make_copy no_tracks grep -v '^TRACKS' "$source_def"
run_report no_tracks "the routing layers cannot be set"

# List every signal net as a special net as well, which the router leaves
# out, so that its global route puts no wire on the die
make_copy special_nets awk 'NR == FNR {
    if ($1 == "NETS") inside = 1
    else if ($1 == "END" && $2 == "NETS") inside = 0
    else if (inside && $1 == "-") names[++count] = $2
    next
  }
  $1 == "SPECIALNETS" { print "SPECIALNETS", $2 + count, ";"; next }
  $1 == "END" && $2 == "SPECIALNETS" { for (i = 1; i <= count; i++) print "    - " names[i] " ;" }
  { print }' "$source_def" "$source_def"
run_report special_nets "the global route put no wire anywhere on the die"

if (( attempted == 5 && caught == attempted )); then
  echo "risks-broken: PASS, the report failed on all $caught bad copies"
else
  echo "risks-broken: FAIL, $caught of 5 bad copies caught"
  exit 1
fi
