#!/usr/bin/env python3
"""Static drop of the top and the tile together, at each tile of the top."""

import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def read_voltages(run, net):
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    return rows


def drop(voltage, net, supply):
    return supply - voltage if net == "VDD" else voltage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--tile-run", required=True, help="sign-off output folder of the tile")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner, in volts")
    parser.add_argument("--limit", type=float, default=3.0, help="drop of both levels, in percent of the supply")
    args = parser.parse_args()

    failures = []
    print(f"static drop at each tile, top {args.top_run} and tile {args.tile_run}, % of {args.supply:.2f} V")
    print(f"{'net':4} {'worst tile':10} {'top':>7} {'tile':>7} {'both':>7}")
    for net in NETS:
        try:
            top_rows = read_voltages(args.top_run, net)
            tile_rows = read_voltages(args.tile_run, net)
        except (OSError, ValueError, KeyError) as error:
            print(f"COMBINED IR FAIL: cannot read {net} ({error})")
            return 1

        # The solver joins each tile's current at one point, named by the instance.
        tiles = {row["Instance"]: drop(float(row["Voltage"]), net, args.supply)
                 for row in top_rows if re.fullmatch(r"u_tile_\d+", row["Instance"])}
        if len(tiles) != 12:
            failures.append(f"{net}: {len(tiles)} tile points in the top's drop, 12 expected")
            continue
        tile_drop = max(drop(float(row["Voltage"]), net, args.supply) for row in tile_rows)
        name, top_drop = max(tiles.items(), key=lambda item: item[1])
        both = 100 * (top_drop + tile_drop) / args.supply
        print(f"{net:4} {name:10} {100 * top_drop / args.supply:6.2f}% {100 * tile_drop / args.supply:6.2f}% "
              f"{both:6.2f}%")
        if both > args.limit:
            failures.append(f"{net}: {both:.2f}% at {name}, at most {args.limit:g}%")

    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        print("COMBINED IR FAIL")
        return 1
    print("COMBINED IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
