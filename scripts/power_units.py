#!/usr/bin/env python3
"""Power by unit and kind"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["sequential", "combinational", "clock", "sram", "partition", "fill"]
KIND_TITLES = {
    "sequential": "sequential",
    "combinational": "combinational",
    "clock": "clock buffers and gates",
    "sram": "SRAM macros",
    "partition": "partition copies",
    "fill": "fill, tap and antenna",
}
# Figure of the run's report.json beside each kind; the run counts SRAMs and
# partition copies together as macros, and fill with the logic
REPORT_FIGURES = {
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "clock": "clock_power_mw",
}

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl]|sdf)")
FILL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_")
SRAM = re.compile(r"RM_IHPSG13_")
REPAIR = re.compile(r"(rebuffer|fanout|split|wire|max_length|load_slew|remap)\d+")
HOLD = re.compile(r"hold\d+")
PORT = re.compile(r"(input|output)\d+")
SPARE = re.compile(r"spare_\d+_\w+")


def fail(message):
    print(f"power units: FAIL, {message}", flush=True)
    sys.exit(1)


def read_table(path):
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line[:80]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power is not finite: {line[:80]}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total is not internal + switching + leakage: {line[:80]}")
        if not fields[0] or not fields[1]:
            fail(f"{path}:{number}: empty instance or cell name")
        rows.append((fields[0], fields[1], total * 1000.0))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        return report, float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power_mw figure ({error})")


def unit_of(instance, depth):
    # Keep generate scopes and count instances only, so that g_bank[0].u_sram
    # is one unit at depth 1
    parts = instance.split(".")[:-1]
    unit = []
    for part in parts:
        unit.append(part)
        if sum(1 for name in unit if name.startswith("u_")) == depth:
            break
    return ".".join(unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path, help="power check's instances.tsv")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    args = parser.parse_args()

    # Read the table and the run's report
    if not args.instances.is_file():
        fail(f"missing {args.instances}")
    run = args.instances.resolve().parent.parent
    report, power_mw = read_report(run / "report.json")
    level = report.get("name", run.name)
    print(f"Power of {level} by unit, from {args.instances}", flush=True)
    rows = read_table(args.instances)

    # Classify every instance
    partitions = {}
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(int))
    for instance, cell, milliwatts in rows:
        leaf = instance.split(".")[-1]
        unit = unit_of(instance, args.depth)
        if SRAM.match(cell):
            kind, row = "sram", f"{instance} (SRAM)"
        elif not cell.startswith("sg13g2_"):
            # A hardened partition counts at the power of its own sign-off run
            if cell not in partitions:
                _, partitions[cell] = read_report(run.parent / cell / "report.json")
            if milliwatts != 0.0:
                fail(f"{instance} ({cell}) has power of its own in the table")
            kind, row, milliwatts = "partition", f"{instance} ({cell} run)", partitions[cell]
        elif FILL.match(cell):
            kind, row = "fill", "fill, tap and antenna cells"
        elif CLOCK_GATE.match(cell):
            kind, row = "clock", "clock gates"
        elif CLOCK_BUFFER.match(cell) and "clk" in leaf:
            kind, row = "clock", "clock tree buffers"
        else:
            kind = "sequential" if REGISTER.match(cell) else "combinational"
            if unit:
                row = unit
            elif SPARE.fullmatch(leaf):
                row = "spare cells"
            elif REPAIR.fullmatch(leaf):
                row = "repair buffers"
            elif HOLD.fullmatch(leaf):
                row = "hold buffers"
            elif PORT.fullmatch(leaf):
                row = "port buffers"
            else:
                row = f"own cells of {level}"
        power[row][kind] += milliwatts
        count[row][kind] += 1
    total = sum(sum(kinds.values()) for kinds in power.values())

    # Print the units, largest first
    columns = ["sequential", "combinational", "clock", "macro"]
    print(f"\n{'unit':48} {'cells':>6} " + " ".join(f"{name:>13}" for name in columns)
          + f" {'total mW':>9} {'share':>6}")
    for row in sorted(power, key=lambda name: -sum(power[name].values())):
        kinds = power[row]
        figures = [kinds["sequential"], kinds["combinational"] + kinds["fill"], kinds["clock"],
                   kinds["sram"] + kinds["partition"]]
        row_total = sum(kinds.values())
        print(f"{row:48} {sum(count[row].values()):6d} " + " ".join(f"{value:13.3f}" for value in figures)
              + f" {row_total:9.3f} {100 * row_total / total:5.1f}%")

    # Print the kinds beside the run's own categories
    print(f"\n{'kind':28} {'cells':>6} {'mW':>9} {'share':>6} {'report.json':>12}")
    for kind in KINDS:
        kind_power = sum(power[row][kind] for row in power)
        kind_count = sum(count[row][kind] for row in count)
        figure = report["figures"].get(REPORT_FIGURES.get(kind, ""))
        shown = f"{figure:12.3f}" if isinstance(figure, (int, float)) else f"{'':12}"
        print(f"{KIND_TITLES[kind]:28} {kind_count:6d} {kind_power:9.3f} {100 * kind_power / total:5.1f}% {shown}")
    macro_figure = report["figures"].get("macro_power_mw")
    if isinstance(macro_figure, (int, float)):
        macros = sum(power[row]["sram"] + power[row]["partition"] for row in power)
        print(f"{'macros together':28} {'':6} {macros:9.3f} {100 * macros / total:5.1f}% {macro_figure:12.3f}")

    # Compare the total with the run's power_mw
    copies = sum(count[row]["partition"] for row in count)
    difference = 100 * (total - power_mw) / power_mw
    print(f"\ntotal {total:.3f} mW over {len(rows)} instances ({copies} partition copies), "
          f"report.json power_mw {power_mw:.3f} mW, difference {difference:+.4f}%")
    if abs(difference) > 0.1:
        fail(f"total {total:.3f} mW differs from power_mw {power_mw:.3f} mW by {difference:+.3f}%")
    print("power units: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
