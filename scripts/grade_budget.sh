#!/usr/bin/env bash
# Endpoint classes of the routed levels for the speed grade's budget table
set -uo pipefail

out=${1:?GRADE BUDGET FAIL: give the output folder}
script_dir=$(dirname "$0")
timer=${TIMER:-}

status=0
for name in TIMER TILE_NETLIST TILE_SPEF TILE_SLOW_VIEW TILE_TYP_VIEW TILE_FAST_VIEW CLUSTER_NETLIST CLUSTER_SPEF \
    SLOW_LIBS TYP_LIBS FAST_LIBS SRAM_LIB TILE_SDC TILE_SHIFT_SDC CLUSTER_SDC; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name is not set"
    status=1
  fi
done
[ $status -eq 0 ] || { echo "GRADE BUDGET FAIL"; exit 1; }
for file in $TILE_NETLIST $TILE_SPEF $TILE_SLOW_VIEW $TILE_TYP_VIEW $TILE_FAST_VIEW $CLUSTER_NETLIST $CLUSTER_SPEF \
    $SLOW_LIBS $TYP_LIBS $FAST_LIBS $SRAM_LIB $TILE_SDC $TILE_SHIFT_SDC $CLUSTER_SDC; do
  if [ ! -r "$file" ]; then
    echo "FAIL $file is missing"
    status=1
  fi
done
[ $status -eq 0 ] || { echo "GRADE BUDGET FAIL"; exit 1; }

mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.paths "$out"/*.endpoints "$out"/*.log "$out"/*.time "$out"/budget.txt "$out"/budget_paths.txt

# view, mode, corner
session() {
  local view=$1 mode=$2 corner=$3
  local stem=$out/${view}_${mode}_$corner
  local libs view_lib sdc
  case $corner in
    SS) libs=$SLOW_LIBS; view_lib=$TILE_SLOW_VIEW ;;
    TT) libs=$TYP_LIBS; view_lib=$TILE_TYP_VIEW ;;
    FF) libs=$FAST_LIBS; view_lib=$TILE_FAST_VIEW ;;
  esac
  local -a timing
  case $view in
    tile)
      sdc=$TILE_SDC
      [ "$mode" = shift ] && sdc=$TILE_SHIFT_SDC
      timing=(TIMING_LIBS="$libs" TIMING_NETLISTS="$TILE_NETLIST" TIMING_TOP=slv_tile TIMING_SPEF="$TILE_SPEF"
        TIMING_SDC="$sdc") ;;
    top)
      timing=(TIMING_LIBS="$libs $view_lib $SRAM_LIB" TIMING_NETLISTS="$CLUSTER_NETLIST" TIMING_TOP=slv_cluster
        TIMING_SPEF="$CLUSTER_SPEF" TIMING_SDC="$CLUSTER_SDC") ;;
    flat)
      # every tile copy with its own parasitics
      timing=(TIMING_LIBS="$libs $SRAM_LIB" TIMING_NETLISTS="$CLUSTER_NETLIST $TILE_NETLIST" TIMING_TOP=slv_cluster
        TIMING_SPEF="$CLUSTER_SPEF" TIMING_BLOCK=slv_tile TIMING_BLOCK_SPEF="$TILE_SPEF" TIMING_SDC="$CLUSTER_SDC"
        BUDGET_TILES=12) ;;
  esac
  env "${timing[@]}" SIGNOFF_MODE="$mode" BUDGET_VIEW="$view" BUDGET_CORNER="$corner" \
    BUDGET_TABLE="$stem.tsv" BUDGET_PATHS="$stem.paths" BUDGET_ENDPOINTS="$stem.endpoints" \
    /usr/bin/time -f "%e %M" -o "$stem.time" "$timer" -threads 4 -no_splash -exit "$script_dir/grade_budget.tcl" \
    > "$stem.log" 2>&1
}

# Two sessions of four threads at a time, and the flat ones, which take a
# few GB each, one after the other in a lane of their own.
run_lane() {
  local lane_status=0
  while [ $# -gt 0 ]; do
    session $1 $2 $3 || lane_status=1
    shift 3
  done
  return $lane_status
}

start=$(date +%s)
run_lane flat func SS flat func FF &
flat_lane=$!
run_lane tile func SS tile func TT tile func FF tile shift SS tile shift FF \
  top func SS top func TT top func FF top shift SS top shift FF &
block_lane=$!
wait $flat_lane || status=1
wait $block_lane || status=1
wall=$(( $(date +%s) - start ))

# Each session must have finished and left its table, with the header, rows
# of ten fields in the same form, and at least one endpoint.
header=$'view\tmode\tcorner\tcheck\tclass\tworst_ps\tfailing\ttns_ps\tendpoints\tworst_path'
sessions=(tile_func_SS tile_func_TT tile_func_FF tile_shift_SS tile_shift_FF top_func_SS top_func_TT top_func_FF
  top_shift_SS top_shift_FF flat_func_SS flat_func_FF)
echo "$header" > "$out/budget.tsv"
: > "$out/budget_paths.txt"
for stem in "${sessions[@]}"; do
  table=$out/$stem.tsv
  if ! grep -q '^GRADE BUDGET DONE' "$out/$stem.log" 2>/dev/null; then
    grep -h '^unclassified' "$out/$stem.log" 2>/dev/null | head -10
    grep -h '^FAIL\|^Error' "$out/$stem.log" 2>/dev/null
    echo "FAIL $stem: the session did not finish"
    status=1
    continue
  fi
  if [ "$(head -1 "$table")" != "$header" ]; then
    echo "FAIL $stem: no table header"
    status=1
    continue
  fi
  bad=$(awk -F'\t' 'NR > 1 && (NF != 10 || $6 !~ /^(-|-?[0-9]+\.[0-9][0-9])$/ || $7 !~ /^[0-9]+$/ \
    || $8 !~ /^-?[0-9]+\.[0-9][0-9]$/ || $9 !~ /^[0-9]+$/) { print NR }' "$table")
  if [ -n "$bad" ]; then
    echo "FAIL $stem: unparsed table lines $(echo $bad)"
    status=1
    continue
  fi
  if [ "$(awk -F'\t' 'NR > 1 && $9 > 0' "$table" | wc -l)" -eq 0 ]; then
    echo "FAIL $stem: empty class table"
    status=1
    continue
  fi
  tail -n +2 "$table" >> "$out/budget.tsv"
  { echo "== $stem ($(awk 'END { printf "%.0f s, %.1f GB", $1, $2 / 1048576 }' "$out/$stem.time"))"; cat "$out/$stem.paths"; } \
    >> "$out/budget_paths.txt"
done

{
  echo "slv_cluster grade budget, worst slack and total negative slack in ps, $wall s"
  echo
  printf '%-5s %-5s %-2s %-5s %-28s %9s %7s %11s %7s\n' view mode cnr check class worst failing total ends
  awk -F'\t' 'NR > 1 && $9 > 0 { printf "%-5s %-5s %-2s %-5s %-28s %9s %7d %11s %7d\n", $1, $2, $3, $4, $5, $6, $7, $8, $9 }' \
    "$out/budget.tsv"
} > "$out/budget.txt"
cat "$out/budget.txt"

if [ $status -ne 0 ]; then
  echo "GRADE BUDGET FAIL"
  exit 1
fi
echo "grade budget: ${#sessions[@]} sessions in $wall s, tables in $out/budget.tsv, worst paths in $out/budget_paths.txt"
