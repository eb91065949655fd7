#!/usr/bin/env python3
"""Partition power on two workloads"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "workload_ns",
    "workload_energy_nj",
]
ACTIVITY_START = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
READ_ENABLE = re.compile(r"(?P<bank>g_bank\\\[\d\\\])\.u_sram\.u_macro\.B_MEN$")
RUN_NAME = re.compile(r" on the run (?P<run>\S+?),? mode ")


def fail(message):
    print(f"power cross-check: FAIL, {message}", flush=True)
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check ({error})")
    if power.get("status") != "pass":
        fail(f"{path}: the power check says {power.get('status')}, not pass")
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {name} is missing or not a number")
        figures[name] = float(value)
    run = None
    for item in power.get("items", []):
        match = RUN_NAME.search(item.get("text", "")) if item.get("name") == "total" else None
        if match:
            run = match.group("run")
    if run is None:
        fail(f"{path}: the power check names no workload run")
    return run, figures


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut short")
    # Take the table of set lines, then the loop that applies it
    lines = text.split("\n")[:-1]
    table = 0
    while table < len(lines) and lines[table].startswith(ACTIVITY_START):
        table += 1
    rest = "\n".join(lines[table:])
    if ACTIVITY_START in rest or "sta::set_power_pin_activity" not in rest:
        fail(f"{path}:{table + 1}: the annotation does not end in the loop that applies it")
    duties = {}
    stall = None
    for number, line in enumerate(lines[:table], 1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            duty = float(match.group("duty"))
            float(match.group("rate"))
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
        if not 0.0 <= duty <= 1.0:
            fail(f"{path}:{number}: duty {duty} is outside 0 to 1")
        name = match.group("name")
        enable = READ_ENABLE.search(name)
        if enable:
            duties[enable.group("bank").replace("\\", "")] = duty
        elif name == "pix_run":
            stall = 1.0 - duty
    if len(duties) != 4:
        fail(f"{path}: {len(duties)} SRAM read enables (B_MEN) annotated, not 4")
    if stall is None:
        fail(f"{path}: pix_run is not annotated")
    return duties, stall


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("own", type=Path, help="sign-off folder of the partition's own power run")
    parser.add_argument("top", type=Path, help="sign-off folder of the run on the top's workload")
    arguments = parser.parse_args()

    # Read both runs before printing anything
    runs = []
    for folder in (arguments.own, arguments.top):
        print(f"power cross-check: reading {folder}", flush=True)
        run, figures = read_report(folder)
        duties, stall = read_activity(folder)
        runs.append((folder, run, figures, duties, stall))
    (own_folder, own_run, own, own_duties, own_stall), (top_folder, top_run, top, top_duties, top_stall) = runs

    # Figures side by side
    print(f"own run: {own_folder} ({own_run})")
    print(f"top run: {top_folder} ({top_run})")
    print(f"{'figure':<28}{'own':>12}{'top':>12}{'change':>10}")
    for name in FIGURES:
        change = (top[name] / own[name] - 1.0) * 100.0 if own[name] else float("nan")
        print(f"{name:<28}{own[name]:>12.3f}{top[name]:>12.3f}{change:>+9.1f}%")

    # Read duty of each bank, and the share of cycles stalled
    for bank in sorted(own_duties):
        if bank not in top_duties:
            fail(f"{top_folder}: no read enable for {bank}")
        name = f"B_MEN duty {bank}"
        print(f"{name:<28}{own_duties[bank]:>12.3f}{top_duties[bank]:>12.3f}")
    own_mean = sum(own_duties.values()) / len(own_duties)
    top_mean = sum(top_duties.values()) / len(top_duties)
    print(f"{'B_MEN duty, mean':<28}{own_mean:>12.3f}{top_mean:>12.3f}")
    print(f"{'pix_run low share':<28}{own_stall:>12.3f}{top_stall:>12.3f}")
    print("power cross-check: done")


if __name__ == "__main__":
    main()
