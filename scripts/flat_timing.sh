#!/usr/bin/env bash
# Flat timing of the routed cluster beside the top's own, in both modes
set -uo pipefail

work=$1
report=$2
tile_spef=$3
clock_report=$4
timer=${TIMER:?FLAT TIMING FAIL: TIMER is not set}
script_dir=$(dirname "$0")
mkdir -p "$work"
rm -f "$work"/*.rpt "$work"/*.log "$work"/*.sdc

for name in CLUSTER_NETLIST CLUSTER_SPEF TILE_NETLIST SLOW_LIBS FAST_LIBS TILE_SLOW_VIEW TILE_FAST_VIEW SRAM_LIB FLAT_SDC; do
  if [ -z "${!name:-}" ]; then
    echo "FLAT TIMING FAIL: $name is not set"
    exit 1
  fi
done

status=0
rows=()
for mode in func shift; do
  for check in setup hold; do
    if [ "$check" = setup ]; then
      corner=SS
      libs="$SLOW_LIBS $SRAM_LIB"
      view_lib=$TILE_SLOW_VIEW
    else
      corner=FF
      libs="$FAST_LIBS $SRAM_LIB"
      view_lib=$TILE_FAST_VIEW
    fi

    # both levels flat, each tile copy with its own parasitics, and the
    # clocks with the functional sessions
    clock=""
    [ "$mode" = func ] && clock="$work/clock_$corner.rpt"
    env CLOCK_REPORT="$clock" CLOCK_CORNER=$corner TIMING_LIBS="$libs" TIMING_NETLISTS="$CLUSTER_NETLIST $TILE_NETLIST" TIMING_TOP=slv_cluster \
      TIMING_SPEF="$CLUSTER_SPEF" TIMING_BLOCK=slv_tile TIMING_BLOCK_SPEF="$tile_spef" \
      TIMING_SDC="$FLAT_SDC" SIGNOFF_MODE=$mode FLAT_VIEW=flat FLAT_CHECK=$check FLAT_TILES=12 \
      FLAT_RESULT="$work/flat_${mode}_$check.rpt" \
      "$timer" -no_splash -exit "$script_dir/flat_timing.tcl" > "$work/flat_${mode}_$check.log" 2>&1 || status=1

    # the top alone, the tile by its timing view
    env TIMING_LIBS="$libs $view_lib" TIMING_NETLISTS="$CLUSTER_NETLIST" TIMING_TOP=slv_cluster \
      TIMING_SPEF="$CLUSTER_SPEF" TIMING_SDC="$FLAT_SDC" SIGNOFF_MODE=$mode \
      FLAT_VIEW=top FLAT_CHECK=$check FLAT_RESULT="$work/top_${mode}_$check.rpt" \
      "$timer" -no_splash -exit "$script_dir/flat_timing.tcl" > "$work/top_${mode}_$check.log" 2>&1 || status=1

    flat=$(awk 'NR == 1 { print $4, $5 }' "$work/flat_${mode}_$check.rpt" 2>/dev/null)
    top=$(awk 'NR == 1 { print $4, $5 }' "$work/top_${mode}_$check.rpt" 2>/dev/null)
    [ -n "$flat" ] && [ -n "$top" ] || status=1
    rows+=("$(printf '%-6s %-6s %-3s %-20s %-20s' "$mode" "$check" "$corner" "${flat:-missing}" "${top:-missing}")")
  done
done

cat "$work/clock_SS.rpt" "$work/clock_FF.rpt" > "$clock_report" || status=1

{
  echo "slv_cluster flat timing, routed parasitics at both levels, worst slack in ps"
  echo
  printf '%-6s %-6s %-3s %-20s %-20s\n' mode check cnr "flat" "top on tile views"
  printf '%s\n' "${rows[@]}"
  for file in "$work"/flat_*.rpt "$work"/top_*.rpt; do
    [ -f "$file" ] || continue
    echo
    echo "== $(basename "$file" .rpt)"
    sed -n '2,/^Startpoint/p' "$file" | sed '$d'
  done
} > "$report"
sed -n '1,8p' "$report"

if [ $status -ne 0 ]; then
  grep -h '^FAIL\|Error' "$work"/*.log | sort -u | head -20
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
