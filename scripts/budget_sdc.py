#!/usr/bin/env python3
"""Port budgets of a partition, judged in each placement."""

import argparse
import csv
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"port budgets: {message}")
    sys.exit(1)


def load_config(path):
    """The configuration with the files that it includes, whose entries come first."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        includes = config.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        included = []
        for name in includes:
            with open(name, "rb") as handle:
                included.append(tomllib.load(handle))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    timing = {}
    for key in ("clock", "port"):
        timing[key] = []
        for part in included + [config]:
            timing[key] += part.get("timing", {}).get(key, [])
    return timing


def first_match(entries, name, mode, key):
    """The first entry that names the port or clock in this mode and sets the key."""
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            return entry
    return None


def port_budget(entries, name, mode, key):
    """The budget of a port: the first entry that names it, tightened by each
    named entry after the general one, as the sign-off configuration reads
    them. Returns the entry that sets the label, and [min, max]."""
    matches = [entry for entry in entries if key in entry
               and ("modes" not in entry or mode in entry["modes"])
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"])]
    if not matches:
        return None, None
    label_entry = matches[0]
    low, high = matches[0][key]
    for entry in matches[1:]:
        if entry["name"] == ["*"]:
            continue
        low, high = min(low, entry[key][0]), max(high, entry[key][1])
        label_entry = entry
    return label_entry, [low, high]


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def buses(ports, all_ports):
    """Port names, with a bus named by its base where every bit is present."""
    bits = {}
    for port in ports:
        bits.setdefault(base_name(port), []).append(port)
    width = {}
    for port in all_ports:
        width[base_name(port)] = width.get(base_name(port), 0) + 1
    names = []
    for base, members in bits.items():
        if len(members) == width[base] and members[0] != base:
            names.append(f"{base}[*]")
        else:
            names.extend(sorted(members, key=lambda name: int(re.search(r"(\d+)\]$", name).group(1))
                                if name.endswith("]") else 0))
    return names


def port_list(names):
    rows = [" ".join(names[first:first + 8]) for first in range(0, len(names), 8)]
    return "[get_ports {" + "\n    ".join(rows) + "}]"


def read_table(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        fail(str(error))


def number(text):
    return float(text) if text not in ("", None) else None


def tables_by_mode(paths, pattern):
    tables = {}
    for path in paths:
        match = re.search(pattern, Path(path).name)
        if not match:
            fail(f"cannot tell the mode and corner of {path}")
        tables[match.groups()] = read_table(path)
    return tables


def step(value, up):
    """The value rounded to the next 0.05 ns, up or down."""
    scaled = round(value / 0.05, 6)
    return (math.ceil(scaled) if up else math.floor(scaled)) * 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True, help="prefix of the SDC of each mode")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--slack", nargs="+", required=True, help="alone_MODE_CORNER.csv of the partition alone")
    parser.add_argument("--placed", nargs="+", required=True, help="MODE_CORNER.csv of the flat die")
    parser.add_argument("--configured", action="store_true",
                        help="fail where a placement takes more than the configured budget")
    arguments = parser.parse_args()

    timing = load_config(arguments.config)
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clock_port = design["clocks"][0]["port"]
    skipped = {clock["port"] for clock in design["clocks"]}
    if "reset" in design:
        skipped.add(design["reset"]["port"])
    placed = tables_by_mode(arguments.placed, r"^(\w+?)_(slow|fast)\.csv$")
    alone = tables_by_mode(arguments.slack, r"^alone_(\w+?)_(slow|fast)\.csv$")
    modes = sorted({mode for mode, _ in placed}, key=lambda mode: (mode != "func", mode))
    for mode in modes:
        for corner in ("slow", "fast"):
            if (mode, corner) not in placed or (mode, corner) not in alone:
                fail(f"{mode} needs the slow and fast sessions of the die and of the partition alone")
    ports = {row["port"]: row["direction"] for row in placed[(modes[0], "slow")]}
    instances = sorted({row["instance"] for row in placed[(modes[0], "slow")]})

    margins = []
    failures = []
    report = []
    derived = {}
    for mode in modes:
        clock = first_match(timing["clock"], clock_port, mode, "period_ns")
        if clock is None or "uncertainty_ns" not in clock:
            fail(f"no period and uncertainty of {clock_port} in {mode}")
        period = clock["period_ns"]
        hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
        slow = {(row["instance"], row["port"]): row for row in placed[(mode, "slow")]}
        fast = {(row["instance"], row["port"]): row for row in placed[(mode, "fast")]}
        if slow.keys() != fast.keys():
            fail(f"the {mode} sessions of the die list different ports")
        slack_max = {row["port"]: number(row["slack_max_ns"]) for row in alone[(mode, "slow")]}
        slack_min = {row["port"]: number(row["slack_min_ns"]) for row in alone[(mode, "fast")]}
        spread = {}
        for corner in ("slow", "fast"):
            first = alone[(mode, corner)][0]
            spread[corner] = number(first["late_mean_ns"]) - number(first["early_mean_ns"])

        # Group the ports by the budget entry that binds them and by interface
        groups = {}
        for port, direction in ports.items():
            if port in skipped:
                continue
            entry, budget = port_budget(timing["port"], port, mode, f"{direction}_ns")
            if entry is None:
                fail(f"no {direction} budget for {port} in {mode}")
            label = port.split("_")[0] + "_*" if "*" in entry["name"] or len(entry["name"]) > 1 \
                else " ".join(entry["name"])
            key = (label, direction, tuple(budget))
            groups.setdefault(key, []).append(port)

        for (label, direction, (budget_min, budget_max)), members in groups.items():
            # Delay that the top's side of each path takes, counted as the
            # partition's own check counts it: from the late mean arrival at
            # its flip-flops for input setup, from the early one for output
            # setup, and the other way round for hold. Setup terms come from
            # the slow corner, hold terms from the fast one. The spread
            # between early and late that the top's clock path adds ahead of
            # the instance's clock pin is charged to the top.
            worst = {"max": None, "min": None}
            for instance in instances:
                for port in members:
                    row, hold_row = slow[(instance, port)], fast[(instance, port)]
                    late_setup = number(row["early_mean_ns"]) + spread["slow"]
                    early_setup = number(row["late_mean_ns"]) - spread["slow"]
                    late_hold = number(hold_row["early_mean_ns"]) + spread["fast"]
                    early_hold = number(hold_row["late_mean_ns"]) - spread["fast"]
                    if direction == "input":
                        arrival_max, arrival_min = number(row["arrival_max_ns"]), number(hold_row["arrival_min_ns"])
                        delay_max = None if arrival_max is None else arrival_max - late_setup
                        delay_min = None if arrival_min is None else arrival_min - early_hold
                    else:
                        required_max = number(row["required_max_ns"])
                        required_min = number(hold_row["required_min_ns"])
                        delay_max = None if required_max is None else \
                            period + early_setup - setup_uncertainty - required_max
                        delay_min = None if required_min is None else \
                            late_hold + hold_uncertainty - required_min
                    for side, delay in (("max", delay_max), ("min", delay_min)):
                        if delay is None:
                            continue
                        margins.append([mode, instance, port, direction, side, f"{delay:.3f}"])
                        pick = max if side == "max" else min
                        if worst[side] is None or pick(delay, worst[side][0]) != worst[side][0]:
                            worst[side] = (delay, f"{instance}/{port}")

            # The budget that holds in every placement: the configured one,
            # or the worst delay of the placements where that is larger
            new_max = budget_max if worst["max"] is None else max(budget_max, step(worst["max"][0], True))
            new_min = budget_min if worst["min"] is None else min(budget_min, step(worst["min"][0], False))
            derived[(mode, label, direction)] = (members, new_min, new_max)

            # The partition must meet it with the slack it has alone
            for side, configured, value, slacks in (("max", budget_max, new_max, slack_max),
                                                    ("min", budget_min, new_min, slack_min)):
                extra = abs(value - configured)
                left = [slacks[port] - extra for port in members if slacks.get(port) is not None]
                spare = min(left) if left else None
                if spare is not None and spare < 0:
                    failures.append(f"{mode} {label} {direction} {side}: {top} alone has {spare:.3f} ns left")
                report.append((mode, label, f"{direction} {side}", configured, worst[side], value, spare))

    with open(arguments.margins, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["mode", "instance", "port", "direction", "side", "delay_ns"])
        writer.writerows(margins)
    print(f"port budgets: {len(margins)} port delays in {len(instances)} placements, in {arguments.margins}")

    # Worst of each interface against its budget
    print(f"port budgets: worst over {', '.join(instances)}, and what the partition alone has left")
    print(f"  {'mode':6} {'ports':14} {'check':11} {'budget':>7} {'worst':>7} {'derived':>7} {'left':>7}  where")
    for mode, label, check, configured, worst, value, spare in report:
        delay, where = (f"{worst[0]:7.3f}", worst[1]) if worst else (f"{'-':>7}", "not timed in the die")
        left = f"{spare:7.3f}" if spare is not None else f"{'-':>7}"
        print(f"  {mode:6} {label:14} {check:11} {configured:7.3f} {delay} {value:7.3f} {left}  {where}")
    raised = [line for line in report if abs(line[5] - line[3]) > 1e-9]
    print(f"port budgets: {len(raised)} of {len(report)} budgets raised to what the placements take")
    if arguments.configured:
        for mode, label, check, configured, worst, value, spare in raised:
            failures.append(f"{mode} {label} {check}: a placement takes {worst[0]:.3f} ns at {worst[1]}, "
                            f"beyond the configured {configured:.3f} ns")
    if failures:
        for line in failures:
            print(f"  not met: {line}")
        fail(f"{len(failures)} budgets do not hold")

    # One SDC for each mode
    inputs = [port for port, direction in ports.items() if direction == "input"]
    outputs = [port for port, direction in ports.items() if direction == "output"]
    for mode in modes:
        clock = first_match(timing["clock"], clock_port, mode, "period_ns")
        hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
        drive = first_match(timing["port"], "*", mode, "driver")
        load = first_match(timing["port"], "*", mode, "load_ff")
        lines = [
            f"# {top} port budgets, {mode} mode",
            "# Generated by make views LEVEL=tnr_top (scripts/budget_sdc.py) from the flat",
            "# timing of the final layouts.",
            "#",
            f"# One set holds in every placement ({', '.join(instances)}). Port delays",
            "# count from the mean clock arrival at the partition's flip-flops.",
            f"# {' '.join(sorted(skipped - {clock_port}))} is asynchronous and has no budget.",
            "",
            "# Clock",
            f"create_clock -name {clock_port} -period {clock['period_ns']:.3f} [get_ports {{{clock_port}}}]",
            f"set_clock_uncertainty -setup {setup_uncertainty:.3f} [get_clocks {{{clock_port}}}]",
            f"set_clock_uncertainty -hold {hold_uncertainty:.3f} [get_clocks {{{clock_port}}}]",
        ]
        for direction in ("input", "output"):
            lines += ["", f"# {direction.capitalize()}s"]
            for (group_mode, label, group_direction), (members, low, high) in derived.items():
                if group_mode != mode or group_direction != direction:
                    continue
                for side, value in (("max", high), ("min", low)):
                    lines.append(f"set_{direction}_delay -{side} {value:.3f} -clock [get_clocks {{{clock_port}}}] "
                                 + port_list(buses(members, ports)))
        lines += ["", "# Drivers and loads"]
        if drive:
            lines.append(f"set_driving_cell -lib_cell {drive['driver']} " + port_list(buses(inputs, ports)))
        if load:
            lines.append(f"set_load {load['load_ff'] / 1000:.3f} " + port_list(buses(outputs, ports)))
        path = Path(f"{arguments.sdc}_{mode}.sdc")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
        print(f"port budgets: wrote {path}")


if __name__ == "__main__":
    main()
