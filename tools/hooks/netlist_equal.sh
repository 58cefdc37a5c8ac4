#!/usr/bin/env bash
# Proof that two netlists of one design are equal, register by register:
#   netlist_equal.sh WORK GOLDEN CANDIDATE LIB_LIST DIFFERING
# DIFF_TOP names the design (slv_cluster by default) and DIFF_CLOCKS its
# clock ports (clk and pclk by default). Exit 0: proved equal, DIFFERING
# empty. Exit 1: not equal, and DIFFERING lists one line a differing point,
# 'register NAME' or 'port NAME', with each register that has no partner.
# Any other end of the comparison (no answer without a named difference, a
# refused input, a time-out) stops with exit 2 and lists nothing.
set -euo pipefail
work=$(realpath -m "$1") golden=$2 candidate=$3 lib_list=$4
differing=$(realpath -m "$5")
rm -rf "$work" "$differing"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
libs=()
while read -r lib; do
  [ -n "$lib" ] || continue
  libs+=("'$lib'")
done < <(tr ' ' '\n' < "$lib_list")
joined_libs=$(IFS=,; echo "${libs[*]}")
clocks=$(printf "'%s'," ${DIFF_CLOCKS:-clk pclk})
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '${DIFF_TOP:-slv_cluster}'
verilog_design2_top: '${DIFF_TOP:-slv_cluster}'
liberty_files: [$joined_libs]
registers: paired
clock: [${clocks%,}]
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
if [ "$status" -eq 0 ]; then
  : > "$differing"
  exit 0
fi
if python3 - report.json "$differing" "$status" <<'PY'
import json, sys
report, out, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
diagnosis = json.load(open(report)).get("diagnosis") or {}
entries = []
for point in diagnosis.get("failing", []):
    for side in ("golden", "candidate"):
        name, _, kind = point[side].rpartition(":")
        entry = f"register {name}" if name and kind == "data" else f"port {kind}" if not name else None
        if entry is None:
            sys.exit(f"netlist_equal: a differing point that is neither a register's data nor an output: {point[side]}")
        if entry not in entries:
            entries.append(entry)
for register in diagnosis.get("unmatched", []):
    entry = f"register {register['register']}"
    if entry not in entries:
        entries.append(entry)
if status not in (1, 2) or not entries:
    sys.exit(f"netlist_equal: the comparison ended with status {status} and named no difference")
open(out, "w").write("\n".join(entries) + "\n")
print(f"netlist_equal: {len(entries)} differing points or unpaired registers")
PY
then
  exit 1
fi
exit 2
