#!/usr/bin/env bash
# The cones of an ECO, proved before layout:
#   cones_proved.sh DIR NETLIST OLD_NETLIST PREFIX LIB...
# DIR holds the library list libs and, unless CONE_SET names a committed set,
# the comparison report compare.json. flow/eco/cones.py finds the cones and
# writes the frozen netlist with them moved in, as the layout ECO moves them;
# that netlist is then proved equal to the new one.
# With CONE_SET, the cones are those of the committed set of changed
# registers and outputs and removed registers, and the stage passes only if
# the proof passes at once. Without it, the set starts from the comparison,
# each register or output that the proof finds differing joins the set of
# the next round, and the stage passes only on a proof within eight rounds.
# Either way DIR/set.txt holds the proved set. DIFF_TOP and DIFF_CLOCKS pass
# through to the proof.
set -euo pipefail
dir=$1 netlist=$2 old=$3 prefix=$4
shift 4
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
: > "$dir/extra.txt"
: > "$dir/cones.log"
rm -f "$dir/set.txt"
if [ -n "${CONE_SET:-}" ]; then
  ${PYTHON:-python3} flow/eco/cones.py --netlist "$netlist" --old-netlist "$old" --changed-set "$CONE_SET" \
    "${libs[@]}" --prefix "$prefix" --patched "$dir/patched.v" --write-set "$dir/round.txt" \
    --out "$dir/cones.tcl" --summary "$dir/cones.json" | tee -a "$dir/cones.log"
  status=0
  tools/hooks/netlist_equal.sh "$dir/proof_1" "$netlist" "$dir/patched.v" "$dir/libs" "$dir/differing_1.txt" \
    || status=$?
  if [ "$status" -eq 0 ]; then
    mv "$dir/round.txt" "$dir/set.txt"
    echo "cones: the frozen netlist with the cones of $CONE_SET moved in is proved equal to the new one" \
      | tee -a "$dir/cones.log"
    exit 0
  fi
  if [ "$status" -eq 1 ]; then
    echo "cones: the cones of $CONE_SET do not prove; $(wc -l < "$dir/differing_1.txt") points differ:" \
      "$(head -5 "$dir/differing_1.txt" | tr '\n' ' ')- write the set anew from the comparison" | tee -a "$dir/cones.log"
  else
    echo "cones: the proof of the cones of $CONE_SET did not end" | tee -a "$dir/cones.log"
  fi
  exit 1
fi
for round in 1 2 3 4 5 6 7 8; do
  ${PYTHON:-python3} flow/eco/cones.py --netlist "$netlist" --old-netlist "$old" --changed "$dir/compare.json" \
    "${libs[@]}" --prefix "$prefix" --extra-changed "$dir/extra.txt" --patched "$dir/patched.v" \
    --write-set "$dir/round.txt" --out "$dir/cones.tcl" --summary "$dir/cones.json" | tee -a "$dir/cones.log"
  status=0
  tools/hooks/netlist_equal.sh "$dir/proof_$round" "$netlist" "$dir/patched.v" "$dir/libs" "$dir/differing_$round.txt" \
    || status=$?
  if [ "$status" -eq 0 ]; then
    mv "$dir/round.txt" "$dir/set.txt"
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
