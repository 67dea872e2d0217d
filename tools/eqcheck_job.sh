#!/bin/sh
# Equivalence job for a layout netlist against the RTL reference
#
# Usage: tools/eqcheck_job.sh TOP LIBERTY...

top=$1
shift
libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: settled
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
