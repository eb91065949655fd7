#!/usr/bin/env python3
"""Clock latency of each instance, from the flat clock report's sinks."""

import argparse
import csv
import re
import statistics
import sys


def fail(message):
    print(f"instance clock: {message}")
    sys.exit(1)


def owner_order(item):
    (clock, owner), _ = item
    return clock, not owner.startswith("u_"), owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("sinks", nargs="+", help="sinks_CORNER.tsv of each corner, in the order to write")
    arguments = parser.parse_args()

    rows = []
    for path in arguments.sinks:
        match = re.search(r"sinks_(\w+)\.tsv$", path)
        if not match:
            fail(f"cannot tell the corner of {path}")
        corner = match.group(1)

        # Read each sink's arrival, midway between early and late
        arrivals = {}
        try:
            with open(path) as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                missing = {"clock", "owner", "kind", "early_ns", "late_ns"} - set(reader.fieldnames or [])
                if missing:
                    fail(f"{path} lacks the columns {sorted(missing)}")
                for line in reader:
                    try:
                        time = (float(line["early_ns"]) + float(line["late_ns"])) / 2
                    except ValueError:
                        fail(f"{path}: no arrival at {line.get('sink')}")
                    key = (line["clock"], line["owner"])
                    arrivals.setdefault(key, {"flop": [], "sram": []})[line["kind"]].append(time)
        except OSError as error:
            fail(str(error))
        if not arrivals:
            fail(f"{path} holds no sink")

        # One row for each clock and owner, the top's own sinks last
        for (clock, owner), kinds in sorted(arrivals.items(), key=owner_order):
            row = [corner, clock, owner]
            for kind in ("flop", "sram"):
                times = kinds[kind]
                if times:
                    row += [len(times), f"{min(times):.3f}", f"{statistics.fmean(times):.3f}", f"{max(times):.3f}"]
                else:
                    row += [0, "", "", ""]
            rows.append(row)
        sinks = sum(len(kinds["flop"]) + len(kinds["sram"]) for kinds in arrivals.values())
        print(f"instance clock: {corner}, {len(arrivals)} owners, {sinks} sinks")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["corner", "clock", "instance", "flops", "flop_min_ns", "flop_mean_ns", "flop_max_ns",
                         "sram_pins", "sram_min_ns", "sram_mean_ns", "sram_max_ns"])
        writer.writerows(rows)
    print(f"instance clock: wrote {arguments.out}")


if __name__ == "__main__":
    main()
