#!/usr/bin/env python3
"""Tile outline from the synthesized cell area, with every flop at its scan flop's area."""

import argparse
import glob
import gzip
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08


def liberty_area(cell):
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib")
    for path in glob.glob(pattern):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        found = re.search(r"cell \(" + cell + r"\)\s*\{.*?area : ([\d.]+)", text, re.S)
        if found:
            return float(found.group(1))
    raise SystemExit(f"floorplan: no area for {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts")
    parser.add_argument("output")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this outline and report the utilization it gives")
    args = parser.parse_args()

    # cell counts as written by synthesis: count, area, cell
    area = 0.0
    flops = 0
    with open(args.counts) as counts:
        for line in counts:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or "ASAP7" not in fields[2]:
                continue
            area += float(fields[1])
            if fields[2].startswith("DFFHQNx1_"):
                flops += int(fields[0])
    if area == 0.0:
        raise SystemExit(f"floorplan: no cells in {args.counts}")

    # The swap to scan flops comes after the floorplan, so count it here.
    growth = liberty_area("SDFHx1_ASAP7_75t_R") - liberty_area("DFFHQNx1_ASAP7_75t_R")
    scan_area = area + flops * growth

    if args.die:
        die_width, die_height = args.die
        core_width = die_width - 2 * MARGIN
        core_height = die_height - 2 * MARGIN
        print(f"floorplan: outline kept, {100 * scan_area / (core_width * core_height):.1f}% starting utilization")
    else:
        side = math.sqrt(scan_area / args.utilization)
        sites = math.ceil(side / SITE_WIDTH)
        rows = math.ceil(side / ROW_HEIGHT)
        core_width = sites * SITE_WIDTH
        core_height = rows * ROW_HEIGHT
        die_width = core_width + 2 * MARGIN
        die_height = core_height + 2 * MARGIN

    with open(args.output, "w") as output:
        output.write(f"# cells {area:.1f} um2, {flops} flops, {scan_area:.1f} um2 with scan flops\n")
        output.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        output.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                     f"{MARGIN + core_width:.3f} {MARGIN + core_height:.3f}\n")
    print(f"floorplan: {scan_area:.1f} um2 with scan flops, die {die_width:.3f} x {die_height:.3f} um")


if __name__ == "__main__":
    main()
