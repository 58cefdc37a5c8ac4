#!/usr/bin/env python3
"""Coupling capacitance of the routed nets, from the level's extracted SPEF."""

import argparse
import collections
import re
import sys


def read_spef(path):
    names = {}
    total = {}
    coupled = collections.defaultdict(float)
    neighbours = collections.defaultdict(lambda: collections.defaultdict(float))
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                total[net] = float(words[2])
                section = None
            elif words[0] in ("*CONN", "*RES", "*END"):
                section = None
            elif words[0] == "*CAP":
                section = "cap"
            elif section == "cap" and len(words) == 4:
                other = names.get(words[2].split(":")[0], words[2].split(":")[0])
                coupled[net] += float(words[3])
                neighbours[net][other] += float(words[3])
    return total, coupled, neighbours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", default=".*", help="regular expression of the nets to rank")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    total, coupled, neighbours = read_spef(args.spef)
    if not total or not coupled:
        print(f"COUPLING FAIL: no nets or no coupling capacitance in {args.spef}")
        return 1

    pattern = re.compile(args.nets)
    chosen = [net for net in total if pattern.search(net) and total[net] > 0]
    if not chosen:
        print(f"COUPLING FAIL: no net matches {args.nets}")
        return 1

    ranked = sorted(chosen, key=lambda net: coupled[net] / total[net], reverse=True)
    print(f"coupling capacitance from {args.spef}, nets matching '{args.nets}': {len(chosen)}")
    print(f"{'net':40s} {'total fF':>9s} {'coupled':>8s} {'share':>6s}  largest neighbour (fF)")
    for net in ranked[:args.count]:
        worst = max(neighbours[net].items(), key=lambda item: item[1], default=("-", 0.0))
        print(f"{net:40s} {total[net] * 1e3:9.2f} {coupled[net] * 1e3:8.2f} {coupled[net] / total[net]:6.1%}  "
              f"{worst[0]} ({worst[1] * 1e3:.2f})")
    shares = sorted(coupled[net] / total[net] for net in chosen)
    print(f"share of coupling: median {shares[len(shares) // 2]:.1%}, highest {shares[-1]:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
