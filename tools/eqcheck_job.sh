#!/bin/sh
# Equivalence job
#
# Usage: tools/eqcheck_job.sh rtl|copies TOP LIBERTY...

kind=$1
top=$2
shift 2
libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

# Common part: both clocks, scan held off, two clocks without the control rule
common() {
  cat <<JOB
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0}
control_rule: off
threads: 8
report_json: report.json
log_file: eqcheck.log
JOB
}

case $kind in
  rtl)
    cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
mode: settled
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
budget_wall_s: 300
JOB
    common
    ;;
  copies)
    # The netlist with the register copies is the golden. Each power-up of the
    # netlist before the copies must act as one of it in which every copy
    # powers up like its source, which the hints pair.
    cat <<JOB
input_paths:
  - ['in/netlist.v', 'in/ref.v.boxes']
  - ['in/single.v', 'in/ref.v.boxes']
mode: replace
hints: ['in/copies']
budget_wall_s: 420
JOB
    common
    ;;
  *)
    echo "eqcheck_job: unknown kind $kind" >&2
    exit 1
    ;;
esac
