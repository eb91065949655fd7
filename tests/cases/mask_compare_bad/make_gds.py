#!/usr/bin/env python3
"""Small layouts of library cells for the mask comparison's bad case."""

import argparse
import os

import klayout.db as db

SITE = 480
ROW = 3780
CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_nor2_1", "sg13g2_buf_1", "sg13g2_fill_2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["old", "metal", "moved"])
    parser.add_argument("out")
    arguments = parser.parse_args()
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

    # Read the kit's cells in place and keep those of the row
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell("mask_case")

    # Place two rows of cells, the second one flipped
    x = 0
    for row in range(2):
        x = 0
        for name in CELLS:
            cell = layout.cell(name)
            if row == 0:
                transform = db.Trans(db.Vector(x, 0))
            else:
                transform = db.Trans(db.Trans.M0, db.Vector(x, 2 * ROW))
            if arguments.kind == "moved" and row == 1 and name == "sg13g2_nand2_1":
                transform = db.Trans(db.Trans.M0, db.Vector(x + SITE, 2 * ROW))
            top.insert(db.CellInstArray(cell.cell_index(), transform))
            x += cell.bbox().width()

    # Draw one Metal2 wire over both rows, shifted by a track in the metal case
    metal2 = layout.layer(10, 0)
    offset = 500 if arguments.kind == "metal" else 0
    top.shapes(metal2).insert(db.Box(1000 + offset, 1000, 1200 + offset, 2 * ROW - 1000))

    # Keep only the row's cells
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and layout.is_valid_cell_index(cell.cell_index()):
            layout.delete_cell(cell.cell_index())
    layout.write(arguments.out)
    print(f"mask case: {arguments.kind} layout of {len(used) - 1} library cells in {arguments.out}")


if __name__ == "__main__":
    main()
