#!/usr/bin/env python3
"""Feed points of the top's power grid"""

import argparse
import re
import sys

BEGIN = "# Generated from the floorplan by scripts/power_sources.py: begin"
END = "# Generated from the floorplan by scripts/power_sources.py: end"
LAYER = "TopMetal2"
NETS = ("VDD", "VSS")
POINTS_PER_LINE = 4


def fail(message):
    print(f"power sources: {message}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    straps = {net: set() for net in NETS}
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"DIEAREA is not a rectangle: {line.strip()}")
            die = numbers
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1] if words[1] in NETS else None
        elif in_special and net and LAYER in words and "STRIPE" in words:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
            if not match:
                fail(f"unread strap of {net}: {line.strip()}")
            x1, y1, x2, y2 = match.groups()
            if y2 not in ("*", y1):
                continue
            straps[net].add((int(y1), int(x1), int(x2)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die, straps


def edge_straps(die, straps):
    # Keep the straps that run out to both die edges, which the chip's grid can reach
    left, _, right, _ = die
    result = {}
    for net in NETS:
        ys = sorted(y for y, x1, x2 in straps[net] if min(x1, x2) <= left and max(x1, x2) >= right)
        if not ys:
            fail(f"no {LAYER} strap of {net} reaches both die edges")
        result[net] = ys
    return result


def source_block(units, die, ys, inset):
    left, _, right, _ = die
    west = left / units + inset
    east = right / units - inset
    lines = [BEGIN]
    for net in NETS:
        points = []
        for y in ys[net]:
            points += [f'["{LAYER}", {west:.2f}, {y / units:.2f}]', f'["{LAYER}", {east:.2f}, {y / units:.2f}]']
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), POINTS_PER_LINE):
            lines.append("  " + ", ".join(points[index:index + POINTS_PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the top with its power grid")
    parser.add_argument("--config", required=True, help="sign-off configuration whose block is rewritten")
    parser.add_argument("--inset", type=float, default=5.0, help="distance of each point from the die edge, um")
    arguments = parser.parse_args()

    print(f"power sources: reading {arguments.def_path}")
    units, die, straps = read_def(arguments.def_path)
    ys = edge_straps(die, straps)
    block = source_block(units, die, ys, arguments.inset)
    print(f"power sources: die {die[2] / units:.2f} x {die[3] / units:.2f} um, "
          + ", ".join(f"{len(ys[net])} {net} straps" for net in NETS))

    lines = open(arguments.config).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{arguments.config} needs exactly one generated block")
    first = lines.index(BEGIN)
    last = lines.index(END)
    if last < first:
        fail(f"{arguments.config}: the block's end stands before its begin")
    lines[first:last + 1] = block
    open(arguments.config, "w").write("\n".join(lines))
    print(f"power sources: {2 * sum(len(ys[net]) for net in NETS)} points written to {arguments.config}")


if __name__ == "__main__":
    main()
