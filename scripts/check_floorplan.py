#!/usr/bin/env python3
"""Holds a placed DEF and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# targets of the plan, by level
TARGETS = {
    "tile": {
        "chains": 4,
        "max_utilization": 0.60,
        "core_utilization": 52,
        "pin_sides": {"": "north"},
    },
    "cluster": {
        "chains": 6,
        "max_utilization": 0.60,
        "max_channel": 12.0,
        "max_spine_utilization": 0.45,
        "pin_sides": {
            "clk": "west", "rst_n": "west", "pclk": "west", "presetn": "west",
            "ev_": "west", "apb_": "west", "scan_": "west",
            "pr_": "east", "tr_in_": "south", "tr_out_": "north",
        },
        "tile_orientation": {"lower": "N", "upper": "FS"},
        "sram_orientation": "FN",
        "tiles": 12,
        "srams": 3,
    },
}


def parse_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(text, section):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in found.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in item.split()[1:3] or "+ SOFT" in item or "+ PARTIAL" in item:
            continue
        for found in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append(tuple(int(v) / units for v in found.groups()))

    nets = {}
    wire_layers = defaultdict(set)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+?)\s*\)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item):
            wire_layers[layer].add(name)

    special_layers = set()
    for item in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", item))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers}


def parse_make(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def layer_index(name):
    found = re.match(r"M(\d+)$", name or "")
    return int(found.group(1)) if found else 0


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def trace_chains(design, macros, chain_ports):
    """Follows each scan input through SI pins, tiles, lockup latches and buffers."""
    sinks = defaultdict(list)
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            sinks[net].append((inst, pin))
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN":
                drivers[(inst, pin)] = net
    components = design["components"]

    def master(inst):
        return components.get(inst, {}).get("master", "")

    def step(net, seen):
        # breadth first through buffers and inverters to the next scan element
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if pin == "SI":
                    return ("flop", inst)
                if master(inst) == "slv_tile" and pin.startswith("scan_in"):
                    return ("tile", inst, pin)
                if master(inst).startswith("DLL") and pin == "D":
                    return ("latch", inst)
            for inst, pin in sinks.get(current, []):
                if pin == "A" and re.match(r"(BUF|INV|HB)", master(inst)):
                    out = drivers.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return None

    chains = {}
    for port in chain_ports:
        net = design["pins"].get(port, {}).get("net")
        flops = tiles = latches = 0
        end = None
        seen = set()
        while net:
            found = step(net, seen)
            if not found:
                break
            if found[0] == "port":
                end = found[1]
                break
            if found[0] == "flop":
                flops += 1
                net = drivers.get((found[1], "QN")) or drivers.get((found[1], "Q"))
            elif found[0] == "latch":
                latches += 1
                net = drivers.get((found[1], "Q"))
            else:
                tiles += 1
                net = drivers.get((found[1], found[2].replace("scan_in", "scan_out")))
        chains[port] = {"end": end, "flops": flops, "tiles": tiles, "latches": latches}
    return chains


def side_of(at, die, tolerance=0.5):
    x, y = at
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def check(level, design, macros, settings, limits):
    targets = TARGETS[level]
    failures = []
    results = []

    def judge(ok, what):
        (results if ok else failures).append(what)

    components = design["components"]
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + 0.27)

    # every master known and every instance placed
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    judge(not unknown, f"masters in the LEFs ({', '.join(unknown[:5]) or 'all'})")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    judge(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    if unknown or unplaced:
        return results, failures

    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"].startswith("BLOCK")}
    cells = {n: c for n, c in components.items() if macros[c["master"]]["class"].startswith("CORE")}

    # utilization of the free core area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    block_area = 0.0
    for inst in blocks.values():
        x0, y0, x1, y1 = box_of(inst, macros)
        block_area += max(0.0, min(x1, core[2]) - max(x0, core[0])) * max(0.0, min(y1, core[3]) - max(y0, core[1]))
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells.values())
    utilization = cell_area / (core_area - block_area)
    judge(utilization <= targets["max_utilization"],
          f"utilization {100 * utilization:.1f}% of the free core (at most {100 * targets['max_utilization']:.0f}%), "
          f"{len(cells)} cells")

    # the spine between the tile rows, as the specification sizes it
    if level == "cluster":
        tiles = [box_of(c, macros) + (c["orient"],) for c in blocks.values() if c["master"] == "slv_tile"]
        lower = [t for t in tiles if t[4] == "N"]
        upper = [t for t in tiles if t[4] == "FS"]
        if lower and upper:
            spine = (min(t[0] for t in tiles), max(t[3] for t in lower), core[2], min(t[1] for t in upper))
            used = 0.0
            for inst in cells.values():
                if macros[inst["master"]]["class"].startswith("CORE SPACER"):
                    continue
                x0, y0, x1, y1 = box_of(inst, macros)
                if spine[0] <= (x0 + x1) / 2 <= spine[2] and spine[1] <= (y0 + y1) / 2 <= spine[3]:
                    used += (x1 - x0) * (y1 - y0)
            area = max(0.0, spine[2] - spine[0]) * max(0.0, spine[3] - spine[1])
            share = used / area if area > 0 else float("inf")
            judge(share <= targets["max_spine_utilization"],
                  f"spine {spine[3] - spine[1]:.2f} um high, cells {100 * share:.1f}% of it "
                  f"(at most {100 * targets['max_spine_utilization']:.0f}%)")
        else:
            judge(False, "spine between the tile rows (no tile rows found)")

    # flow settings
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    judge(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is the top layer {top_layer}")
    if level == "tile" and "CORE_UTILIZATION" in settings:
        judge(settings["CORE_UTILIZATION"] == str(targets["core_utilization"]),
              f"CORE_UTILIZATION {settings['CORE_UTILIZATION']} (plan {targets['core_utilization']})")

    # routing layers
    high = sorted(l for l in design["wire_layers"] if layer_index(l) > layer_index(top_layer))
    judge(not high, f"signal wires at most on {top_layer} ({', '.join(high) or 'none above'})")
    high_pins = sorted({p["layer"] for p in design["pins"].values()
                        if p["use"] not in ("POWER", "GROUND") and layer_index(p["layer"]) > layer_index(top_layer)})
    judge(not high_pins, f"signal pins at most on {top_layer} ({', '.join(high_pins) or 'none above'})")
    high_supply = sorted(l for l in design["special_layers"] if layer_index(l) > layer_index(supply_layer))
    judge(not high_supply, f"supply wires at most on {supply_layer} ({', '.join(high_supply) or 'none above'})")

    # pin sides by prefix, longest prefix first
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = max((p for p in targets["pin_sides"] if name.startswith(p)), key=len, default=None)
        if rule is None:
            wrong.append(f"{name} (no side planned)")
            continue
        side = side_of(pin["at"], die) if pin["at"] else "unplaced"
        if side != targets["pin_sides"][rule]:
            wrong.append(f"{name} {side}")
    judge(not wrong, f"pin sides ({len(design['pins'])} pins; {', '.join(wrong[:6]) or 'all as planned'})")

    # scan chains
    ports = sorted((n for n in design["pins"] if re.match(r"scan_in(\[\d+\])?$", n)),
                   key=lambda n: int(re.sub(r"\D", "", n) or 0))
    chains = trace_chains(design, macros, ports)
    whole = {p: c for p, c in chains.items() if c["end"]}
    described = "; ".join(f"{p}: {c['flops']} flops, {c['tiles']} tiles, {c['latches']} latches -> {c['end']}"
                          for p, c in chains.items())
    judge(len(whole) == targets["chains"], f"scan chains {len(whole)} of {targets['chains']} ({described})")
    empty = [p for p, c in whole.items() if c["flops"] + c["tiles"] == 0]
    judge(not empty, f"no empty chain ({', '.join(empty) or 'none'})")

    if level == "cluster":
        tiles = {n: c for n, c in blocks.items() if c["master"] == "slv_tile"}
        srams = {n: c for n, c in blocks.items() if c["master"].startswith("fakeram")}
        judge(len(tiles) == targets["tiles"], f"{len(tiles)} tiles of {targets['tiles']}")
        judge(len(srams) == targets["srams"], f"{len(srams)} SRAMs of {targets['srams']}")

        # rows of tiles and their orientation
        middle = (die[1] + die[3]) / 2
        rows = {"lower": [], "upper": []}
        for name, inst in tiles.items():
            rows["lower" if box_of(inst, macros)[3] <= middle else "upper"].append((box_of(inst, macros), name, inst))
        bad = [f"{n} {i['orient']}" for row, items in rows.items() for _, n, i in items
               if i["orient"] != targets["tile_orientation"][row]]
        judge(not bad and len(rows["lower"]) == len(rows["upper"]),
              f"tile rows {len(rows['lower'])} R0 below and {len(rows['upper'])} MX above ({', '.join(bad) or 'as planned'})")
        bad = [f"{n} {i['orient']}" for n, i in srams.items() if i["orient"] != targets["sram_orientation"]]
        judge(not bad, f"SRAM pins face east ({', '.join(bad) or 'all MY'})")

        # channels between tile columns
        channels = []
        for row, items in rows.items():
            items.sort()
            for (left, _, _), (right, _, _) in zip(items, items[1:]):
                channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
        widths = [c[2] - c[0] for c in channels]
        judge(channels and max(widths) <= targets["max_channel"] and min(widths) > 0,
              f"channel widths {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um "
              f"(at most {targets['max_channel']:.0f})")
        open_channels = [c for c in channels
                         if not any(b[0] <= c[0] + 1e-3 and b[2] >= c[2] - 1e-3 and b[1] <= c[1] + 1e-3
                                    and b[3] >= c[3] - 1e-3 for b in design["blockages"])]
        judge(not open_channels, f"hard blockage over every channel ({len(open_channels)} open)")
        inside = sorted(n for n, c in cells.items() if any(overlap(box_of(c, macros), ch) for ch in channels))
        judge(not inside, f"no cell in a channel ({len(inside)}: {', '.join(inside[:5]) or 'none'})")

        # trace pins at the channel ends
        outside = []
        for name, pin in design["pins"].items():
            if name.startswith("tr_") and pin["at"]:
                if not any(c[0] <= pin["at"][0] <= c[2] for c in channels):
                    outside.append(name)
        judge(not outside, f"trace pins at channel ends ({len(outside)} elsewhere)")

    if level == "tile":
        judge(not blocks, f"no macro in the tile ({len(blocks)})")

    return results, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    args = parser.parse_args()

    try:
        macros = parse_lefs(args.lef)
        design = parse_def(args.def_file)
        settings = parse_make(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        results, failures = check(args.level, design, macros, settings, limits)
    except (OSError, ValueError, AttributeError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FLOORPLAN FAIL: cannot check ({error})")
        return 1

    for line in results:
        print(f"  pass  {line}")
    for line in failures:
        print(f"  FAIL  {line}")
    if failures:
        print(f"FLOORPLAN FAIL: {len(failures)} of {len(results) + len(failures)} checks")
        return 1
    print(f"FLOORPLAN PASS: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
