#!/usr/bin/env python3
"""Standard-cell area of routed levels by kind, side by side, fill left out"""

import argparse
import re
import sys

# Kinds in the order they are tried: the first whose instance or cell
# pattern matches takes the cell
KINDS = [
    ("fill", None, r"^sg13g2_(fill|decap)"),
    ("spare islands", r"^spare_", None),
    ("hold buffers", r"^hold\d+$", None),
    ("clock tree", r"^(clkbuf|clkload|clk_|delay_clk|cts)", r"^sg13g2_(lgcp|slgcp)"),
    ("antenna diodes", None, r"^sg13g2_antenna"),
    ("flip-flops and latches", None, r"^sg13g2_(s?dfr|s?df|dl|sdf|sed)"),
    ("repair and port buffers", r"^(rebuffer|split|fanout|wire|max_cap|max_length|input|output|place|rsz|load_slew)\d*",
     r"^sg13g2_(buf|inv)_"),
    ("tie cells", None, r"^sg13g2_tie"),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        cell = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                cell = words[1]
            elif cell and words[:1] == ["SIZE"]:
                sizes[cell] = float(words[1]) * float(words[3])
            elif cell and words[:2] == ["END", cell]:
                cell = None
    return sizes


def classify(name, master):
    for kind, name_pattern, cell_pattern in KINDS:
        if name_pattern and re.search(name_pattern, name):
            return kind
        if cell_pattern and re.search(cell_pattern, master):
            return kind
    return "logic"


def read_areas(path, sizes):
    areas = {}
    in_components = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"] and len(words) >= 3:
            name, master = words[1].replace("\\", ""), words[2]
            if master not in sizes:
                raise KeyError(f"no LEF size for {master} in {path}")
            if master.startswith("sg13g2_"):
                kind = classify(name, master)
                areas[kind] = areas.get(kind, 0.0) + sizes[master]
    if not areas:
        raise ValueError(f"no standard cell in {path}")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="label=routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        columns = []
        for item in arguments.levels:
            label, _, path = item.partition("=")
            columns.append((label, read_areas(path, sizes)))
    except (OSError, KeyError, ValueError) as error:
        print(f"area ledger: {error}")
        return 1
    kinds = [kind for kind, *_ in KINDS if kind != "fill"] + ["logic"]
    print(f"{'um2':<26}" + "".join(f"{label:>18}" for label, _ in columns))
    for kind in kinds:
        print(f"{kind:<26}" + "".join(f"{areas.get(kind, 0.0):>18,.0f}" for _, areas in columns))
    print(f"{'cells without fill':<26}"
          + "".join(f"{sum(v for k, v in areas.items() if k != 'fill'):>18,.0f}" for _, areas in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
