#!/usr/bin/env bash
# Sample input proof

set -o pipefail

work=${SG2_PROOF_WORK:?set SG2_PROOF_WORK to the work folder}
fault=${SG2_PROOF_FAULT:-}
cpus=${SG2_PROOF_CPUS:-0}
limit=${SG2_PROOF_TIMEOUT:-600}
grade_rtl=${SG2_PROOF_GRADE_RTL:-build/sg2/rtl}
release_rtl=${SG2_PROOF_RELEASE_RTL:-build/eco_release14/rtl}
prover=${SG2_PROOF_SBY:-sby}
here=$(cd "$(dirname "$0")" && pwd)
unit=bmc_sample_input.sv
label="speed grade 2's sample input${fault:+ with the $fault fault} against release 1.4's"

rm -rf "$work" && mkdir -p "$work/grade" "$work/release" || exit 1

fail() {
  echo "sg2-input-proof: FAIL, $label, $1" | tee "$work/result.txt"
  exit 1
}

# Check the tools
for tool in "$prover" yosys yosys-smtbmc yices-smt2 python3 taskset timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Copy both releases
echo "sg2-input-proof: copying $grade_rtl and $release_rtl"
for folder in "$grade_rtl" "$release_rtl"; do
  test -f "$folder/$unit" || fail "no $unit in $folder"
done
cp "$grade_rtl"/*.sv "$work/grade/" && cp "$release_rtl"/*.sv "$work/release/" || fail "copy failed"

# Put the fault into the grade's copy
case $fault in
  "") ;;
  pin_mask)
    file=$unit; edit='s/held & \{96\{p_valid\}\}/held & {96{adc_valid}}/' ;;
  valid_not_reset)
    file=$unit; edit="s/p_valid <= 1'b0;/p_valid <= adc_valid;/" ;;
  unmasked)
    file=$unit; edit='s/assign p_data = held & \{96\{p_valid\}\};/assign p_data = held;/' ;;
  sample_reset)
    file=$unit; edit="s/held <= adc_data;/held <= core_reset ? 96'd0 : adc_data;/" ;;
  outside)
    file=bmc_regressor.sv; edit='s/middle_sample <= p_data;/middle_sample <= p_data & {96{p_valid}};/' ;;
  *)
    fail "no fault named $fault" ;;
esac
if [[ -n $fault ]]; then
  cp "$work/grade/$file" "$work/unfaulted.sv"
  perl -0pi -e "$edit" "$work/grade/$file"
  cmp -s "$work/unfaulted.sv" "$work/grade/$file" && fail "the $fault fault was not put in"
  echo "sg2-input-proof: $fault fault in $file"
  diff "$work/unfaulted.sv" "$work/grade/$file"
fi

# Require the rest of the RTL to match, because the proof covers one unit
echo "sg2-input-proof: comparing the other RTL files"
differ=$( (cd "$work/grade" && ls; cd "$work/release" && ls) | sort -u | while read -r name; do
  [[ $name == "$unit" ]] || cmp -s "$work/grade/$name" "$work/release/$name" || echo "$name"
done)
[[ -z $differ ]] || fail "the RTL copies also differ outside $unit: $(echo $differ)"
if cmp -s "$work/grade/$unit" "$work/release/$unit"; then
  echo "sg2-input-proof: note, the two units are the same file"
fi

# Rename the units and set the limit
sed 's/\bmodule bmc_sample_input\b/module grade_bmc_sample_input/' "$work/grade/$unit" > "$work/grade_bmc_sample_input.sv"
sed 's/\bmodule bmc_sample_input\b/module release_bmc_sample_input/' "$work/release/$unit" > "$work/release_bmc_sample_input.sv"
grep -q '^module grade_bmc_sample_input\b' "$work/grade_bmc_sample_input.sv" || fail "grade's module not renamed"
grep -q '^module release_bmc_sample_input\b' "$work/release_bmc_sample_input.sv" || fail "release's module not renamed"
cp "$here/input_proof.sv" "$work/"
sed "s/^mode prove$/mode prove\ntimeout $limit/" "$here/input_proof.sby" > "$work/input_proof.sby"
grep -q "^timeout $limit$" "$work/input_proof.sby" || fail "no time limit in input_proof.sby"

# Prove
echo "sg2-input-proof: proving on CPU $cpus, limit $limit s"
cd "$work" || fail "no work folder"
SECONDS=0
timeout $((limit + 120)) taskset -c "$cpus" "$prover" -f input_proof.sby 2>&1 | tee sby.log
seconds=$SECONDS
python3 "$here/../proof/proof_result.py" sby.log input_proof --label "$label" \
  --seconds "$seconds" --limit "$limit" | tee result.txt
exit "${PIPESTATUS[0]}"
