#!/usr/bin/env python3
"""Cluster floorplan: die, tile and SRAM places, channel blockages and bump array."""

import argparse
import math
import pathlib
import re
import sys
import tomllib

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# plan, derived in the specification's floorplan section
MARGIN = 2.0
WEST_BLOCK = 28.0
WEST_GAP = 5.4
CHANNEL = 10.0
SPINE = 16.2
COLUMNS = 6
TRACK_SNAP = 0.1

# bump array, both rails on one checkerboard
BUMP_PITCH = 40.0
BUMP_PAD = 16.0
STRAP_PITCH = BUMP_PITCH / 5
STRAP_OFFSET = STRAP_PITCH / 4
STRAP_WIDTH = 1.9


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def snap(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def plan(tile, sram):
    tile_width, tile_height = tile
    sram_height = sram[1]

    # column pitch on the site grid, rounded up so no channel is under its plan
    pitch = math.ceil((tile_width + CHANNEL) / SITE_WIDTH - 1e-6) * SITE_WIDTH
    die_width = 2 * MARGIN + WEST_BLOCK + WEST_GAP + (COLUMNS - 1) * pitch + tile_width

    # rows from the core's south edge, so the spine keeps its full height on
    # the row grid and the upper row of tiles ends at the core's north edge
    bottom = math.ceil(MARGIN / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    spine_rows = math.ceil(SPINE / ROW_HEIGHT - 1e-6)
    upper_y = bottom + math.ceil(tile_height / ROW_HEIGHT - 1e-6) * ROW_HEIGHT + spine_rows * ROW_HEIGHT
    die_height = upper_y + tile_height + MARGIN

    # the core on the site and row grid of the die
    core = (math.ceil(MARGIN / SITE_WIDTH - 1e-6) * SITE_WIDTH,
            math.ceil(MARGIN / ROW_HEIGHT - 1e-6) * ROW_HEIGHT,
            snap(die_width - MARGIN, SITE_WIDTH),
            snap(die_height - MARGIN, ROW_HEIGHT))

    # tile columns, east column at the core's east edge less the track snap
    # that the macro placer applies to the pins
    east = snap(core[2] - tile_width - TRACK_SNAP, SITE_WIDTH, core[0])
    columns = [east - (COLUMNS - 1 - index) * pitch for index in range(COLUMNS)]

    lower_y = core[1]
    tiles = []
    for index, x in enumerate(columns):
        tiles.append((index, x, lower_y, "R0"))
    for index, x in enumerate(columns):
        tiles.append((COLUMNS + index, x, upper_y, "MX"))

    channels = []
    for left, right in zip(columns, columns[1:]):
        for bottom in (lower_y, upper_y):
            channels.append((left + tile_width, bottom, right, bottom + tile_height))

    spine = (columns[0], lower_y + tile_height, core[2], upper_y)
    west = (core[0], core[1], columns[0] - WEST_GAP, core[3])

    # microcode SRAM at the south corner, the two curve SRAMs stacked at the
    # north corner, all flush with the core edge and with their pins facing east
    curve_upper = snap(core[3] - sram_height, ROW_HEIGHT, core[1])
    curve_lower = snap(curve_upper - sram_height, ROW_HEIGHT, core[1])
    srams = [
        ("sequencer", core[0], core[1], "MY"),
        ("curve_lower", core[0], curve_lower, "MY"),
        ("curve_upper", core[0], curve_upper, "MY"),
    ]

    bump_columns = int((die_width - BUMP_PAD) // BUMP_PITCH) + 1
    bump_rows = int((die_height - BUMP_PAD) // BUMP_PITCH) + 1
    bump_x0 = (die_width - (bump_columns - 1) * BUMP_PITCH) / 2
    bump_y0 = (die_height - (bump_rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(bump_rows):
        for column in range(bump_columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, bump_x0 + column * BUMP_PITCH, bump_y0 + row * BUMP_PITCH))

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "tile_size": tile,
        "sram_size": sram,
        "columns": columns,
        "rows": (lower_y, upper_y),
        "tiles": tiles,
        "channels": channels,
        "spine": spine,
        "west": west,
        "west_pins": (core[1] + sram_height, curve_lower),
        "srams": srams,
        "bump_origin": (bump_x0, bump_y0),
        "bumps": bumps,
    }


def fmt(value):
    return f"{value:.3f}"


def box(values):
    return " ".join(fmt(v) for v in values)


def write_make(result, path):
    path.write_text(
        f"export DIE_AREA = {box(result['die'])}\n"
        f"export CORE_AREA = {box(result['core'])}\n")


def write_plan_tcl(result, path):
    lines = [
        f"set plan_die {{{box(result['die'])}}}",
        f"set plan_core {{{box(result['core'])}}}",
        f"set plan_tile_size {{{box(result['tile_size'])}}}",
        f"set plan_columns {{{box(result['columns'])}}}",
        f"set plan_rows {{{box(result['rows'])}}}",
        f"set plan_spine {{{box(result['spine'])}}}",
        f"set plan_west {{{box(result['west'])}}}",
        f"set plan_west_pins {{{box(result['west_pins'])}}}",
        "set plan_channels {" + " ".join("{%s}" % box(c) for c in result["channels"]) + "}",
        f"set plan_bump_pitch {fmt(BUMP_PITCH)}",
        f"set plan_bump_origin {{{box(result['bump_origin'])}}}",
        f"set plan_strap_pitch {fmt(STRAP_PITCH)}",
        f"set plan_strap_offset {fmt(STRAP_OFFSET)}",
        f"set plan_strap_width {fmt(STRAP_WIDTH)}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_macro_tcl(result, path):
    lines = [
        "set block [ord::get_db_block]",
        "",
        "# tiles by their generate index, lower row west to east, then upper row",
        "set tiles {}",
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] getName] ne \"slv_tile\"} continue",
        "  if {![regexp {(\\d+)\\D*$} [$inst getName] -> index]} {",
        "    utl::error FLW 101 \"cannot number tile [$inst getName]\"",
        "  }",
        "  dict set tiles [scan $index %d] [$inst getName]",
        "}",
        f"if {{[dict size $tiles] != {len(result['tiles'])}}} {{",
        f"  utl::error FLW 102 \"expected {len(result['tiles'])} tiles, found [dict size $tiles]\"",
        "}",
        "",
    ]
    for index, x, y, orientation in result["tiles"]:
        lines.append(f"place_macro -macro_name [dict get $tiles {index}] "
                     f"-location {{{fmt(x)} {fmt(y)}}} -orientation {orientation}")
    lines += [
        "",
        "# SRAMs: the sequencer's microcode first, then the two curve tables",
        "set srams [lsort [lmap inst [$block getInsts] {",
        "  expr {[[$inst getMaster] getName] eq \"fakeram_256x64\" ? [$inst getName] : [continue]}",
        "}]]",
        "set sequencer [lsearch -inline -regexp $srams {(?i)ucode|micro|seq|prog}]",
        "if {$sequencer eq \"\"} { set sequencer [lindex $srams 0] }",
        "set srams [concat [list $sequencer] [lsearch -all -inline -not -exact $srams $sequencer]]",
        f"if {{[llength $srams] != {len(result['srams'])}}} {{",
        f"  utl::error FLW 103 \"expected {len(result['srams'])} SRAMs, found [llength $srams]\"",
        "}",
    ]
    for slot, (_, x, y, orientation) in enumerate(result["srams"]):
        lines.append(f"place_macro -macro_name [lindex $srams {slot}] "
                     f"-location {{{fmt(x)} {fmt(y)}}} -orientation {orientation}")
    lines += [
        "",
        "# The placer moves each tile onto the pin tracks, so the channel",
        "# blockages follow the tiles as placed.",
        "set rows {}",
        "dict for {index name} $tiles {",
        "  set box [[$block findInst $name] getBBox]",
        f"  dict lappend rows [expr {{$index / {COLUMNS}}}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]",
        "}",
        "dict for {row boxes} $rows {",
        "  set boxes [lsort -integer -index 0 $boxes]",
        "  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {",
        "    odb::dbBlockage_create $block [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \\",
        "      [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]",
        "  }",
        "}",
    ]
    lines.append("")
    path.write_text("\n".join(lines))


def sources_toml(result, points=3):
    """Feed points on the M9 straps of each bump's net that lie wholly under its pad"""
    entries = {"VDD": [], "VSS": []}
    half = BUMP_PAD / 2 - 2.0
    reach = BUMP_PAD / 2 - STRAP_WIDTH / 2
    for net, x, y in result["bumps"]:
        first = x - STRAP_OFFSET if net == "VDD" else x + STRAP_OFFSET
        straps = [first + step * STRAP_PITCH for step in range(-3, 4)]
        for strap in [value for value in straps if abs(value - x) <= reach + 1e-6]:
            for step in range(points):
                offset = -half + 2 * half * step / (points - 1)
                entries[net].append(f'["M9", {strap:.2f}, {y + offset:.2f}]')
    lines = []
    for net, items in entries.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(items), 4):
            lines.append("  " + ", ".join(items[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for plan.mk, plan.tcl and macros.tcl")
    parser.add_argument("--sources", action="store_true", help="print the bump feed points as TOML")
    parser.add_argument("--check-sources", metavar="TOML", help="compare the feed points of a sign-off configuration")
    args = parser.parse_args()

    result = plan(lef_size(args.tile_lef, "slv_tile"), lef_size(args.sram_lef, "fakeram_256x64"))
    if args.sources:
        print(sources_toml(result))
        return
    if args.check_sources:
        with open(args.check_sources, "rb") as config:
            given = tomllib.load(config).get("power", {}).get("sources", {})
        wanted = tomllib.loads("[power]\n" + sources_toml(result))["power"]["sources"]
        for net in wanted:
            if given.get(net) != wanted[net]:
                sys.exit(f"SOURCES FAIL: {net} feed points in {args.check_sources} differ from the plan's")
        print(f"SOURCES PASS: {sum(len(points) for points in wanted.values())} feed points match the plan")
        return

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(result, out / "plan.mk")
    write_plan_tcl(result, out / "plan.tcl")
    write_macro_tcl(result, out / "macros.tcl")

    die = result["die"]
    widths = [right - left for left, _, right, _ in result["channels"]]
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, tile {result['tile_size'][0]:.3f} x {result['tile_size'][1]:.3f}, "
          f"channels {min(widths):.3f} to {max(widths):.3f} um, spine {result['spine'][3] - result['spine'][1]:.3f} um")


if __name__ == "__main__":
    main()
