#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition"""

import argparse
import os
import re
import sys
from collections import defaultdict


def read_config(path):
    """Exported settings, with those of an included file first, so that the
    including file's own settings take their place"""
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(folder, included.group(1))))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and cell is None and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            if words[0] == "MACRO" and len(words) == 2:
                cell = {"name": words[1], "pins": {}, "size": None, "class": None}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                cell["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in cell["pins"]:
                    pin = None
                elif words[1] == cell["name"]:
                    cell = None
    return cells, sites


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = words[0]
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS"):
            if words[0] == "-":
                statement = []
            statement.append(line)
            if line.rstrip().endswith(";"):
                add_statement(design, section, " ".join(statement))
    return design


def add_statement(design, section, body):
    words = body.split()[1:]
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        design["components"][words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\S+)", body)
        design["pins"][words[0]] = {
            "net": words[3],
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    else:
        design["nets"][words[0]] = re.findall(r"\( (\S+) (\S+) \)", body)


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"check {name}: {'pass' if ok else 'FAIL'}, {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    cells, sites = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    die_left, die_bottom, die_right, die_top = design["die"]
    report = Report()
    print(f"Floorplan check of {arguments.def_file} against {arguments.config}")

    def size(component):
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return round(width * units), round(height * units)

    def box(component, halo=0):
        width, height = size(component)
        return (component["x"] - halo, component["y"] - halo, component["x"] + width + halo, component["y"] + height + halo)

    def overlap(first, second):
        return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]

    missing = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if missing:
        report.check("views", False, f"no LEF for {', '.join(missing[:5])}")
        print(f"floorplan check: {report.passed} passed, {report.failed} failed")
        return 1

    macros = {name: component for name, component in design["components"].items()
              if cells[component["master"]]["class"] == "BLOCK"}
    standard = {name: component for name, component in design["components"].items() if name not in macros}

    # Utilization over the rows, which leave out the SRAMs and their halos
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = sites[site]
        row_area += count_x * count_y * width * height
    cell_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                    for component in standard.values())
    target = float(settings["TNR_UTILIZATION"])
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    report.check("utilization", abs(utilization - target) <= 3.0,
                 f"{utilization:.1f}% of {row_area:,.0f} um2 of rows ({cell_area:,.0f} um2 of cells), target {target:.0f}% +- 3")

    # Halos: no row and no cell within the halo of an SRAM
    halo = round(float(settings["MACRO_PLACE_HALO"].split()[0]) * units)
    intruders = [name for name, component in standard.items()
                 if any(overlap(box(component), box(macro, halo)) for macro in macros.values())]
    rows_inside = [(x, y) for site, x, y, count_x, count_y, step_x in design["rows"]
                   if any(overlap((x, y, x + count_x * step_x, y + round(sites[site][1] * units)), box(macro, halo))
                          for macro in macros.values())]
    report.check("halos", not intruders and not rows_inside,
                 f"{len(intruders)} cells and {len(rows_inside)} rows within {halo / units:g} um of an SRAM"
                 + (f", such as {intruders[:3]}" if intruders else ""))

    # Macros: each pair facing across the channel on the west side, banks 0
    # and 1 north of banks 2 and 3. The standard outline puts the pairs in
    # the north and south halves, the square one stacks both in the north.
    arrangement = settings.get("SRAM_ARRANGEMENT", "split")
    banks = {}
    for name, component in macros.items():
        number = re.search(r"(\d+)", name)
        if number:
            banks[int(number.group(1))] = component
    faults = []
    if sorted(banks) != [0, 1, 2, 3] or len(macros) != 4:
        faults.append(f"expected four SRAMs numbered 0 to 3, found {sorted(macros)}")
    elif arrangement not in ("split", "stacked"):
        faults.append(f"the SRAM arrangement {arrangement} has no check")
    else:
        channel = round(float(settings["SRAM_CHANNEL"]) * units)
        middle = (die_bottom + die_top) / 2
        for upper, lower, half in ((0, 1, "north"), (2, 3, "south")):
            for bank in (upper, lower):
                component = banks[bank]
                pin_edge = pin_side(cells[component["master"]], component["orient"])
                wanted = "south" if bank == upper else "north"
                if pin_edge != wanted:
                    faults.append(f"bank {bank} ({component['orient']}) has its pins to the {pin_edge}, not the {wanted}")
                centre = (box(component)[1] + box(component)[3]) / 2
                if arrangement == "split" and (centre > middle) != (half == "north"):
                    faults.append(f"bank {bank} is not in the {half} half")
                if box(component)[0] - die_left > halo:
                    faults.append(f"bank {bank} is not along the west side")
            gap = box(banks[upper])[1] - box(banks[lower])[3]
            if abs(gap - channel) > 0.01 * units:
                faults.append(f"banks {upper} and {lower} face each other across {gap / units:g} um, not {channel / units:g}")
        if box(banks[1])[1] < box(banks[2])[3]:
            faults.append("banks 2 and 3 do not lie below banks 0 and 1")
        if arrangement == "stacked" and die_top - box(banks[0])[3] > 2 * halo:
            faults.append("bank 0 does not stand at the north edge")
        if arrangement == "stacked" and box(banks[1])[1] - box(banks[2])[3] > 2 * halo:
            faults.append("the pairs do not stand back to back")
    placed = {"split": "banks 0 and 1 north, 2 and 3 south", "stacked": "both pairs stacked in the north"}
    report.check("macros", not faults, "; ".join(faults) if faults else
                 f"{placed.get(arrangement, arrangement)}, each pair facing across its channel on the west side")

    # Ports: signal pins on the east edge, in the south half, buses bit by bit northwards
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = [name for name, pin in signal_pins.items()
              if pin["x"] is None or abs(pin["x"] - die_right) > units or pin["y"] > (die_bottom + die_top) / 2]
    buses = defaultdict(list)
    for name, pin in signal_pins.items():
        base, bit = bus_key(name)
        if bit is not None and pin["y"] is not None:
            buses[base].append((bit, pin["y"]))
    disordered = [base for base, bits in buses.items()
                  if [bit for bit, y in sorted(bits, key=lambda entry: entry[1])] != sorted(bit for bit, y in bits)]
    report.check("pins", not faults and not disordered,
                 f"{len(signal_pins)} signal pins, {len(faults)} off the south half of the east edge"
                 + (f" ({faults[:3]})" if faults else "")
                 + f", {len(disordered)} buses out of bit order" + (f" ({disordered[:3]})" if disordered else ""))

    # Routing layers
    layers = [line.split()[1] for line in open(arguments.lef[0]) if re.match(r"^LAYER \S+", line)]
    top_layer = settings["MAX_ROUTING_LAYER"]
    supply_layer = settings["SUPPLY_PIN_LAYER"]
    faults = []
    if top_layer != "Metal5":
        faults.append(f"MAX_ROUTING_LAYER is {top_layer}, not Metal5")
    high = [name for name, pin in signal_pins.items()
            if pin["layer"] in layers and layers.index(pin["layer"]) > layers.index(top_layer)]
    if high:
        faults.append(f"signal pins above {top_layer}: {high[:3]}")
    supply = [pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supply or set(supply) != {supply_layer}:
        faults.append(f"supply pins on {sorted(set(supply))}, not {supply_layer}")
    report.check("layers", not faults, "; ".join(faults) if faults else
                 f"signals on {settings['MIN_ROUTING_LAYER']} to {top_layer}, supply pins on {supply_layer}")

    # Scan chains: trace each from scan_in through the flip-flops to scan_out
    pin_nets = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[instance][pin] = net
    scan_flops = {name for name, component in standard.items() if "SCD" in cells[component["master"]]["pins"]}

    def single_stage(master):
        pins = cells[master]["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def reach(net, pin_name):
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin in signal_pins and design["pins"][pin]["net"] == current and pin.startswith("scan_out"):
                        ports.append(pin)
                elif instance in standard:
                    stage = single_stage(standard[instance]["master"])
                    if pin == pin_name and instance in scan_flops:
                        found.append(instance)
                    elif stage and pin == stage[0]:
                        queue.append(pin_nets[instance].get(stage[1]))
        return found, ports, seen

    chains = int(settings["SCAN_CHAINS"])
    sync_stages = re.compile(settings["SCAN_SYNC_STAGES"])
    last_stage = defaultdict(int)
    for name in scan_flops:
        match = sync_stages.match(name.replace("\\", ""))
        if match:
            last_stage[match.group(1) or ""] = max(last_stage[match.group(1) or ""], int(match.group(2)))

    def inner_stage(name):
        match = sync_stages.match(name.replace("\\", ""))
        return bool(match) and int(match.group(2)) < last_stage[match.group(1) or ""]

    lengths, faults, chained = [], [], set()
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        while net is not None:
            found, ports, seen = reach(net, "SCD")
            if len(found) == 1 and not ports and found[0] not in chained:
                members.append(found[0])
                chained.add(found[0])
                net = pin_nets[found[0]].get("Q")
            else:
                if found or ports != [f"scan_out[{chain}]"]:
                    faults.append(f"chain {chain} breaks after {len(members)} flip-flops"
                                  f" (next: {found[:2]}, ports {ports})")
                break
        if net is None:
            faults.append(f"chain {chain} has no net from scan_in or from a flip-flop's Q")
        if members and inner_stage(members[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        for stage, following in zip(members, members[1:]):
            if inner_stage(stage) and pin_nets[following].get("D") != pin_nets[stage].get("Q"):
                faults.append(f"chain {chain} leads {stage} on to {following}, not to the synchronizer's next stage")
        lengths.append(len(members))
    left = len(scan_flops - chained)
    if left:
        faults.append(f"{left} scan flip-flops are in no chain")
    report.check("chains", not faults, "; ".join(faults) if faults else
                 f"{chains} chains from scan_in to scan_out with {lengths} flip-flops, each synchronizer's stages"
                 " in a row")

    # Scan enable: a buffer tree to every scan flip-flop
    fanout_limit = 8
    enable_net = design["pins"].get("scan_en", {}).get("net")
    found, ports, tree = reach(enable_net, "SCE") if enable_net else ([], [], set())
    def loads(net):
        return sum(1 for instance, pin in design["nets"][net]
                   if instance in standard and cells[standard[instance]["master"]]["pins"][pin]["direction"] == "INPUT")
    widest = max((loads(net) for net in tree if net in design["nets"]), default=0)
    reached = set(found) & scan_flops
    report.check("scan_enable", enable_net is not None and reached == scan_flops and widest <= fanout_limit,
                 f"scan_en reaches {len(reached)} of {len(scan_flops)} scan flip-flops through {len(tree)} nets"
                 f" of at most {widest} loads (limit {fanout_limit})")

    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def pin_side(cell, orient):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = cell["size"]
    rects = [rect for pin in cell["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not rects:
        return "none"
    sides = {"south": sum(rect[1] < 1.0 for rect in rects), "north": sum(rect[3] > height - 1.0 for rect in rects),
             "west": sum(rect[0] < 1.0 for rect in rects), "east": sum(rect[2] > width - 1.0 for rect in rects)}
    side = max(sides, key=sides.get)
    turns = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
             "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}
    return turns.get(orient, {}).get(side, side) if orient in turns else f"{side} turned {orient}"


if __name__ == "__main__":
    sys.exit(main())
