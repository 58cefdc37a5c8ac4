#!/usr/bin/env bash
# Registers whose next state differs between two netlists of one design:
#   netlist_diff.sh WORK OLD NEW LIB_LIST REPORT
# DIFF_TOP names the design (slv_cluster by default) and DIFF_CLOCKS its
# clock ports (clk and pclk by default).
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
top=${DIFF_TOP:-slv_cluster}
clocks=$(printf "'%s'," ${DIFF_CLOCKS:-clk pclk})
clocks=${clocks%,}

cat > "$work/job.yaml" <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$joined_libs]
registers: paired
clock: [$clocks]
control_rule: off
threads: ${THREADS:-4}
budget_wall_s: 1200
max_reported_differences: 1000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"

# eqcheck diagnoses one group of differing points a run, though its verdict
# counts them all. Each diagnosed register's data pin is tied low in copies of
# both netlists and the comparison runs again, until it proves the rest
# equal (exit 0) or stops at unpaired registers (exit 2), whose readers the
# cone script finds.
cp in/old.v in/old_first.v
cp in/new.v in/new_first.v
: > failing.jsonl
undecided() {
  python3 -c 'import json, sys; print((json.load(open(sys.argv[1])).get("diagnosis") or {}).get("undecided") or 0)' report.json
}
for round in $(seq 1 64); do
  # On a loaded machine the checker can leave points undecided that it
  # decides when it has the cores; such a round is run again, up to three
  # times, and the cone script refuses a report that keeps any.
  for attempt in 1 2 3; do
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    [ "$(undecided)" = 0 ] && break
    echo "netlist_diff: round $round left $(undecided) points undecided, attempt $attempt"
  done
  grep -m1 'Verdict' run.log || true
  cp run.log "run_$round.log"
  cp report.json "report_$round.json"
  if [ "$status" -eq 0 ]; then
    break
  fi
  if [ "$status" -eq 2 ] && grep -q 'unmatched-registers' run.log; then
    break
  fi
  if [ "$status" -ne 1 ]; then
    tail -20 run.log
    echo "netlist_diff: the comparison ended with status $status"
    exit 1
  fi
  python3 - report.json failing.jsonl in/old.v in/new.v <<'PY' || exit 1
import json, re, sys
report, seen_file, *netlists = sys.argv[1:]
failing = (json.load(open(report)).get("diagnosis") or {}).get("failing", [])
seen = {line.strip() for line in open(seen_file) if line.strip()}
fresh = [point for point in failing if json.dumps(point, sort_keys=True) not in seen]
if not fresh:
    sys.exit("netlist_diff: a run named no new differing point")
with open(seen_file, "a") as handle:
    for point in fresh:
        handle.write(json.dumps(point, sort_keys=True) + "\n")
# The comparison pairs registers by name or behaviour, so both registers of a
# differing point have their data pins tied low in each netlist that holds
# them, and the two sides stay alike. An output port's driver and readers get
# a net of their own, and the port is tied low.
for netlist in netlists:
    text = open(netlist).read()
    for point in fresh:
        for name in sorted({point["golden"], point["candidate"]}):
            register, _, kind = name.rpartition(":")
            if not register and re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", kind):
                port = kind
                cut = "netlist_diff_cut_" + re.sub(r"\W", "_", port)
                if f"wire {cut};" in text:
                    continue
                pattern = re.compile(r"(\.\w+\()" + re.escape(port) + r"(\))")
                text, count = pattern.subn(lambda match: match.group(1) + cut + match.group(2), text)
                if count == 0:
                    sys.exit(f"netlist_diff: output {port} has no driver in {netlist}")
                header = text.index(";", text.index("module ")) + 1
                text = text[:header] + f"\n  wire {cut};" + text[header:]
                end = text.rindex("endmodule")
                text = text[:end] + f"  assign {port} = 1'b0;\n" + text[end:]
                continue
            if kind != "data":
                sys.exit(f"netlist_diff: a differing point that is neither a register's data nor an output: {name}")
            pattern = re.compile(r"(\\" + re.escape(register) + r"\s*\([^;]*?\.D\()[^)]*(\))", re.S)
            text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text)
            if count > 1:
                sys.exit(f"netlist_diff: {register} found {count} times in {netlist}")
    open(netlist, "w").write(text)
PY
done
if [ "$status" -eq 1 ]; then
  echo "netlist_diff: differences remain after 64 rounds"
  exit 1
fi

# The last run's report, with the differing points of every round. Registers
# without a partner are those of the first round, since the tied registers of
# later rounds are constant and no longer pair.
python3 - report.json report_1.json failing.jsonl "$report" <<'PY'
import json, sys
last, first, seen_file, out = sys.argv[1:]
report = json.load(open(last))
failing = [json.loads(line) for line in open(seen_file) if line.strip()]
diagnosis = report.get("diagnosis") or {}
if failing:
    diagnosis["failing"] = failing + [point for point in diagnosis.get("failing", []) if point not in failing]
    diagnosis["failing_found"] = len(diagnosis["failing"])
diagnosis["unmatched"] = (json.load(open(first)).get("diagnosis") or {}).get("unmatched", [])
report["diagnosis"] = diagnosis
json.dump(report, open(out, "w"), indent=1)
print(f"netlist_diff: {len(failing)} differing points over the rounds, last verdict {report.get('verdict')}")
PY
