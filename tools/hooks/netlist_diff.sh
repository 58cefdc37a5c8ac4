#!/usr/bin/env bash
# Registers whose next state differs between two netlists of one design:
#   netlist_diff.sh WORK OLD NEW LIB_LIST REPORT
# Registers are paired by name. The comparison must find a difference, so
# only the answers "not equivalent" and "unpaired registers" pass, and the
# report's diagnosis lists the points.
set -euo pipefail
work=$1 old=$2 new=$3 lib_list=$4
report=$(realpath -m "$5")

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

libs=()
while read -r lib; do
  [ -n "$lib" ] || continue
  libs+=("'$lib'")
done < <(tr ' ' '\n' < "$lib_list")
joined_libs=$(IFS=,; echo "${libs[*]}")

cat > "$work/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'slv_cluster'
verilog_design2_top: 'slv_cluster'
liberty_files: [$joined_libs]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
threads: ${THREADS:-4}
budget_wall_s: 1200
max_reported_differences: 1000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict' run.log || true
if [ "$status" -ne 1 ] && [ "$status" -ne 2 ]; then
  tail -20 run.log
  echo "netlist_diff: the comparison ended with status $status"
  exit 1
fi
if [ "$status" -eq 2 ] && ! grep -q 'unmatched-registers' run.log; then
  tail -20 run.log
  echo "netlist_diff: no answer for a reason other than unpaired registers"
  exit 1
fi
cp report.json "$report"
