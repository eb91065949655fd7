# Table of cells by unit

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNIT_PREFIXES = ("ref_", "top_", "fetch_", "filter_", "apb_")
MACROS = ("RM_IHPSG13_", "tnr_ref")
REGISTER = re.compile(r"sg13g2_(s?dfr|dl[hl]r?q|sdfbb)")


def base_name(module):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


def is_macro(cell):
    return cell.startswith(MACROS)


def read_report(path):
    modules = {}
    module = None
    in_submodules = False
    for number, line in enumerate(open(path), 1):
        heading = re.match(r"=== (.+) ===$", line)
        if heading:
            module = "design" if heading.group(1) == "design hierarchy" else heading.group(1)
            modules[module] = {"cells": Counter(), "areas": Counter(), "children": Counter(), "total": None}
            in_submodules = False
            continue
        if module is None or not line.strip() or line.lstrip().startswith(("Chip area", "of which")):
            continue
        entry = modules[module]
        words = line.split()
        if words[-1] == "submodules":
            in_submodules = True
        elif words[1:] in (["-", "ports"], ["-", "port", "bits"]):
            pass
        elif in_submodules and len(words) == 3 and words[1] == "-":
            entry["children"][words[2]] += int(words[0])
        elif len(words) == 3 and words[2] == "cells":
            entry["total"] = int(words[0])
        elif len(words) == 3 and re.fullmatch(r"\d+", words[0]) and re.fullmatch(r"[\d.]+", words[1]):
            entry["cells"][words[2]] += int(words[0])
            entry["areas"][words[2]] += float(words[1])
        else:
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not modules:
        sys.exit(f"{path}: no module in the report")
    return modules


def standard_cells(entry):
    return sum(count for cell, count in entry["cells"].items() if not is_macro(cell))


def summary(entry):
    cells = standard_cells(entry)
    registers = sum(count for cell, count in entry["cells"].items() if REGISTER.match(cell))
    area = sum(area for cell, area in entry["areas"].items() if not is_macro(cell))
    return cells, registers, area


def unit_of(module, top):
    name = base_name(module)
    if name == top or name.startswith(UNIT_PREFIXES):
        return name
    return None


def count_units(modules, top):
    totals = defaultdict(lambda: [0, 0, 0.0])
    instances = Counter()

    # Walk the tree from the top, giving wrappers to the unit above them
    def walk(module, unit, copies):
        entry = modules.get(module)
        if entry is None:
            sys.exit(f"module {module} is instantiated but not in the report")
        own = unit_of(module, top) or unit
        if unit_of(module, top):
            instances[own] += copies
        cells, registers, area = summary(entry)
        totals[own][0] += cells * copies
        totals[own][1] += registers * copies
        totals[own][2] += area * copies
        for child, count in entry["children"].items():
            if child in modules:
                walk(child, own, copies * count)
            elif not is_macro(child):
                sys.exit(f"submodule {child} of {module} is not in the report")

    walk(top, top, 1)
    return totals, instances


def level_total(modules, path):
    design = modules.get("design")
    if design is None:
        sys.exit(f"{path}: no design hierarchy section")
    return standard_cells(design)


def flat_total(path, top):
    modules = read_report(path)
    if top not in modules:
        sys.exit(f"{path}: no module {top}")
    return standard_cells(modules[top])


def title(module, rtl):
    source = rtl / f"{module}.sv"
    if not source.exists():
        return ""
    first = source.read_text().splitlines()[0]
    return first.lstrip("/ ").strip()


def table(top, totals, instances, flat, rtl):
    cells_sum = sum(value[0] for value in totals.values())
    lines = [
        f".. list-table:: Standard cells of ``{top}`` by unit",
        "   :header-rows: 1",
        "   :widths: 24 40 10 10 10 14",
        "",
        "   * - Unit",
        "     - Function",
        "     - Instances",
        "     - Cells",
        "     - Registers",
        "     - Area (um2)",
    ]
    order = sorted(totals, key=lambda unit: (-totals[unit][0], unit))
    for unit in order:
        cells, registers, area = totals[unit]
        name = f"``{unit}`` (own logic)" if unit == top else f"``{unit}``"
        lines += [
            f"   * - {name}",
            f"     - {title(unit, rtl)}",
            f"     - {instances[unit] if unit != top else 1}",
            f"     - {cells:,}",
            f"     - {registers:,}",
            f"     - {area:,.0f}",
        ]
    registers_sum = sum(value[1] for value in totals.values())
    area_sum = sum(value[2] for value in totals.values())
    lines += [
        "   * - Sum of the units",
        "     -",
        "     -",
        f"     - {cells_sum:,}",
        f"     - {registers_sum:,}",
        f"     - {area_sum:,.0f}",
        "   * - Flat synthesis of the flow",
        "     -",
        "     -",
        f"     - {flat:,}",
        "     -",
        "     -",
        "",
    ]
    return lines, cells_sum


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("TOP", "FLAT_REPORT", "UNIT_REPORT"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = [
        ".. Generated by make unit-cells (tools/unit_cells.py) from the cell",
        "   reports of both synthesis runs of each level. Do not edit.",
        "",
    ]
    for top, flat_report, unit_report in arguments.level:
        print(f"Units of {top}: {unit_report}")
        modules = read_report(unit_report)
        if top not in modules:
            sys.exit(f"{unit_report}: no module {top}")
        totals, instances = count_units(modules, top)
        flat = flat_total(flat_report, top)
        lines, cells_sum = table(top, totals, instances, flat, Path(arguments.rtl))

        # Check the walk against the report's own total
        reported = level_total(modules, unit_report)
        if cells_sum != reported:
            sys.exit(f"{top}: the units sum to {cells_sum} cells, the report gives {reported}")
        print(f"  {len(totals)} units, {cells_sum} cells, flat synthesis {flat}")
        text += lines

    Path(arguments.out).write_text("\n".join(text))
    print(f"Table in {arguments.out}")


if __name__ == "__main__":
    main()
