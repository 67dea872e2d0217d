#!/usr/bin/env bash
# Hand-off check on broken views

set -u -o pipefail

handoff=${HANDOFF:-build/flow/handoff}
out=${HANDOFF_BROKEN:-build/checks/handoff_broken}
python=${PYTHON:-python3}
make_args=("$@")
cases=0
failures=0

echo "broken: copies of $handoff in $out"
rm -rf "$out" && mkdir -p "$out"

# Link the good views into a case's folder, with a copy of the one to break
new_case() {
  local case=$1 view=$2 path
  mkdir -p "$out/$case"
  for path in "$handoff"/*; do
    if [[ -f $path ]]; then
      ln -s "$(realpath "$path")" "$out/$case/"
    fi
  done
  cp --remove-destination "$handoff/$view" "$out/$case/$view"
  echo "$out/$case/$view"
}

# Run the check on a case, which must fail with every expected line
expect() {
  local case=$1 view=$2 parts=$3 line
  shift 3
  cases=$((cases + 1))
  if cmp -s "$handoff/$view" "$out/$case/$view"; then
    echo "broken: FAIL $case, the copy of $view was not changed"
    failures=$((failures + 1))
    return
  fi
  echo "broken: $case, check-handoff on $parts"
  if make --no-print-directory "${make_args[@]}" check-handoff HANDOFF="$out/$case" \
    HANDOFF_CHECK="$out/$case/run" HANDOFF_PARTS="$parts" > "$out/$case/check.log" 2>&1; then
    echo "broken: FAIL $case, the check passed"
    failures=$((failures + 1))
    return
  fi
  for line in "$@" '^check-handoff: FAIL'; do
    if ! grep -Eq -- "$line" "$out/$case/check.log"; then
      echo "broken: FAIL $case, no line matches $line in $out/$case/check.log"
      failures=$((failures + 1))
      return
    fi
  done
  echo "broken: $case caught: $(grep -Em1 -- "$1" "$out/$case/check.log" | cut -c1-160)"
}

# Rename a pin of the abstract
lef=$(new_case lef_renamed scioto_bmc.lef)
sed -Ei 's/^(  (PIN|END) )adc_valid$/\1adc_valid_renamed/' "$lef"
expect lef_renamed scioto_bmc.lef lef \
  '^lef: FAIL port adc_valid of the netlist has no pin in the abstract$' \
  '^lef: FAIL pin adc_valid_renamed of the abstract is no port of the netlist$'

# Move a pin of the abstract from M4 to M5
lef=$(new_case lef_layer scioto_bmc.lef)
perl -0pi -e 's/(  PIN adc_data\[0\]\n.*?LAYER )M4/${1}M5/s' "$lef"
expect lef_layer scioto_bmc.lef lef \
  '^lef: FAIL pin adc_data\[0\] differs: DEF \{M4 [0-9 ]+\}, abstract \{M5 [0-9 ]+\}$'

# Turn an input of the slow view into an output
lib=$(new_case liberty_direction scioto_bmc_SS.lib)
perl -0pi -e 's/(pin\("adc_valid"\) \{\n\s*direction : )input;/${1}output;/' "$lib"
expect liberty_direction scioto_bmc_SS.lib liberty \
  '^liberty SS: FAIL pin adc_valid is output in the view, input in the netlist$'

# Leave a pin out of the slow view
lib=$(new_case liberty_missing scioto_bmc_SS.lib)
perl -0pi -e 's/\n    pin\("reg_req"\) \{.*?\n    \}\n/\n/s' "$lib"
expect liberty_missing scioto_bmc_SS.lib liberty \
  '^liberty SS: FAIL port reg_req of the netlist has no pin in the view$'

# Constrain a port that does not exist
sdc=$(new_case sdc_port scioto_bmc_func.sdc)
echo 'set_input_delay 100.0000 -clock [get_clocks {clk_core}] [get_ports {adc_sample}]' >> "$sdc"
expect sdc_port scioto_bmc_func.sdc sdc \
  "^sdc func: FAIL name matches nothing: .*'adc_sample' not found"

# Leave an output without a delay
sdc=$(new_case sdc_endpoint scioto_bmc_func.sdc)
sed -i '/^set_output_delay .*\[get_ports {ddc_valid}\]$/d' "$sdc"
expect sdc_endpoint scioto_bmc_func.sdc sdc \
  '^sdc func: FAIL check_setup: 1 unconstrained endpoints \(1 port\), first ddc_valid;'

# Shift the top cell of the GDS by 1 um, and take a label off another copy
for case in gds_shifted gds_label; do
  gds=$(new_case $case scioto_bmc.gds)
  "$python" - "$gds" $case <<'PYTHON'
import sys

import klayout.db as db

path, case = sys.argv[1:]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()[0]
if case == "gds_shifted":
    top.transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
else:
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in [shape for shape in shapes.each() if shape.is_text() and shape.text_string == "adc_valid"]:
            shapes.erase(shape)
layout.write(path)
PYTHON
done
expect gds_shifted scioto_bmc.gds gds \
  "^gds: FAIL bounding box \(1\.000, 0\.000\) to \(206\.578, 129\.330\) um is not the abstract's outline"
expect gds_label scioto_bmc.gds gds \
  '^gds: FAIL pin adc_valid: no label adc_valid on a pin layer inside its rectangles$'

if ((failures)); then
  echo "broken: FAIL, $failures of $cases broken copies were not caught"
  exit 1
fi
echo "broken: PASS, the check failed on each of the $cases broken copies with the expected message"
