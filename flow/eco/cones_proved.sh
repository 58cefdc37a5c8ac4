#!/usr/bin/env bash
# The cones of an ECO, proved before layout:
#   cones_proved.sh DIR NETLIST OLD_NETLIST PREFIX LIB...
# DIR holds the comparison report compare.json and the library list libs.
# flow/eco/cones.py finds the cones and writes the frozen netlist with them
# moved in, as the layout ECO moves them; that netlist is then proved equal
# to the new one. Each register or output that the proof finds differing
# joins the changed set of the next round. The stage passes only on a proof,
# within eight rounds. DIFF_TOP and DIFF_CLOCKS pass through to the proof.
set -euo pipefail
dir=$1 netlist=$2 old=$3 prefix=$4
shift 4
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
: > "$dir/extra.txt"
: > "$dir/cones.log"
for round in 1 2 3 4 5 6 7 8; do
  ${PYTHON:-python3} flow/eco/cones.py --netlist "$netlist" --old-netlist "$old" --changed "$dir/compare.json" \
    "${libs[@]}" --prefix "$prefix" --extra-changed "$dir/extra.txt" --patched "$dir/patched.v" \
    --out "$dir/cones.tcl" --summary "$dir/cones.json" | tee -a "$dir/cones.log"
  status=0
  tools/hooks/netlist_equal.sh "$dir/proof_$round" "$netlist" "$dir/patched.v" "$dir/libs" "$dir/differing_$round.txt" \
    || status=$?
  if [ "$status" -eq 0 ]; then
    echo "cones: round $round: the frozen netlist with the cones moved in is proved equal to the new one" | tee -a "$dir/cones.log"
    exit 0
  fi
  if [ "$status" -ne 1 ]; then
    echo "cones: round $round: the proof did not end" | tee -a "$dir/cones.log"
    exit 1
  fi
  fresh=$(grep -vxF -f "$dir/extra.txt" "$dir/differing_$round.txt" || true)
  if [ -z "$fresh" ]; then
    echo "cones: round $round: the proof names only points that are already changed" | tee -a "$dir/cones.log"
    exit 1
  fi
  echo "cones: round $round: $(echo "$fresh" | wc -l) more points differ: $(echo "$fresh" | head -5 | tr '\n' ' ')" \
    | tee -a "$dir/cones.log"
  echo "$fresh" >> "$dir/extra.txt"
done
echo "cones: the proof still differs after 8 rounds" | tee -a "$dir/cones.log"
exit 1
