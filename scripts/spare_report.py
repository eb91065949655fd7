#!/usr/bin/env python3
"""Spare islands of a layout"""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_lef  # noqa: E402

ISLAND = {
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1", "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1", "oai": "sg13g2_o21ai_1", "xor": "sg13g2_xor2_1",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1", "buf": "sg13g2_buf_4", "delay": "sg13g2_dlygate4sd3_1",
    "diode0": "sg13g2_antennanp", "diode1": "sg13g2_antennanp", "tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo",
}
TIED_HIGH = {"nand0", "nand1", "oai"}
FLOP_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
OUTPUTS = {"Q", "X", "Y", "L_HI", "L_LO"}
FILL = re.compile(r"sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reset-cell", required=True, help="core reset synchronizer's output cell")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--step", type=float, default=5.0, help="sampling step along the rows, um")
    parser.add_argument("--used", help="file that lists the spare cells that a change has taken, one a line")
    args = parser.parse_args()
    used = set(open(args.used).read().split()) if args.used else set()

    print(f"Spare islands of {args.def_path}", flush=True)
    cells, sites = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    components = design["components"]
    failures = []

    # Pins of every instance, by net
    pin_net = {}
    net_pins = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))

    # Islands and their cells
    islands = defaultdict(dict)
    for name, component in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            islands[match.group(1)][match.group(2)] = name
    if not islands:
        print("spares: FAIL, no spare cells in the layout")
        return 1

    def area(name):
        width, height = cells[components[name]["master"]]["size"]
        return width * height

    def centre(name):
        width, height = cells[components[name]["master"]]["size"]
        return (components[name]["x"] / units + width / 2, components[name]["y"] / units + height / 2)

    # Driver of a net, and the net behind buffers and inverters up to a cell
    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst != "PIN" and pin in OUTPUTS:
                return inst
        return None

    def root(net):
        for _ in range(32):
            inst = driver(net)
            if inst is None or not re.fullmatch(r"sg13g2_(buf|inv|dlygate\w*)_\d+|sg13g2_dlygate4sd3_1",
                                                 components[inst]["master"]):
                return net, inst
            net = pin_net.get((inst, "A"))
        return net, None

    # Scan chain that a flip-flop's output reaches, through buffers and the
    # inverters that repair puts on a chain
    def chain_end(name):
        queue = [pin_net.get((name, "Q"))]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins[net]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return pin
                if inst == "PIN":
                    continue
                if pin == "SCD":
                    queue.append(pin_net.get((inst, "Q")))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", components[inst]["master"]):
                    queue.append(pin_net.get((inst, "X")))
                elif pin == "A" and re.match(r"sg13g2_inv_", components[inst]["master"]):
                    queue.append(pin_net.get((inst, "Y")))
        return None

    clock_net = next((pins for pins in [design["pins"].get(args.clock_port)] if pins), {}).get("net")
    reset_inst = args.reset_cell.replace(".", r"\.")

    rows = []
    for index in sorted(islands, key=int):
        members = islands[index]
        prefix = f"spare_{index}"
        missing = [role for role in ISLAND if role not in members]
        wrong = [role for role, name in members.items() if components[name]["master"] != ISLAND.get(role)]
        if missing or wrong:
            failures.append(f"{prefix}: missing {missing}, wrong cells {wrong}")
            continue

        # Gate inputs on the island's own ties, outputs open, but for the cells
        # that a change has taken
        for role, name in members.items():
            master = cells[components[name]["master"]]
            if role.startswith("diode") or role.startswith("tie") or name in used:
                continue
            for pin, info in master["pins"].items():
                if info["use"] != "SIGNAL":
                    continue
                net = pin_net.get((name, pin))
                if role.startswith("flop"):
                    if pin == "D" and net != f"{prefix}_low":
                        failures.append(f"{name}/D is on {net}, not {prefix}_low")
                    continue
                if info["direction"] == "OUTPUT":
                    if net is not None:
                        failures.append(f"{name}/{pin} drives {net}")
                    continue
                tie = f"{prefix}_high" if role in TIED_HIGH else f"{prefix}_low"
                if net != tie:
                    failures.append(f"{name}/{pin} is on {net}, not {tie}")

        # Flip-flops on the core clock, the core reset and a scan chain
        chains = []
        for role in ("flop0", "flop1"):
            name = members[role]
            clock_root = root(pin_net.get((name, "CLK")))
            reset_root, reset_driver = root(pin_net.get((name, "RESET_B")))
            if reset_driver is None or not re.fullmatch(r"\\?" + reset_inst, reset_driver):
                failures.append(f"{name}/RESET_B comes from {reset_driver}, not {args.reset_cell}")
            end = chain_end(name)
            if end is None:
                failures.append(f"{name} reaches no scan_out port")
            chains.append(end or "none")
            if pin_net.get((name, "CLK")) is None:
                failures.append(f"{name}/CLK is unconnected")

        points = [centre(name) for name in members.values()]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.hypot(px - x, py - y) for px, py in points)
        rows.append((prefix, x, y, spread, sum(area(name) for name in members.values()), chains))

    # Farthest point of any row from an island
    centres = [(row[1], row[2]) for row in rows]
    farthest = (0.0, None)
    for site, origin_x, origin_y, count_x, count_y, step_x in design["rows"]:
        width, height = sites[site]
        row_y = origin_y / units + height / 2
        length = count_x * step_x / units
        samples = max(1, int(length / args.step))
        for sample in range(samples + 1):
            point_x = origin_x / units + length * sample / samples
            distance = min(math.hypot(point_x - cx, row_y - cy) for cx, cy in centres) if centres else math.inf
            if distance > farthest[0]:
                farthest = (distance, (point_x, row_y))

    # Utilization over the rows, with and without the spares
    row_area = sum(count_x * count_y * sites[site][0] * sites[site][1]
                   for site, origin_x, origin_y, count_x, count_y, step_x in design["rows"])
    standard = [name for name, component in components.items()
                if cells[component["master"]]["class"] != "BLOCK" and not FILL.match(component["master"])]
    cell_area = sum(area(name) for name in standard)
    spare_area = sum(row[4] for row in rows)
    spare_cells = sum(1 for name in standard if name.startswith("spare_"))

    print(f"{'island':10} {'x um':>9} {'y um':>9} {'spread um':>9} {'area um2':>9}  scan chains of the flip-flops")
    for prefix, x, y, spread, island_area, chains in rows:
        print(f"{prefix:10} {x:9.2f} {y:9.2f} {spread:9.1f} {island_area:9.1f}  {', '.join(chains)}")
    print(f"spares: {len(rows)} islands, {spare_cells} cells, {spare_area:,.1f} um2")
    if used:
        print(f"spares: {len(used)} cells taken by a change and not checked as spares: {', '.join(sorted(used))}")
    if farthest[1]:
        print(f"spares: farthest row point from an island {farthest[0]:.1f} um, at "
              f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f})")
    print(f"spares: utilization {100 * cell_area / row_area:.2f}% with the spares, "
          f"{100 * (cell_area - spare_area) / row_area:.2f}% without, of {row_area:,.0f} um2 of rows "
          f"({cell_area:,.0f} um2 of cells, fill left out)")
    for failure in failures:
        print(f"spares: FAIL, {failure}")
    print(f"spares: {'FAIL' if failures else 'pass'}, {len(failures)} faults in {len(islands)} islands")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
