#!/usr/bin/env python3
"""Figures of the 137 MHz grade's sign-off runs, and the die's power against the grade's limit."""

import argparse
import json
import sys


def report(path, groups):
    """The sign-off report at path, with every check of the groups run and passed."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"grade figures: cannot read {path}: {error}")
    checks = data.get("checks", {})
    for name in groups:
        if name not in checks:
            sys.exit(f"grade figures: {path} has no check {name}")
        status = checks[name].get("status")
        if status != "pass":
            sys.exit(f"grade figures: check {name} in {path} is {status}")
    return data.get("figures", {})


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"grade figures: {path} has no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", required=True, help="reports of the timing runs")
    parser.add_argument("--power", required=True, help="report of the top's power run")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--max-power", type=float, required=True, help="the grade's power limit in mW")
    parser.add_argument("--partition", default="tnr_ref", help="the hardened partition's name")
    parser.add_argument("--partition-power", required=True, help="report of the partition's power run")
    parser.add_argument("--copies", type=int, default=4, help="copies of the partition in the die")
    args = parser.parse_args()

    for path in args.timing:
        figures = report(path, ["slack", "clocks", "electrical", "sdc", "constrained", "exceptions"])
        period = figure(figures, "period_ns", path)
        if abs(period - args.period) > 0.0005:
            sys.exit(f"grade figures: {path} timed a period of {period} ns, not {args.period} ns")
        print(f"grade figures: {path}: period {period:.3f} ns, setup {figure(figures, 'setup_slack_ns', path):+.3f} ns, "
              f"hold {figure(figures, 'hold_slack_ns', path):+.3f} ns")

    figures = report(args.power, ["power"])
    power = figure(figures, "power_mw", args.power)
    energy = figure(figures, "workload_energy_nj", args.power)

    # Count each partition copy at its own run's power where the top's run
    # did not, as it does not for a partition run with some checks left out
    with open(args.power) as handle:
        notes = json.load(handle)["checks"]["power"].get("notes", [])
    counted = [note for note in notes if note.startswith(f"each {args.partition} counts with")]
    uncounted = [note for note in notes if note.startswith(f"the power of {args.partition} is only")]
    if counted:
        print(f"grade figures: {args.power}: {counted[0]}")
    elif uncounted:
        partition = report(args.partition_power, ["power"])
        partition_power = figure(partition, "power_mw", args.partition_power)
        print(f"grade figures: {args.power}: top {power:.2f} mW without the partitions, "
              f"and {args.copies} copies of {partition_power:.2f} mW from {args.partition_power}")
        power += args.copies * partition_power
        # The die's energy is its power over the top's workload
        energy = power * figure(figures, "workload_ns", args.power) / 1e3
    else:
        sys.exit(f"grade figures: {args.power} does not say how it counts {args.partition}")

    verdict = "pass" if power <= args.max_power else "FAIL"
    print(f"grade figures: die power {power:.2f} mW (at most {args.max_power}), "
          f"workload energy {energy:.1f} nJ: {verdict}")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
