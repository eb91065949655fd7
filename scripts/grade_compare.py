#!/usr/bin/env python3
"""Setup slack of the flat die's endpoints at two grades, by class, and every endpoint whose slack does not
grow by the difference of the two periods.

Each list holds every setup endpoint of the die with its worst path's slack, startpoint and endpoint, tab
separated, as the flat timing run writes it in functional mode at the slow corner. An ordinary path between
two registers of the core clock grows by exactly the difference of the periods. The report names the rest,
and any endpoint that one list holds and the other does not; it fails only on an input that it cannot read
or that holds no endpoint. With the flat clock report's list of clock sinks, each path is also named by
the clock of the register or SRAM that captures it.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from endpoint_classes import classify  # noqa: E402


def read_list(path):
    """The paths of a list as {(startpoint, endpoint): slack}. An endpoint is listed once for each state of
    the exceptions that its paths pass, each with its worst startpoint."""
    endpoints = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"grade compare: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"grade compare: {path}:{number}: expected slack, startpoint and endpoint")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"grade compare: {path}:{number}: '{fields[0]}' is no slack")
        if (fields[1], fields[2]) in endpoints:
            sys.exit(f"grade compare: {path}:{number}: the path from {fields[1]} to {fields[2]} is listed twice")
        endpoints[(fields[1], fields[2])] = slack
    if not endpoints:
        sys.exit(f"grade compare: {path} holds no endpoint")
    return endpoints


def read_sinks(paths):
    """The capturing clock of each register and SRAM instance, from the clock report's sink lists."""
    clocks = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            sys.exit(f"grade compare: cannot read {path}: {error}")
        if not lines or lines[0].split("\t")[:2] != ["clock", "sink"]:
            sys.exit(f"grade compare: {path} is no list of clock sinks")
        for number, line in enumerate(lines[1:], 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or "/" not in fields[1]:
                sys.exit(f"grade compare: {path}:{number}: expected a clock and a sink pin")
            clocks.setdefault(fields[1].rsplit("/", 1)[0], set()).add(fields[0])
    return {instance: "+".join(sorted(names)) for instance, names in clocks.items()}


def endpoint_class(start, end):
    return classify(start, end.rsplit("/", 1)[0] if end.endswith("/D") else end)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="endpoint list at the base grade")
    parser.add_argument("--base-period", type=float, required=True, help="the base grade's period in ns")
    parser.add_argument("--grade", required=True, help="endpoint list at the other grade")
    parser.add_argument("--grade-period", type=float, required=True, help="the other grade's period in ns")
    parser.add_argument("--sinks", nargs="*", default=[], help="the clock report's lists of clock sinks")
    parser.add_argument("--tolerance", type=float, default=0.002, help="growth within this of the step is the step")
    parser.add_argument("--examples", type=int, default=3, help="endpoints shown for each class and growth")
    args = parser.parse_args()

    step = args.grade_period - args.base_period
    if step <= 0:
        sys.exit("grade compare: the grade's period must be longer than the base's")
    base = read_list(args.base)
    grade = read_list(args.grade)
    clocks = read_sinks(args.sinks)

    def capture(end):
        if "/" not in end:
            return "output port"
        return clocks.get(end.rsplit("/", 1)[0], "no clock sink") if clocks else "-"

    # Growth of each path in both lists
    rows = []
    for start, end in sorted(set(base) | set(grade)):
        key = (start, end)
        if key in base and key in grade:
            growth = grade[key] - base[key]
            kind = "step" if abs(growth - step) <= args.tolerance else ("less" if growth < step else "more")
        elif key in base:
            growth, kind = None, f"at {args.base_period} ns alone"
        else:
            growth, kind = None, f"at {args.grade_period} ns alone"
        rows.append((endpoint_class(start, end), end, start, growth, kind, capture(end)))

    print(f"grade compare: {len(base)} paths at {args.base_period} ns, {len(grade)} at {args.grade_period} ns; "
          f"the step is {step:.3f} ns")
    print(f"{'class':<26} {'paths':>9} {'worst at':>9} {'worst at':>9} {'by step':>8} {'less':>6} {'more':>6} "
          f"{'one list':>8}")
    print(f"{'':<26} {'':>9} {args.base_period:>9.3f} {args.grade_period:>9.3f}")
    classes = sorted({row[0] for row in rows})
    for name in classes:
        members = [row for row in rows if row[0] == name]
        worst_base = min((base[(row[2], row[1])] for row in members if (row[2], row[1]) in base), default=None)
        worst_grade = min((grade[(row[2], row[1])] for row in members if (row[2], row[1]) in grade), default=None)
        counts = {kind: sum(1 for row in members if row[4] == kind) for kind in ("step", "less", "more")}
        alone = len(members) - sum(counts.values())
        print(f"{name:<26} {len(members):>9} "
              f"{'-' if worst_base is None else format(worst_base, '.3f'):>9} "
              f"{'-' if worst_grade is None else format(worst_grade, '.3f'):>9} "
              f"{counts['step']:>8} {counts['less']:>6} {counts['more']:>6} {alone:>8}")

    # Paths by the clock that captures them
    if clocks:
        print(f"{'captured by':<26} {'paths':>9} {'by step':>8} {'less':>6} {'more':>6} {'one list':>8}")
        for name in sorted({row[5] for row in rows}):
            members = [row for row in rows if row[5] == name]
            counts = {kind: sum(1 for row in members if row[4] == kind) for kind in ("step", "less", "more")}
            alone = len(members) - sum(counts.values())
            print(f"{name:<26} {len(members):>9} {counts['step']:>8} {counts['less']:>6} {counts['more']:>6} "
                  f"{alone:>8}")

    # Paths that did not grow by the step, by class, capturing clock and growth
    odd = [row for row in rows if row[4] != "step"]
    groups = {}
    for row in odd:
        growth = "-" if row[3] is None else f"{row[3]:+.3f} ns"
        groups.setdefault((row[0], row[5], row[4], growth), []).append(row)
    print(f"grade compare: {len(odd)} paths did not grow by the step")
    for (name, clock, kind, growth), members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
        where = f"{name}, captured by {clock}" if clocks else name
        if growth == "-":
            print(f"  {where}: {len(members)} listed {kind}")
        else:
            print(f"  {where}: {len(members)} grew {growth} ({kind})")
        for _, end, start, _, _, _ in members[:args.examples]:
            print(f"    {start} -> {end}")
    negative = [key for key, slack in grade.items() if slack < 0]
    print(f"grade compare: {len(negative)} paths miss at {args.grade_period} ns")


if __name__ == "__main__":
    main()
