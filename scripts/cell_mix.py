#!/usr/bin/env python3
"""Threshold-flavour shares and utilization of a routed DEF."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import parse_def, parse_lefs

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share of the logic cells, in percent")
    args = parser.parse_args()

    try:
        macros = parse_lefs(args.lef)
        design = parse_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"CELL MIX FAIL: cannot read ({error})")
        return 1

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if unknown or not design["rows"]:
        print(f"CELL MIX FAIL: masters missing from the LEFs ({', '.join(unknown[:5])}) or no rows")
        return 1

    # Fill and tap cells carry no logic and stay out of the shares.
    counts = Counter()
    areas = Counter()
    cell_area = 0.0
    block_area = 0.0
    for component in components.values():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            block_area += width * height
            continue
        if not master["class"].startswith("CORE"):
            continue
        if "SPACER" not in master["class"]:
            cell_area += width * height
        if master["class"] != "CORE":
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", component["master"])
        if not flavour or flavour.group(1) not in FLAVOURS:
            print(f"CELL MIX FAIL: no threshold flavour in {component['master']}")
            return 1
        counts[flavour.group(1)] += 1
        areas[flavour.group(1)] += width * height

    rows = design["rows"]
    core_area = (max(r[2] for r in rows) - min(r[0] for r in rows)) * \
        (max(r[3] for r in rows) + 0.27 - min(r[1] for r in rows))
    cells = sum(counts.values())
    area = sum(areas.values())
    if cells == 0:
        print("CELL MIX FAIL: no logic cells")
        return 1

    print(f"{args.def_file}: {cells} logic cells, {area:.1f} um2")
    print(f"{'flavour':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for key, name in FLAVOURS.items():
        print(f"{name:8} {counts[key]:8d} {100 * counts[key] / cells:6.1f}% {areas[key]:10.1f} {100 * areas[key] / area:6.1f}%")
    print(f"utilization {100 * cell_area / (core_area - block_area):.1f}% of the free core "
          f"({cell_area:.1f} of {core_area - block_area:.1f} um2, taps included)")
    slvt = 100 * counts["SL"] / cells
    if slvt > args.max_slvt:
        print(f"CELL MIX FAIL: SLVT {slvt:.1f}% of the logic cells, at most {args.max_slvt:g}%")
        return 1
    print("CELL MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
