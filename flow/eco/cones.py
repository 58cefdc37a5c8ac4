#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the resynthesized netlist."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            bits = split_bits(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances[name] = (master, connections)
    return ports, instances


def net_name(bit):
    return bit[1:].strip() if bit.startswith("\\") else bit


def base_pin(pin):
    return pin.split("[")[0]


def ident(raw):
    """A bit as Verilog writes it: an escaped name ends at a space."""
    raw = raw.strip()
    return raw + " " if raw.startswith("\\") else raw


def write_patched(path, old_path, old_instances, instances, driver, registers, changed, added, removed,
                  changed_ports, cone_cells, cone_inputs, prefix):
    """The frozen netlist with each changed register's data pin, each new
    register and each changed output taken from the new cones, and each
    removed register taken out, as apply_cones.tcl edits the layout. The old
    cones stay, unread. A proof of this netlist against the new one shows
    whether the cones are complete before any layout is touched."""
    text = open(old_path).read()

    def new_net(name):
        return ident("\\" + prefix + "_" + name)

    def mapped(net):
        source = driver.get(net)
        if source is None:
            return ident(net if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net) else "\\" + net)
        name, pin = source
        if name in cone_cells or name in added:
            return new_net(net)
        old = old_instances.get(name)
        if old is None or pin not in old[1]:
            sys.exit(f"cones: patched netlist: {name}/{pin} is not in the frozen netlist")
        return ident(old[1][pin])

    def instance_span(name):
        escaped = r"\\" + re.escape(name) + r"\s"
        plain_name = re.escape(name) + r"\s"
        for pattern in (escaped, plain_name):
            found = [match for match in re.finditer(r"^\s*\w+\s+" + pattern + r"\s*\(", text, flags=re.M)]
            if len(found) == 1:
                start = found[0].start()
                return start, text.index(");", start) + 2
            if len(found) > 1:
                sys.exit(f"cones: patched netlist: {name} found {len(found)} times")
        sys.exit(f"cones: patched netlist: no instance {name} in the frozen netlist")

    for name in sorted(changed):
        start, end = instance_span(name)
        body = text[start:end]
        d_net = mapped(net_name(instances[name][1]["D"]))
        body, count = re.subn(r"(\.D\()[^)]*(\))", lambda match: match.group(1) + d_net + match.group(2), body)
        if count != 1:
            sys.exit(f"cones: patched netlist: {name} has {count} data pins")
        text = text[:start] + body + text[end:]
    for name in removed:
        start, end = instance_span(name)
        text = text[:start] + text[end:]
    cuts = []
    for port in sorted(changed_ports):
        cut = ident("\\" + prefix + "_cut_" + port)
        pattern = re.compile(r"(\.\w+\()\s*" + re.escape(port) + r"\s*(\))")
        drivers = 0
        for match in list(pattern.finditer(text))[::-1]:
            pin = re.match(r"\.(\w+)", match.group(1)).group(1)
            head = text.rindex(";", 0, match.start()) + 1
            master = text[head:match.start()].split()[0]
            if master in ("input", "output", "wire"):
                continue
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                drivers += 1
            text = text[:match.start()] + match.group(1) + cut + match.group(2) + text[match.end():]
        if drivers != 1:
            sys.exit(f"cones: patched netlist: output {port} has {drivers} drivers in the frozen netlist")
        cuts.append((port, cut))

    lines = ["  // cones of the revision, moved in by flow/eco/cones.py"]
    declarations = []
    nets = set()
    for _, cut in cuts:
        nets.add(cut)
    for name in added:
        nets.add(new_net(net_name(instances[name][1]["QN"])))
    for name in sorted(cone_cells):
        master, connections = instances[name]
        for pin, bit in connections.items():
            if driver.get(net_name(bit), ("", ""))[0] == name:
                nets.add(new_net(net_name(bit)))
    for net in sorted(nets):
        declarations.append(f"  wire {net};")
    for name in added:
        master, connections = instances[name]
        pins = ", ".join(f".{pin}({mapped(net_name(bit))})" for pin, bit in sorted(connections.items()))
        lines.append(f"  {master} {ident(chr(92) + name)}({pins});")
    for name in sorted(cone_cells):
        master, connections = instances[name]
        groups = defaultdict(dict)
        for pin, bit in connections.items():
            base, _, index = pin.partition("[")
            groups[base][int(index[:-1]) if index else None] = mapped(net_name(bit))
        pins = []
        for base, bits in sorted(groups.items()):
            if list(bits) == [None]:
                pins.append(f".{base}({bits[None]})")
            else:
                pins.append(f".{base}({{{', '.join(bits[index] for index in sorted(bits, reverse=True))}}})")
        # Verilog gives cells and nets one name space, the layout two.
        lines.append(f"  {master} {ident(chr(92) + prefix + '_cell_' + name)}({', '.join(pins)});")
    for port, _ in cuts:
        lines.append(f"  assign {port} = {mapped(port)};")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    # the new nets are declared ahead of the changed registers that read them
    header = text.index(";", text.index("module ")) + 1
    text = text[:header] + "\n" + "\n".join(declarations) + text[header:]
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--old-netlist", required=True, help="netlist of the frozen design")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--changed", help="report of the comparison of both netlists")
    source.add_argument("--changed-set", help="committed set of changed registers and outputs and of removed "
                        "registers, written by an earlier run with --write-set")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--extra-changed", help="registers and outputs that an earlier round's proof found differing")
    parser.add_argument("--patched", help="the frozen netlist with the cones moved in, as the layout ECO moves them")
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets")
    parser.add_argument("--write-set", help="file to write the set of changed registers and outputs and of "
                        "removed registers to, in the form that --changed-set reads")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    ports, instances = read_netlist(args.netlist)
    _, old_instances = read_netlist(args.old_netlist)

    def is_output(master, pin):
        table = directions.get(master)
        if table is None:
            sys.exit(f"cones: no library cell {master}")
        direction = table.get(pin, table.get(base_pin(pin)))
        if direction is None:
            sys.exit(f"cones: {master} has no pin {pin}")
        return direction == "output"

    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, bit in connections.items():
            net = net_name(bit)
            if re.match(r"^\d+'[bh]", net):
                sys.exit(f"cones: constant {net} at {name}/{pin}; the synthesis ties with cells")
            if is_output(master, pin):
                if net in driver:
                    sys.exit(f"cones: {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    macros = {name for name, (master, _) in instances.items()
              if master not in directions or not re.search(r"_ASAP7_", master)}
    added = sorted(name for name in registers if name not in old_instances)

    changed = set()
    changed_ports = set()
    removed = []
    if args.changed_set:
        # A set that an earlier run proved and wrote, in place of the
        # comparison, so that every build moves the same cones.
        for number, line in enumerate(open(args.changed_set), 1):
            entry = line.split("#", 1)[0].strip()
            if not entry:
                continue
            kind, _, name = entry.partition(" ")
            if kind == "register" and name in registers and name in old_instances and name not in added:
                changed.add(name)
            elif kind == "port" and ports.get(name) == "output":
                changed_ports.add(name)
            elif kind == "removed" and name not in instances \
                    and SEQUENTIAL.match(old_instances.get(name, ("",))[0]):
                removed.append(name)
            else:
                sys.exit(f"cones: {args.changed_set}:{number}: {entry!r} is no register of both netlists, "
                         "output or removed register")
        if not changed and not changed_ports and not added:
            sys.exit(f"cones: {args.changed_set} names no change")
        # A frozen register that the new netlist lacks and the set leaves out
        # would stay in the layout unread, which no proof would show.
        gone = sorted(name for name, (master, _) in old_instances.items()
                      if SEQUENTIAL.match(master) and name not in instances and name not in removed)
        if gone:
            sys.exit(f"cones: {args.changed_set} leaves out removed registers: " + " ".join(gone[:5]))
        removed.sort()
    else:
        report = json.load(open(args.changed))
        diagnosis = report.get("diagnosis") or {}
        if not diagnosis.get("failing") and not diagnosis.get("unmatched"):
            sys.exit("cones: the comparison report lists no difference")
        if diagnosis.get("failing_found", 0) != len(diagnosis.get("failing", [])):
            sys.exit("cones: the comparison report left differences out")
        if diagnosis.get("undecided"):
            sys.exit(f"cones: {diagnosis['undecided']} points were left undecided")
        # A point may pair two registers by behaviour; both count as changed,
        # since the golden side's register may have changed too.
        for point in diagnosis.get("failing", []):
            register, _, kind = point["candidate"].rpartition(":")
            if not register and ports.get(kind) == "output":
                changed_ports.add(kind)
                continue
            if kind != "data" or register not in registers:
                sys.exit(f"cones: a changed point that is neither a register's data nor an output: {point['candidate']}")
            if register not in added:
                changed.add(register)
            golden, _, golden_kind = point["golden"].rpartition(":")
            if golden_kind == "data" and golden in registers and golden in old_instances:
                changed.add(golden)

        # A register of the frozen design without a partner is removed, and must
        # be one that the new netlist no longer holds. The comparison may also
        # leave a register unpaired that both netlists name, which counts as
        # changed.
        for entry in diagnosis.get("unmatched", []):
            name = entry["register"]
            if name in registers and name in old_instances:
                changed.add(name)
            elif entry["design"] == "golden" and name not in instances \
                    and SEQUENTIAL.match(old_instances.get(name, ("",))[0]):
                removed.append(name)
            elif entry["design"] != "candidate" or name not in added:
                sys.exit(f"cones: register without partner in the frozen design's netlist: {name}")
        removed.sort()

    # cone of a net back to registers, macros and ports
    def cone(net, cells, inputs):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None:
                if ports.get(current) != "input":
                    sys.exit(f"cones: {current} has no driver")
                inputs.add(current)
                continue
            name, _ = source
            if name in registers or name in macros:
                inputs.add(current)
                continue
            cells.add(name)
            master, connections = instances[name]
            for pin, bit in connections.items():
                if not is_output(master, pin):
                    stack.append(net_name(bit))

    # The comparison cannot pair the new registers, so it leaves out every
    # point that reads one. Those registers count as changed too.
    compared = set(changed)
    for name in sorted(registers - set(added)):
        if "D" not in instances[name][1]:
            continue
        cells, inputs = set(), set()
        cone(net_name(instances[name][1]["D"]), cells, inputs)
        if any(driver.get(net, ("", ""))[0] in added for net in inputs):
            changed.add(name)

    # Likewise every register whose frozen cone reads a removed register.
    if removed:
        old_driver = {}
        for name, (master, connections) in old_instances.items():
            for pin, bit in connections.items():
                if master in directions and is_output(master, pin):
                    old_driver[net_name(bit)] = name
        removed_set = set(removed)
        for name in sorted(registers - set(added)):
            if name not in old_instances or "D" not in old_instances[name][1]:
                continue
            stack = [net_name(old_instances[name][1]["D"])]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                source = old_driver.get(current)
                if source is None:
                    continue
                if source in removed_set:
                    changed.add(name)
                    break
                master, connections = old_instances[source]
                if SEQUENTIAL.match(master) or master not in directions or not re.search(r"_ASAP7_", master):
                    continue
                for pin, bit in connections.items():
                    if not is_output(master, pin):
                        stack.append(net_name(bit))

    # Registers and outputs that the proof of an earlier round's patched
    # netlist found differing count as changed too.
    extra = set()
    if args.extra_changed:
        for line in open(args.extra_changed):
            entry = line.strip()
            if not entry:
                continue
            kind, _, name = entry.partition(" ")
            if kind == "port" and ports.get(name) == "output":
                changed_ports.add(name)
            elif kind == "register" and name in registers and name in old_instances and name not in added:
                changed.add(name)
            else:
                sys.exit(f"cones: {entry!r} from an earlier round is neither an output nor a register of both netlists")
            extra.add(entry)

    if args.changed_set:
        grown = sorted(changed - compared)
        if grown:
            sys.exit(f"cones: {args.changed_set} leaves out registers that read new or removed ones: "
                     + " ".join(grown[:5]))

    if args.write_set:
        with open(args.write_set, "w") as handle:
            handle.writelines(f"register {name}\n" for name in sorted(changed))
            handle.writelines(f"port {name}\n" for name in sorted(changed_ports))
            handle.writelines(f"removed {name}\n" for name in removed)

    endpoints = sorted(changed) + added
    cone_cells = set()
    cone_inputs = set()
    for name in endpoints:
        cone(net_name(instances[name][1]["D"]), cone_cells, cone_inputs)
    for port in sorted(changed_ports):
        cone(port, cone_cells, cone_inputs)

    def quote(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    def plain(text):
        return "{" + text + "}"

    lines = ["# generated by flow/eco/cones.py from the resynthesized netlist; do not edit"]
    lines.append("set eco_changed {")
    for name in sorted(changed):
        lines.append(f"  {{{quote(name)} {plain(net_name(instances[name][1]['D']))}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        master, connections = instances[name]
        lines.append(f"  {{{quote(name)} {master} {plain(net_name(connections['D']))} "
                     f"{plain(net_name(connections['QN']))} {plain(net_name(connections['CLK']))}}}")
    lines.append("}")
    # each changed output with the net that drives it in the new netlist
    lines.append("set eco_ports {")
    for port in sorted(changed_ports):
        lines.append(f"  {{{plain(port)} {plain(port)}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for name in removed:
        lines.append(f"  {quote(name)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone_cells):
        master, connections = instances[name]
        pins = " ".join(f"{{{pin} {plain(net_name(bit))}}}" for pin, bit in sorted(connections.items()))
        lines.append(f"  {{{plain(name)} {master} {{{pins}}}}}")
    lines.append("}")
    # each input net of the cones, with the pin that drives it in both databases
    lines.append("set eco_inputs {")
    for net in sorted(cone_inputs):
        source = driver.get(net)
        if source is None:
            lines.append(f"  {{{plain(net)} port {plain(net)}}}")
        else:
            name, pin = source
            kind = "new" if name in added else "pin"
            lines.append(f"  {{{plain(net)} {kind} {{{quote(name)} {pin}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if args.patched:
        write_patched(args.patched, args.old_netlist, old_instances, instances, driver, registers,
                      changed, added, removed, changed_ports, cone_cells, cone_inputs, args.prefix)

    summary = {
        "changed_registers": sorted(changed),
        "changed_by_proof_of_patched_netlist": sorted(extra),
        "changed_by_comparison": sorted(compared),
        "changed_by_reading_new_or_removed_registers": sorted(changed - compared),
        "changed_outputs": sorted(changed_ports),
        "new_registers": added,
        "removed_registers": removed,
        "cone_cells": len(cone_cells),
        "cone_inputs": len(cone_inputs),
        "cells_by_master": {},
    }
    for name in cone_cells:
        master = instances[name][0]
        summary["cells_by_master"][master] = summary["cells_by_master"].get(master, 0) + 1
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    if args.changed_set:
        print(f"cones: {len(changed)} registers, {len(changed_ports)} outputs and {len(removed)} removed registers "
              f"from {args.changed_set}")
    else:
        print(f"cones: {len(compared)} registers differ in the comparison, "
              f"{len(changed - compared)} read new or removed registers")
    print(f"cones: {len(changed)} changed registers, {len(changed_ports)} changed outputs, {len(added)} new registers, "
          f"{len(removed)} removed registers, "
          f"{len(cone_cells)} cone cells, {len(cone_inputs)} cone inputs")


if __name__ == "__main__":
    main()
