#!/usr/bin/env bash
# Equivalence of a netlist with the RTL:
#   equivalence.sh TOP WORK NETLIST STAGES LIB_LIST RTL_LIST [PORT=VALUE ...]
# Ports given a value are held there, and an output given "-" is left out.
# CLOCKS lists the clock inputs (clk by default).
set -euo pipefail
top=$1 work=$2 netlist=$3 stages=$4 lib_list=$5 rtl_list=$6
shift 6

# The checker refuses inputs in its own folder and paths through links.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=()
lib_names=()
while read -r lib; do
  [ -n "$lib" ] || continue
  libs+=(--lib "$lib")
  lib_names+=("'$lib'")
done < <(tr ' ' '\n' < "$lib_list")

removed=()
constants=()
for setting in "$@"; do
  port=${setting%%=*}
  value=${setting#*=}
  if [ "$value" = "-" ]; then
    removed+=(--remove-port "$port")
  else
    constants+=("$port: $value")
  fi
done

mapfile -t sources < "$rtl_list"
gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

joined_libs=$(IFS=,; echo "${lib_names[*]}")
joined_constants=$(IFS=,; echo "${constants[*]}")
clocks=(${CLOCKS:-clk})
joined_clocks=$(printf "'%s'," "${clocks[@]}")
joined_clocks=${joined_clocks%,}
# Several clocks leave glitches and crossings to the checks of their own.
control_rule=on
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule=off
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$joined_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$joined_clocks]
control_rule: $control_rule
constants: {$joined_constants}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
if ! eqcheck --config job.yaml > run.log 2>&1; then
  tail -20 run.log
  exit 1
fi
grep -m1 'Verdict' run.log
