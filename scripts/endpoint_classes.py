#!/usr/bin/env python3
"""Setup endpoints of a level or the flat die in classes, with the worst slack and the count of each."""

import argparse
import re
import sys

# Classes in the order they are tried: the first whose pattern matches the
# startpoint or the endpoint takes the path
CLASSES = [
    ("pix_run to B_MEN", r"/B_MEN$", "end"),
    ("SRAM pins", r"u_macro(/|$)|u_sram\.g_bank\[\d\]\.u_macro", "either"),
    ("port paths", r"^[a-z_]+(\[\d+\])?$", "either"),
    ("normalization and packer", r"u_filter\.u_(normalize|pack)\.", "end"),
    ("write master", r"u_filter\.u_write\.", "end"),
    ("fetch and addresses", r"u_fetch\.|u_frame\.", "end"),
    ("fill and drain", r"u_fill\.|(^|/)fill_", "end"),
    ("read-to-sum pipeline", r"u_(read|interp|residual|weight|output|start_line|config)\.|u_filter\.u_(sum|own|start)\.|/pix_", "end"),
]


def classify(start, end):
    for name, pattern, side in CLASSES:
        names = {"end": [end], "either": [start, end]}[side]
        if any(re.search(pattern, item) for item in names):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="label=file of slack, startpoint and endpoint, tab separated")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack in ns")
    args = parser.parse_args()

    print(f"{'run':<14} {'class':<26} {'endpoints':>9} {'worst ns':>9}")
    for item in args.lists:
        label, _, file_name = item.partition("=")
        worst = {}
        count = {}
        with open(file_name) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"{file_name}:{number}: expected slack, startpoint and endpoint")
                slack = float(fields[0])
                if slack >= args.below:
                    continue
                name = classify(fields[1], fields[2].rsplit("/", 1)[0] if fields[2].endswith("/D") else fields[2])
                count[name] = count.get(name, 0) + 1
                worst[name] = min(worst.get(name, slack), slack)
        if not count:
            print(f"{label:<14} {'(none)':<26} {0:>9} {'':>9}")
        for name in sorted(count, key=lambda key: worst[key]):
            print(f"{label:<14} {name:<26} {count[name]:>9} {worst[name]:>9.3f}")


if __name__ == "__main__":
    main()
