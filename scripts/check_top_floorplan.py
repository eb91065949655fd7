#!/usr/bin/env python3
"""Floorplan check of a placed or routed top: partitions, channels, spine and port sides"""

import argparse
import re
import sys

# Partition places: name, DEF orientation, column and row of the 2x2
# arrangement. Each copy is mirrored so that its port edge faces the spine.
PARTITIONS = [("u_ref0", "N", "west", "upper"), ("u_ref1", "FN", "east", "upper"),
              ("u_ref2", "FS", "west", "lower"), ("u_ref3", "S", "east", "lower")]

# Top ports and the die edge that each group must lie on
PORT_SIDES = [(r"^(rd_|wr_)|^rst_n$|^clk$", "north"), (r"^(vec_|apb_)|^irq$", "west"),
              (r"^(scan_|test_mode$)", "south")]


def read_lef_size(paths, macro):
    for path in paths:
        inside = False
        for line in open(path):
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                inside = False
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": []}
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                design["components"][words[1]] = {"master": words[2], "x": int(place.group(2)),
                                                  "y": int(place.group(3)), "orient": place.group(4)}
        elif section == "PINS" and words[0] == "-":
            pin = {"use": "SIGNAL", "x": None, "y": None}
            design["pins"][words[1]] = pin
            use = re.search(r"\+ USE (\S+)", line)
            if use:
                pin["use"] = use.group(1)
        elif section == "PINS" and pin is not None:
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if place and pin["x"] is None:
                pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
    return design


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the partition's abstract")
    parser.add_argument("--partition", default="tnr_ref", help="the partition's cell")
    parser.add_argument("--max-channel", type=float, default=40.0, help="widest channel between partitions, um")
    parser.add_argument("--max-width", type=float, help="widest die, um")
    parser.add_argument("--max-height", type=float, help="tallest die, um")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        size = read_lef_size(arguments.lef, arguments.partition)
    except OSError as error:
        print(f"top floorplan check: {error}")
        print("top floorplan check: 0 passed, 1 failed")
        return 1
    if "die" not in design or "units" not in design or size is None:
        print(f"top floorplan check: cannot read the die of {arguments.def_file} or the size of {arguments.partition}")
        print("top floorplan check: 0 passed, 1 failed")
        return 1
    units = design["units"]
    left, bottom, right, top = (value / units for value in design["die"])
    width, height = right - left, top - bottom
    report = Report()
    print(f"Top floorplan check of {arguments.def_file}")

    # Die against the slot
    faults = []
    if arguments.max_width is not None and width > arguments.max_width:
        faults.append(f"wider than {arguments.max_width:.2f} um")
    if arguments.max_height is not None and height > arguments.max_height:
        faults.append(f"taller than {arguments.max_height:.2f} um")
    report.check("die", not faults, f"{width:.2f} x {height:.2f} um, {width * height:,.0f} um2"
                 + (", " + ", ".join(faults) if faults else ""))

    # Partitions in a 2x2 arrangement, mirrored about the spine and the channel
    faults = []
    boxes = {}
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2
    for name, orient, column, row in PARTITIONS:
        component = design["components"].get(name)
        if component is None or component["master"] != arguments.partition:
            faults.append(f"no {arguments.partition} instance {name}")
            continue
        x, y = component["x"] / units, component["y"] / units
        boxes[name] = (x, y, x + size[0], y + size[1])
        if component["orient"] != orient:
            faults.append(f"{name} stands {component['orient']}, not {orient}")
        if (x + size[0] / 2 < middle_x) != (column == "west") or (y + size[1] / 2 > middle_y) != (row == "upper"):
            faults.append(f"{name} is not the {row} {column} partition")
    report.check("partitions", not faults, "; ".join(faults) if faults else
                 "u_ref0 R0, u_ref1 MY, u_ref2 MX and u_ref3 R180 in a 2x2 arrangement, port edges facing the spine")

    # Channels between the upper and lower partitions, and the spine
    faults = []
    channels = []
    spine = None
    if len(boxes) == 4:
        for upper, lower in (("u_ref0", "u_ref2"), ("u_ref1", "u_ref3")):
            channel = boxes[upper][1] - boxes[lower][3]
            channels.append(channel)
            if channel < 0 or channel > arguments.max_channel + 1e-6:
                faults.append(f"{upper} and {lower} stand {channel:.2f} um apart")
        spine = (max(boxes["u_ref0"][2], boxes["u_ref2"][2]), min(boxes["u_ref1"][0], boxes["u_ref3"][0]))
        if spine[1] <= spine[0]:
            faults.append("the partitions leave no spine between them")
    else:
        faults.append("the partitions are not all placed")
    report.check("channels", not faults, "; ".join(faults) if faults else
                 f"channels of {', '.join(f'{channel:.2f}' for channel in channels)} um, at most "
                 f"{arguments.max_channel:g}; spine {spine[0]:.2f} to {spine[1]:.2f} um")

    # Rows: only across the spine, over its full height
    faults = []
    if spine is None or not design["rows"]:
        faults.append("no spine or no rows")
    else:
        row_left = min(x for x, y, count, step in design["rows"]) / units
        row_right = max(x + count * step for x, y, count, step in design["rows"]) / units
        if row_left < spine[0] or row_right > spine[1]:
            faults.append(f"rows reach from {row_left:.2f} to {row_right:.2f} um, beyond the spine")
        ys = [y for x, y, count, step in design["rows"]]
        span = (max(ys) - min(ys)) / units
        if span < 0.95 * height:
            faults.append(f"rows cover {span:.2f} of {height:.2f} um of height")
    report.check("spine", not faults, "; ".join(faults) if faults else
                 "rows only across the spine, over its full height")

    # Ports on their edges
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"] / units, pin["y"] / units
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(gaps, key=gaps.get)
        for pattern, side in PORT_SIDES:
            if re.search(pattern, name):
                counted += 1
                if edge != side:
                    faults.append(f"{name} on the {edge} edge, not the {side}")
                break
    report.check("ports", not faults and counted > 0,
                 f"{counted} ports checked, {len(faults)} on the wrong edge" + (f" ({faults[:3]})" if faults else ""))

    print(f"top floorplan check: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1



if __name__ == "__main__":
    sys.exit(main())
