#!/usr/bin/env python3
"""Mask comparison of two GDS files, layer by layer."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Front-end layers of SG13G2: wells, buried layers, active, gate poly and
# poly resistors, thick gate oxide, implants and extensions, salicide block,
# contacts, and the bipolar and trench layers drawn below Metal1. Any change
# on one of them redraws a base mask.
BASE_LAYERS = {
    "NWell", "PWell", "nBuLay", "nBuLayCut", "isoNWell", "RedBuLay",
    "Activ", "GatPoly", "PolyRes", "ThickGateOx",
    "pSD", "nSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "SalBlock", "Cont",
    "BasPoly", "EmPoly", "EmWind", "EmWiHV", "EmWind3", "EmWiHV3", "ColWind", "ColOpen", "BiWind",
    "DeepCo", "TRANS", "SMOS", "DevTrench", "CtrGat", "FGEtch", "FGImp", "HafniumOx", "Varicap",
}

# Interconnect layers, which a metal-only change may redraw
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim",
}

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def fail(message):
    print(f"mask compare: FAIL, {message}")
    sys.exit(2)


def kit_layer_names(pdk_root):
    """Name of each layer/datatype pair in the kit's layer properties."""
    path = os.path.join(pdk_root, LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        pair = source.split("@")[0].strip()
        try:
            layer, datatype = (int(field) for field in pair.split("/"))
        except ValueError:
            fail(f"{path}: unparsed layer source '{source}' of {name}")
        names[(layer, datatype)] = name
    if not names:
        fail(f"{path} holds no layers")
    return names, path


def layer_class(name):
    if name is None:
        return "unknown"
    base = name.split(".")[0]
    if base in BASE_LAYERS:
        return "base"
    if base in METAL_LAYERS:
        return "metal"
    return "other"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


class Differences:
    """Shapes and instances that LayoutDiff finds in one layout only, by cell."""

    def __init__(self):
        self.shapes = {"a": {}, "b": {}}
        self.instances = {"a": {}, "b": {}}
        self.cells = set()

    def connect(self, diff):
        def shape(side, make_polygon):
            def handler(item, property_id):
                cell = (diff.cell_a() if side == "a" else diff.cell_b()).name
                info = diff.layer_info_a() if side == "a" else diff.layer_info_b()
                key = (info.layer, info.datatype)
                self.shapes[side].setdefault(cell, {}).setdefault(key, []).append(make_polygon(item))
                self.cells.add(cell)
            return handler

        def instance(side):
            def handler(item, property_id):
                cell = (diff.cell_a() if side == "a" else diff.cell_b()).name
                self.instances[side].setdefault(cell, []).append(item.dup())
                self.cells.add(cell)
            return handler

        # The items are the differ's own and must be copied
        diff.on_polygon_in_a_only = shape("a", db.Polygon)
        diff.on_polygon_in_b_only = shape("b", db.Polygon)
        diff.on_box_in_a_only = shape("a", db.Polygon)
        diff.on_box_in_b_only = shape("b", db.Polygon)
        diff.on_path_in_a_only = shape("a", lambda item: item.polygon())
        diff.on_path_in_b_only = shape("b", lambda item: item.polygon())
        diff.on_instance_in_a_only = instance("a")
        diff.on_instance_in_b_only = instance("b")


def placements(layout, top, cell_name):
    """Every transformation that places a cell in the top cell."""
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    if cell.cell_index() == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        found.append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    return found


def candidates(layout, top, side, differences):
    """Region of each layer that holds every shape of one side without a twin.

    Shapes in one layout only are taken where their cell is placed, and an
    instance in one layout only with all that it contains."""
    scratch = layout.create_cell("MASK_COMPARE_ONLY_" + side.upper())
    regions = {}
    for cell_name in differences.cells:
        shapes = differences.shapes[side].get(cell_name, {})
        instances = differences.instances[side].get(cell_name, [])
        if not shapes and not instances:
            continue
        scratch.clear()
        for (layer, datatype), polygons in shapes.items():
            target = scratch.shapes(layout.layer(layer, datatype))
            for polygon in polygons:
                target.insert(polygon)
        for instance in instances:
            scratch.insert(instance)
        transforms = placements(layout, top, cell_name)
        for index in layout.layer_indexes():
            local = db.Region(scratch.begin_shapes_rec(index))
            if local.is_empty():
                continue
            info = layout.get_info(index)
            region = regions.setdefault((info.layer, info.datatype), db.Region())
            for transform in transforms:
                region.insert(local.transformed(transform))
    layout.delete_cell(scratch.cell_index())
    return regions


def layer_index(layout, pair):
    return layout.find_layer(pair[0], pair[1])


def local_region(layout, top, pair, window):
    """Merged shapes of a layer, flattened, within a window."""
    index = layer_index(layout, pair)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, window, False)
    return db.Region(iterator) & window


def flat_xor(layout_old, top_old, layout_new, top_new, pairs, threads, tile_um):
    """XOR of every layer over the whole die, tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = layout_old.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", layout_old, top_old.cell_index(), layer_index(layout_old, pair))
        processor.input(f"b{number}", layout_new, top_new.cell_index(), layer_index(layout_new, pair))
        results[pair] = db.Region()
        processor.output(f"o{number}", results[pair])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("mask compare")
    for region in results.values():
        region.merge()
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--metal-only", action="store_true", help="exit 1 when a base layer differs")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--out", help="file for the table, besides the output")
    parser.add_argument("--note", action="append", default=[], help="line for the head of the table")
    parser.add_argument("--flat", action="store_true", help="XOR the whole die in tiles instead of cell by cell")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile-um", type=float, default=200.0)
    arguments = parser.parse_args()
    if not arguments.pdk_root:
        fail("no PDK_ROOT")
    start = time.time()

    # Read the kit's layer names and both layouts
    names, table_path = kit_layer_names(arguments.pdk_root)
    print(f"mask compare: {len(names)} layer names from {table_path}")
    layout_old, top_old = read_layout(arguments.old)
    layout_new, top_new = read_layout(arguments.new)
    print(f"mask compare: read {arguments.old} ({top_old.name}) and {arguments.new} ({top_new.name})"
          f" in {time.time() - start:.1f} s")
    if top_old.name != top_new.name:
        fail(f"the top cells differ: {top_old.name} and {top_new.name}")
    if abs(layout_old.dbu - layout_new.dbu) > 1e-12:
        fail(f"the database units differ: {layout_old.dbu} and {layout_new.dbu} um")
    dbu = layout_old.dbu

    # Give both layouts every layer of either, so that a layer of one side
    # alone is compared against an empty one
    pairs = set()
    for layout in (layout_old, layout_new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    for layout in (layout_old, layout_new):
        for pair in pairs:
            if layer_index(layout, pair) is None:
                layout.layer(pair[0], pair[1])

    # Find shapes and instances without a twin, cell by cell. Cells that are
    # equal in both, such as the partitions, SRAMs and library cells, then
    # cost nothing.
    differences = Differences()
    diff = db.LayoutDiff()
    differences.connect(diff)
    # LayoutDiff calls the handlers only in its verbose mode
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons \
        | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
    equal = diff.compare(top_old, top_new, flags)
    if not equal and not differences.cells:
        fail("the layouts differ, yet no shape or instance of one side only was found")
    print(f"mask compare: cells with shapes or instances of one side only: "
          f"{', '.join(sorted(differences.cells)) or 'none'} ({time.time() - start:.1f} s)")

    # XOR of the merged layers, flattened, within the region that can differ
    xors = {}
    if arguments.flat:
        print(f"mask compare: whole die in tiles of {arguments.tile_um:g} um on {arguments.threads} threads")
        xors = flat_xor(layout_old, top_old, layout_new, top_new, sorted(pairs), arguments.threads, arguments.tile_um)
    else:
        old_candidates = candidates(layout_old, top_old, "a", differences)
        new_candidates = candidates(layout_new, top_new, "b", differences)
        for pair in sorted(pairs):
            window = db.Region()
            window.insert(old_candidates.get(pair, db.Region()))
            window.insert(new_candidates.get(pair, db.Region()))
            window.merge()
            xor = db.Region()
            if not window.is_empty():
                xor = local_region(layout_old, top_old, pair, window) ^ local_region(layout_new, top_new, pair, window)
                xor.merge()
            xors[pair] = xor
    rows = []
    for pair in sorted(pairs):
        name = names.get(pair)
        rows.append((pair, name, layer_class(name), xors[pair].area() * dbu * dbu, xors[pair].count()))
    print(f"mask compare: XOR of {len(pairs)} layers in {time.time() - start:.1f} s")

    # Table, then the verdict
    lines = [
        f"Layer by layer comparison of {arguments.old} (old) and {arguments.new} (new), top cell {top_old.name}",
        "Each layer is flattened and merged, and the area of old XOR new is given. Texts are not compared.",
    ] + arguments.note + [
        "",
        f"{'layer':>8}  {'name':<22} {'class':<8} {'differs':<8} {'xor_um2':>12} {'polygons':>9}",
    ]
    for (layer, datatype), name, kind, area, count in rows:
        differs = "yes" if count else "no"
        lines.append(f"{layer:>5}/{datatype:<2}  {name or '-':<22} {kind:<8} {differs:<8} {area:>12.3f} {count:>9}")
    changed = [row for row in rows if row[4]]
    base_changed = [row for row in changed if row[2] in ("base", "unknown")]
    lines.append("")
    lines.append(f"{len(changed)} of {len(rows)} layers differ; base or unknown layers that differ: "
                 f"{', '.join(row[1] or '%d/%d' % row[0] for row in base_changed) or 'none'}")
    if equal and changed:
        fail("the layouts compare equal cell by cell, yet their layers differ")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    method = f"the whole die in tiles of {arguments.tile_um:g} um on {arguments.threads} threads" if arguments.flat \
        else "cell by cell"
    footer = f"Compared {method} in {time.time() - start:.1f} s.\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(table + "\n" + footer)
    print(f"mask compare: done in {time.time() - start:.1f} s")

    if arguments.metal_only:
        if base_changed:
            print(f"mask compare: metal only: FAIL, {len(base_changed)} base or unknown layers differ")
            sys.exit(1)
        print("mask compare: metal only: pass")


if __name__ == "__main__":
    # A crash must not pass for a base layer that differs
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
