#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist and writes what the shift bench expects of each."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"SDF[HL]x\d")
LOCKUP = re.compile(r"DLLx\d")
BUFFER = re.compile(r"(CK)?BUF|HB")
INVERTER = re.compile(r"(CK)?INV")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_netlist(paths):
    """Modules of structural Verilog: ports, instances and assigns."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, _, body = found.groups()
            module = {"inputs": set(), "outputs": set(), "instances": [], "assigns": []}
            for statement in re.split(r";\s*\n", body):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                if words[0] in ("input", "output", "inout", "wire"):
                    declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                    kind, _, high, low, names = declared.groups()
                    for item in names.split(","):
                        item = net_name(item.rstrip(";"))
                        if kind == "wire":
                            continue
                        bits = [item] if high is None else \
                            [f"{item}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                        module["inputs" if kind == "input" else "outputs"].update(bits)
                elif words[0] == "assign":
                    assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;?$", statement, re.S)
                    if not assigned:
                        raise NetlistError(f"{name}: unparsed assign '{statement[:60]}'")
                    module["assigns"].append((net_name(assigned.group(1)), net_name(assigned.group(2))))
                else:
                    instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
                    if not instance:
                        raise NetlistError(f"{name}: unparsed statement '{statement[:60]}'")
                    master, inst, pins = instance.groups()
                    connections = {}
                    for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
                        pin_name, value = pin.groups()
                        if value.startswith("{"):
                            # a concatenation lists the bus from its highest bit
                            bits = [net_name(bit) for bit in value[1:-1].split(",")]
                            for index, bit in enumerate(reversed(bits)):
                                connections[f"{pin_name}[{index}]"] = bit
                        else:
                            connections[pin_name] = net_name(value)
                    module["instances"].append((master, net_name(inst), connections))
            modules[name] = module
    return modules


class Tracer:
    def __init__(self, modules, inputs, outputs):
        self.modules = modules
        self.inputs = inputs
        self.outputs = outputs
        self.cache = {}

    def trace(self, module_name, start_port):
        """Length in flops, lockup latches and inversion from an input port to the output port it reaches."""
        key = (module_name, start_port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        loads = defaultdict(list)
        for master, inst, connections in module["instances"]:
            for pin, net in connections.items():
                loads[net].append((master, inst, pin, connections))
        copies = defaultdict(list)
        for target, source in module["assigns"]:
            copies[source].append(target)

        flops = latches = 0
        inverted = 0
        net = start_port
        visited = set()
        while True:
            found = []
            queue = [(net, 0)]
            while queue:
                current, flip = queue.pop(0)
                if current in visited:
                    raise NetlistError(f"{module_name}: chain from {start_port} loops at {current}")
                visited.add(current)
                if current in module["outputs"] and re.match(self.outputs + r"\[\d+\]$", current):
                    found.append(("port", current, flip, None))
                for target in copies.get(current, []):
                    queue.append((target, flip))
                for master, inst, pin, connections in loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", connections.get("QN") or connections.get("Q"), flip, inst))
                    elif LOCKUP.match(master) and pin == "D":
                        found.append(("latch", connections.get("Q"), flip, inst))
                    elif master in self.modules and re.match(self.inputs + r"\[\d+\]$", pin):
                        found.append(("block", (master, inst, pin, connections), flip, inst))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in connections:
                        queue.append((connections["Y"], flip ^ bool(INVERTER.match(master))))
            if len(found) != 1:
                what = ", ".join(f"{kind} {inst or target}" for kind, target, _, inst in found) or "nothing"
                raise NetlistError(f"{module_name}: chain from {start_port} reaches {what} after {flops} flops")
            kind, target, flip, inst = found[0]
            inverted ^= flip
            if kind == "port":
                result = {"end": target, "flops": flops, "latches": latches, "inverted": inverted}
                self.cache[key] = result
                return result
            if kind == "flop":
                flops += 1
                # the scan flops of the kit have only an inverted output
                inverted ^= 1
                net = target
            elif kind == "latch":
                latches += 1
                net = target
            else:
                master, block, pin, connections = target
                inner = self.trace(master, pin)
                flops += inner["flops"]
                latches += inner["latches"]
                inverted ^= inner["inverted"]
                net = connections.get(inner["end"])
            if not net:
                raise NetlistError(f"{module_name}: chain from {start_port} stops at an unconnected output of {inst}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks included")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the shift bench")
    args = parser.parse_args()

    try:
        modules = parse_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        tracer = Tracer(modules, "scan_in", "scan_out")
        words = [f"+chains={args.chains}"]
        for chain in range(args.chains):
            result = tracer.trace(args.top, f"scan_in[{chain}]")
            if result["end"] != f"scan_out[{chain}]":
                raise NetlistError(f"scan_in[{chain}] ends at {result['end']}")
            print(f"chain {chain}: {result['flops']} flops, {result['latches']} lockup latches, "
                  f"{'inverting' if result['inverted'] else 'not inverting'}")
            words += [f"+length{chain}={result['flops']}", f"+invert{chain}={result['inverted']}"]
    except (OSError, NetlistError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
