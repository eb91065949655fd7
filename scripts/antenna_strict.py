#!/usr/bin/env python3
"""Antenna check with the stricter deck"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import OrderedDict

# The kit's deck counts a diffusion anywhere on the net as its diode, so it
# passes a gate whose driver or diode only a higher metal joins. The edits
# drop that flag and count each layer's area only while no diffusion is
# joined through that layer and those below it.
KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    "s/{ var =>/{ \"d\" => diode, var =>/",
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
EDITED = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]

# A ratio up to a tenth over the rule's limit may stand
MARGIN = 1.1

# Cumulative ratio that each rule of the deck compares with its limit
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
RATIO_KEY = {}
for index, layer in enumerate(LAYERS):
    key = "m1_ratio" if index == 0 else f"sum_m1_{METAL_KEYS[index]}"
    RATIO_KEY[f"Ant.b_{layer}"] = key
    RATIO_KEY[f"Ant.e_{layer}"] = key
for index, via in enumerate(VIAS):
    key = "sum_v1" if index == 0 else f"sum_v1_{VIA_KEYS[index]}"
    RATIO_KEY[f"Ant.d_{via}"] = key
    RATIO_KEY[f"Ant.f_{via}"] = key


class ReportError(Exception):
    pass


def fail(message):
    print(f"antenna strict: FAIL, {message}", flush=True)
    sys.exit(1)


def make_deck(pdk_root, work):
    kit_deck = os.path.join(pdk_root, KIT_DECK)
    if not os.path.isfile(kit_deck):
        fail(f"the kit's deck {kit_deck} is missing")
    command = ["sed"]
    for edit in EDITS:
        command += ["-e", edit]
    command += ["-e", f"s|^ *script_dir = .*|script_dir = '{os.path.dirname(kit_deck)}'|", kit_deck]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"sed on {kit_deck}: {result.stderr.strip()}")
    deck = result.stdout

    # Refuse a deck that the edits no longer match, since it would pass
    # every net that the kit's deck passes
    for text in EDITED:
        if text not in deck:
            fail(f"the edit to '{text}' found nothing in {kit_deck}")
    if deck.count("area(d) > 0.16 ? 0 : area(") != 1 or "script_dir = '" not in deck:
        fail(f"the edits did not apply once each to {kit_deck}")
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as channel:
        channel.write(deck)
    print(f"antenna strict: deck {path}, made from {kit_deck}", flush=True)
    return path


def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print(f"antenna strict: running the deck on {gds} ({top}), log in {log}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("klayout is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not finish in {timeout} s")
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} after {minutes:.1f} min, see {log}")
    if "Executing rule Ant.i" not in open(log, errors="replace").read():
        fail(f"the log {log} does not reach the deck's last rule")
    print(f"antenna strict: deck finished in {minutes:.1f} min", flush=True)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    top = root.findtext("top-cell")

    # Limits from the rules' descriptions
    limits = {}
    categories = root.find("categories")
    if categories is None:
        raise ReportError(f"{path} has no categories")
    for category in categories.findall("category"):
        name = category.findtext("name")
        match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    if not any(name in RATIO_KEY for name in limits):
        raise ReportError(f"{path} holds none of the deck's ratio rules")

    # Violations, each with the gate's outline and the ratios of its net
    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no items")
    found = []
    for number, item in enumerate(items.findall("item"), 1):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise ReportError(f"item {number} has the unknown rule '{rule}'")
        cell = item.findtext("cell") or top
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                if not points:
                    raise ReportError(f"item {number}: unread shape '{text}'")
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                shape = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            else:
                raise ReportError(f"item {number}: unread value '{text}'")
        if shape is None:
            raise ReportError(f"item {number} ({rule}) has no shape")
        ratio = None
        if rule in RATIO_KEY:
            if RATIO_KEY[rule] not in values:
                raise ReportError(f"item {number} ({rule}) gives no {RATIO_KEY[rule]}")
            ratio = values[RATIO_KEY[rule]]
        found.append({"rule": rule, "cell": cell, "at": shape, "ratio": ratio, "limit": limits[rule]})
    return top, found


def judge(found):
    """One row a gate: the worst of its violations against the limit"""
    gates = OrderedDict()
    for item in found:
        key = (item["cell"], round(item["at"][0], 3), round(item["at"][1], 3))
        if item["ratio"] is None or item["limit"] is None or item["ratio"] > MARGIN * item["limit"]:
            verdict = "fail"
        else:
            verdict = "may stand"
        gates.setdefault(key, []).append(dict(item, verdict=verdict))
    rows = []
    for items in gates.values():
        worst = max(items, key=lambda item: (item["verdict"] == "fail", item["ratio"] or 0))
        rows.append(worst)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="final GDS of the level")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--work", help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--report", help="read this report only, without running the deck")
    args = parser.parse_args()

    # Deck and run, unless a report is given
    if args.report:
        report = args.report
    else:
        if not (args.gds and args.top and args.work):
            fail("--gds, --top and --work are needed to run the deck")
        if not os.path.isfile(args.gds):
            fail(f"the GDS {args.gds} is missing")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        report = os.path.join(work, "antenna_strict.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        deck = make_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), work)
        run_deck(deck, os.path.abspath(args.gds), args.top, report, os.path.join(work, "antenna_strict.log"),
                 args.threads, args.timeout)

    # Table of the violations
    try:
        top, found = read_report(report)
    except ReportError as error:
        fail(str(error))
    if args.top and top != args.top:
        fail(f"the report is of {top}, not of {args.top}")
    rows = judge(found)
    print(f"antenna strict: {report}, top cell {top}, {len(found)} violations on {len(rows)} gates")
    if rows:
        print(f"{'rule':<18} {'cell':<12} {'gate at (um)':<24} {'ratio':>9} {'limit':>8}  verdict")
    for row in rows:
        ratio = "-" if row["ratio"] is None else f"{row['ratio']:.2f}"
        limit = "-" if row["limit"] is None else f"{row['limit']:.0f}"
        place = f"{row['at'][0]:.3f}, {row['at'][1]:.3f}"
        print(f"{row['rule']:<18} {row['cell']:<12} {place:<24} {ratio:>9} {limit:>8}  {row['verdict']}")
    failed = sum(row["verdict"] == "fail" for row in rows)
    standing = len(rows) - failed
    print(f"antenna strict: {failed} gates over {MARGIN:g} times the limit, {standing} within it")
    if failed:
        fail(f"{failed} gates over the margin")
    print("antenna strict: PASS")


if __name__ == "__main__":
    main()
