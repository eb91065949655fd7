#!/usr/bin/env python3
"""Load share of wide registers"""

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe"}
OTHER_REGISTERS = {"$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch"}
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"register activity: FAIL, {message}", flush=True)
    sys.exit(1)


def public_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def drivers_of(module):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (cell["type"], name, pin)
    return drivers


def clock_of(bit, drivers, gates):
    # Follow a clock bit back through clock gates to the port it starts at
    seen = []
    while True:
        kind, name, pin = drivers.get(bit, ("none", "", None))
        if kind == "port":
            return name, seen
        if kind == CLOCK_GATE and pin == "GCLK":
            seen.append(name)
            bit = gates[name]["connections"]["CLK"][0]
            continue
        return f"{kind} {name}", seen


def range_text(indices):
    low, high = min(indices), max(indices)
    if high - low + 1 != len(indices):
        return "[" + ",".join(str(index) for index in sorted(indices)) + "]"
    return f"[{high}:{low}]" if high != low else f"[{low}]"


def list_registers(args):
    design = json.load(open(args.json))
    module = design["modules"][args.top]
    names = public_names(module)
    drivers = drivers_of(module)
    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] == CLOCK_GATE}
    excluded = re.compile(args.exclude) if args.exclude else None
    scope_files = defaultdict(set)
    for name, item in list(module["netnames"].items()) + list(module["cells"].items()):
        source = item.get("attributes", {}).get("src", "").split(":")[0]
        name = re.sub(r"^\$driver\$", "", name)
        if source and not name.startswith("$"):
            scope_files[name.rsplit(".", 1)[0] if "." in name else ""].add(source)

    # Group register bits by the wire they drive, their clock and enable
    groups = defaultdict(lambda: {"bits": [], "cells": 0})
    for name, cell in module["cells"].items():
        if cell["type"] in OTHER_REGISTERS:
            fail(f"{name} is a {cell['type']}, which this count does not read")
        if cell["type"] not in REGISTERS:
            continue
        clock_bit = cell["connections"]["CLK"][0]
        enable_bit = cell["connections"]["EN"][0] if cell["type"].endswith("e") else None
        polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) if enable_bit is not None else 1
        source = cell["attributes"].get("src", "").split(":")[0]
        if excluded and excluded.search(source):
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int) or not names.get(bit):
                fail(f"{name} drives a bit with no name")
            # Take the name in a scope of the register's own source file, since
            # flattening also gives it the names of the ports that it drives
            wire, index = min(names[bit], key=lambda entry: (
                source not in scope_files[entry[0].rsplit(".", 1)[0] if "." in entry[0] else ""],
                                                              -entry[0].count("."), len(entry[0])))
            group = groups[(wire, clock_bit, enable_bit, polarity)]
            group["bits"].append(index)
            group["cells"] += 1

    # Keep groups of 8 bits or more, and name the probes of their enables
    registers = []
    probes = {}
    for (wire, clock_bit, enable_bit, polarity), group in sorted(groups.items(), key=lambda item: item[0][0]):
        if len(group["bits"]) < 8:
            continue
        root, path = clock_of(clock_bit, drivers, gates)
        if root not in args.clocks:
            fail(f"{wire}: clock comes from {root}, not a clock port")
        gate_enable = None
        if path:
            gate = gates[path[0]]
            gate_enable = gate["connections"]["GATE"][0]
        number = len(registers)
        gate_name = ".".join(path[0].split(".")[:-1]) if path else None
        entry = {
            "register": wire + range_text(group["bits"]),
            "group": " ".join([re.sub(r"\[\d+\]", "[*]", wire), root, re.sub(r"\[\d+\]", "[*]", gate_name or "ungated"),
                               "enable" if enable_bit is not None else "every"]),
            "wire": wire,
            "bits": sorted(group["bits"]),
            "width": len(group["bits"]),
            "clock": root,
            "gate": gate_name,
            "load": "enable" if enable_bit is not None else "every cycle",
            "enable": None,
            "gate_enable": None,
        }
        if enable_bit is not None:
            entry["enable"] = f"probe_enable_{number}"
            probes[entry["enable"]] = (enable_bit, polarity)
        if gate_enable is not None:
            entry["gate_enable"] = f"probe_gate_{number}"
            probes[entry["gate_enable"]] = (gate_enable, 1)
        registers.append(entry)

    # Name each enable bit in a copy of the design, so that the simulation
    # dumps it. An active-low enable gets an inverter of its own.
    for probe, (bit, polarity) in probes.items():
        if polarity:
            module["netnames"][probe] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": "1"}}
            continue
        new_bit = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
        module["netnames"][probe] = {"hide_name": 0, "bits": [new_bit], "attributes": {"keep": "1"}}
        module["cells"][f"{probe}_not"] = {
            "hide_name": 0, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [bit], "Y": [new_bit]},
        }
    json.dump(design, open(args.probed, "w"))
    json.dump(registers, open(args.registers, "w"), indent=1)
    ungated = sum(1 for entry in registers if not entry["gate"])
    print(f"register activity: {len(registers)} registers of 8 bits or more in {args.top}, "
          f"{ungated} of them on an ungated clock, {len(probes)} enables probed", flush=True)
    return 0


def read_vcd(path, wanted, design_scope):
    # Codes of the wanted signals in the design's own scope
    codes = defaultdict(list)
    scope = []
    handle = open(path)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = words[4]
            if name.startswith("\\"):
                name = name[1:]
            if name in wanted and ".".join(scope) == design_scope:
                codes[words[3]].append(name)
        elif words[0] == "$enddefinitions":
            break
    missing = set(wanted) - {name for names in codes.values() for name in names}
    if missing:
        fail(f"{path} holds no {', '.join(sorted(missing)[:5])}")
    return handle, codes


def count_activity(args):
    registers = json.load(open(args.registers))
    clocks = sorted({entry["clock"] for entry in registers})
    wanted = set(clocks)
    for entry in registers:
        wanted.add(entry["wire"])
        for probe in (entry["enable"], entry["gate_enable"]):
            if probe:
                wanted.add(probe)
    handle, codes = read_vcd(args.vcd, wanted, args.scope)

    # Gather the registers of one wire behind gates of one kind, such as
    # the bytes of a row buffer, into a group
    groups = {}
    for entry in registers:
        group = groups.setdefault(entry["group"], {
            "members": [], "clock": entry["clock"], "wire": entry["wire"], "width": 0, "bits": [],
            "gate": entry["gate"], "load": entry["load"], "gates": 0})
        group["members"].append(entry)
        group["width"] += entry["width"]
        group["bits"] += entry["bits"]
        group["gates"] += 1 if entry["gate"] else 0

    # Walk the dump time by time; a group loads where any of its bits
    # changes, and is enabled where any of its enables is true
    value = {name: "x" for name in wanted}
    edges = {clock: 0 for clock in clocks}
    loads = defaultdict(int)
    enabled = defaultdict(int)
    gated = defaultdict(int)
    start = args.start_ns * 1000 / args.timescale_ps if args.start_ns is not None else None
    changes = {}

    def settle(time):
        if not changes:
            return
        before = dict(value)
        value.update(changes)
        changes.clear()
        if start is not None and time < start:
            return
        for clock in clocks:
            if before[clock] != "0" or value[clock] != "1":
                continue
            edges[clock] += 1
            for key, group in groups.items():
                if group["clock"] != clock:
                    continue
                members = group["members"]
                if any(register_bits(before[entry["wire"]], entry) != register_bits(value[entry["wire"]], entry)
                       for entry in members):
                    loads[key] += 1
                if any(entry["enable"] and before[entry["enable"]] == "1" for entry in members):
                    enabled[key] += 1
                if any(entry["gate_enable"] and before[entry["gate_enable"]] == "1" for entry in members):
                    gated[key] += 1

    time = 0
    for line in handle:
        if line[0] == "#":
            settle(time)
            time = int(line[1:])
            continue
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] in "bBrR":
            bits, code = line[1:].split()
        else:
            bits, code = line[0], line[1:]
        for name in codes.get(code, ()):
            changes[name] = bits
    settle(time)

    # Print the shares of clock cycles
    if not any(edges.values()):
        fail(f"no clock edge in {args.vcd}")
    print(f"register activity of {args.vcd}: " + ", ".join(f"{clock} {edges[clock]} edges" for clock in clocks))
    print(f"{'register':44} {'bits':>5} {'clock':>7} {'gates':>5} {'load':>11} {'loads':>7} {'enabled':>7} {'gate on':>7}")
    results = []
    for key, group in sorted(groups.items(), key=lambda item: (item[1]["gate"] is not None, item[0])):
        cycles = edges[group["clock"]]
        if not cycles:
            fail(f"no edge of {group['clock']} for {group['wire']}")
        has_enable = any(entry["enable"] for entry in group["members"])
        load_share = 100 * loads[key] / cycles
        enable_share = 100 * enabled[key] / cycles if has_enable else (100.0 if not group["gate"] else None)
        gate_share = 100 * gated[key] / cycles if group["gate"] else None
        name = group["wire"] + range_text(group["bits"]) if len(group["members"]) == 1 else key.split()[0]
        results.append({"register": name, "width": group["width"], "clock": group["clock"],
                        "gate": group["gate"] and re.sub(r"\[\d+\]", "[*]", group["gate"]),
                        "gates": group["gates"], "load": group["load"], "cycles": cycles,
                        "load_pct": load_share, "enable_pct": enable_share, "gate_pct": gate_share})
        shown = [f"{share:6.1f}%" if share is not None else f"{'':7}" for share in (load_share, enable_share, gate_share)]
        print(f"{name:44} {group['width']:5d} {group['clock']:>7} {group['gates']:5d} {group['load']:>11} "
              f"{shown[0]} {shown[1]} {shown[2]}")
    if args.output:
        json.dump(results, open(args.output, "w"), indent=1)
    return 0


def register_bits(text, entry):
    # Bits of the wire that the register holds, from a VCD value whose
    # leading zeros may be left out
    width = max(entry["bits"]) + 1
    text = text.lower()
    if len(text) < width:
        text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
    return "".join(text[len(text) - 1 - index] for index in entry["bits"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="registers of a flattened design and a copy with probes")
    listing.add_argument("json")
    listing.add_argument("--top", required=True)
    listing.add_argument("--clocks", nargs="+", required=True)
    listing.add_argument("--exclude", help="pattern of the source files whose registers are left out")
    listing.add_argument("--registers", required=True)
    listing.add_argument("--probed", required=True)
    counting = commands.add_parser("count", help="load share of each register in a dump")
    counting.add_argument("vcd")
    counting.add_argument("--registers", required=True)
    counting.add_argument("--scope", required=True, help="design's scope in the dump, such as tb.dut")
    counting.add_argument("--timescale-ps", type=float, default=1.0)
    counting.add_argument("--start-ns", type=float)
    counting.add_argument("--output")
    args = parser.parse_args()
    return list_registers(args) if args.command == "list" else count_activity(args)


if __name__ == "__main__":
    sys.exit(main())
