#!/usr/bin/env python3
"""Regions, units and hold buffers of the cluster top from its cell table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CELL_COLUMNS = ["instance", "master", "area_um2", "x_um", "y_um", "region", "unit", "kind", "hold_class"]
MACRO_COLUMNS = ["instance", "master", "x0", "y0", "x1", "y1"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_MASTERS = {"slv_tile", "fakeram_256x64"}
REGIONS = ["west", "gap", "spine", "channel", "other"]
HOLD_CLASSES = ["shift_hop", "trace_input", "trace_stage", "sram", "tile", "port_input", "output_port", "functional"]


class InputError(Exception):
    pass


def read_table(path, columns):
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    if not lines or lines[0] != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != len(columns):
            raise InputError(f"{path}:{number}: {len(line)} fields, expected {len(columns)}")
        yield number, dict(zip(columns, line))


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is not a number") from None


def read_cells(path):
    cells = {}
    for line, row in read_table(path, CELL_COLUMNS):
        row["area"] = number(path, line, row["area_um2"])
        if row["region"] not in REGIONS:
            raise InputError(f"{path}:{line}: unknown region {row['region']}")
        cells[row["instance"].replace("\\", "")] = row
    return cells


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*\S)", line)
            if match:
                plan[match.group(1)] = match.group(2)
    boxes = {}
    for name in ["plan_core", "plan_columns", "plan_west", "plan_spine", "plan_channels"]:
        if name not in plan:
            raise InputError(f"{path}: {name} is missing")
    try:
        core = [float(v) for v in plan["plan_core"].strip("{}").split()]
        west = [float(v) for v in plan["plan_west"].strip("{}").split()]
        first_column = float(plan["plan_columns"].strip("{}").split()[0])
        boxes["west"] = [west]
        boxes["gap"] = [[west[2], core[1], first_column, core[3]]]
        boxes["spine"] = [[float(v) for v in plan["plan_spine"].strip("{}").split()]]
        boxes["channel"] = [[float(v) for v in group.split()]
                            for group in re.findall(r"\{([^{}]*)\}", plan["plan_channels"])]
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: cannot read the boxes ({error})") from None
    if any(len(box) != 4 for group in boxes.values() for box in group) or not boxes["channel"]:
        raise InputError(f"{path}: a region box does not have four corners")
    return boxes


def read_macros(path):
    macros = []
    for line, row in read_table(path, MACRO_COLUMNS):
        macros.append([number(path, line, row[key]) for key in ["x0", "y0", "x1", "y1"]])
    return macros


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def free_area(boxes, macros):
    area = 0.0
    for box in boxes:
        area += (box[2] - box[0]) * (box[3] - box[1])
        area -= sum(overlap(box, macro) for macro in macros)
    return area


def read_power(path, cells):
    top_total = 0.0
    holds = {}
    for line, row in read_table(path, POWER_COLUMNS):
        total = number(path, line, row["total_w"])
        for key in ["internal_w", "switching_w", "leakage_w"]:
            number(path, line, row[key])
        if row["cell"] not in MACRO_MASTERS:
            top_total += total
        name = row["instance"].replace("\\", "")
        if not name.startswith("hold"):
            continue
        cell = cells.get(name)
        if cell is None or cell["kind"] != "hold":
            raise InputError(f"{path}:{line}: hold buffer {name} is not in the cell table")
        if cell["master"] != row["cell"]:
            raise InputError(f"{path}:{line}: {name} is {row['cell']} here and {cell['master']} in the layout")
        if name in holds:
            raise InputError(f"{path}:{line}: {name} is listed twice")
        holds[name] = total
    missing = [name for name, cell in cells.items() if cell["kind"] == "hold" and name not in holds]
    if missing:
        raise InputError(f"{path}: {len(missing)} hold buffers have no power, first {missing[0]}")
    return holds, top_total


def region_table(cells, boxes, macros):
    count = defaultdict(int)
    area = defaultdict(float)
    for cell in cells.values():
        count[cell["region"]] += 1
        area[cell["region"]] += cell["area"]
    heading = "Regions (cells of the top, taps and fill left out"
    if boxes and not macros:
        heading += ", macro area not taken out"
    print(heading + ")")
    print(f"{'region':10} {'area um2':>10} {'cells':>7} {'cell um2':>10} {'util %':>7}")
    for region in REGIONS + ["total"]:
        if region == "total":
            cells_in, used = len(cells), sum(area.values())
            space = sum(free_area(group, macros) for group in boxes.values()) if boxes else None
        else:
            cells_in, used = count[region], area[region]
            space = free_area(boxes[region], macros) if boxes and region in boxes else None
        space_text = f"{space:10.1f}" if space else f"{'-':>10}"
        use_text = f"{100 * used / space:7.1f}" if space else f"{'-':>7}"
        print(f"{region:10} {space_text} {cells_in:7d} {used:10.1f} {use_text}")


def unit_table(cells):
    rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for cell in cells.values():
        offset = 0 if cell["kind"] == "register" else 2
        rows[cell["unit"]][offset] += 1
        rows[cell["unit"]][offset + 1] += cell["area"]
    print("Units (register cells and the rest)")
    print(f"{'unit':40} {'regs':>6} {'reg um2':>9} {'other':>6} {'other um2':>9} {'cells':>6} {'um2':>9}")
    for unit, row in sorted(rows.items(), key=lambda item: -(item[1][1] + item[1][3])):
        print(f"{unit:40} {row[0]:6d} {row[1]:9.1f} {row[2]:6d} {row[3]:9.1f} "
              f"{row[0] + row[2]:6d} {row[1] + row[3]:9.1f}")


def kind_table(cells):
    rows = defaultdict(lambda: [0, 0.0])
    for cell in cells.values():
        rows[cell["kind"]][0] += 1
        rows[cell["kind"]][1] += cell["area"]
    print("Kinds (registers, logic, clock tree, port, repair, scan and hold buffers)")
    print(f"{'kind':12} {'cells':>7} {'um2':>9}")
    for kind, row in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{kind:12} {row[0]:7d} {row[1]:9.1f}")


def hold_table(cells, holds, top_total):
    rows = {name: [0, 0, 0, 0, 0.0, 0.0] for name in HOLD_CLASSES + ["total"]}
    for name, cell in cells.items():
        if cell["kind"] != "hold":
            continue
        if cell["hold_class"] not in rows:
            raise InputError(f"{name}: unknown hold class {cell['hold_class']}")
        size = 1 if cell["master"].startswith("BUFx2_") else 2 if cell["master"].startswith("BUFx4_") else 3
        for key in [cell["hold_class"], "total"]:
            rows[key][0] += 1
            rows[key][size] += 1
            rows[key][4] += cell["area"]
            if holds is not None:
                rows[key][5] += holds[name]
    if holds is not None:
        print(f"Hold buffers by class (share of the top's own power, {1e3 * top_total:.3f} mW: "
              f"every instance but slv_tile and fakeram_256x64)")
    else:
        print("Hold buffers by class")
    print(f"{'class':12} {'count':>6} {'BUFx2':>6} {'BUFx4':>6} {'other':>6} {'area um2':>9} {'mW':>8} {'share %':>8}")
    for name, row in rows.items():
        power = f"{1e3 * row[5]:8.3f} {100 * row[5] / top_total:8.2f}" if holds is not None else f"{'-':>8} {'-':>8}"
        print(f"{name:12} {row[0]:6d} {row[1]:6d} {row[2]:6d} {row[3]:6d} {row[4]:9.1f} {power}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell table of the top")
    parser.add_argument("--plan", help="floorplan Tcl file")
    parser.add_argument("--macros", help="macro boxes of the top")
    parser.add_argument("--power", help="per-instance power table")
    args = parser.parse_args()

    try:
        cells = read_cells(args.cells)
        boxes = read_plan(args.plan) if args.plan else None
        macros = read_macros(args.macros) if args.macros else []
        holds, top_total = read_power(args.power, cells) if args.power else (None, 0.0)
        if args.power and top_total <= 0:
            raise InputError(f"{args.power}: the top draws no power")
        region_table(cells, boxes, macros)
        print()
        unit_table(cells)
        print()
        kind_table(cells)
        print()
        hold_table(cells, holds, top_total)
    except (OSError, InputError) as error:
        print(f"TOP CELLS FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
