#!/usr/bin/env python3
"""Small GDS pair for the mask comparison"""

import argparse
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="GDS of the kit's cells")
    parser.add_argument("folder", help="folder for small.gds and small_m8.gds")
    parser.add_argument("--cell", default="DFFHQNx1_ASAP7_75t_R")
    args = parser.parse_args()

    kit = db.Layout()
    kit.read(args.cells)
    source = kit.cell(args.cell)
    if source is None:
        raise SystemExit(f"mask_diff_small: {args.cells} has no cell {args.cell}")

    # Copy the cell under a top of its own.
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("small")
    top.copy_tree(source)
    os.makedirs(args.folder, exist_ok=True)
    layout.write(os.path.join(args.folder, "small.gds"))

    # Add a strap-sized box on M8 (80/0) across the cell.
    box = top.dbbox()
    top.shapes(layout.layer(80, 0)).insert(db.DBox(box.left, box.center().y - 0.2, box.right, box.center().y + 0.2))
    layout.write(os.path.join(args.folder, "small_m8.gds"))
    print(f"mask_diff_small: wrote small.gds and small_m8.gds from {args.cell} into {args.folder}")


if __name__ == "__main__":
    main()
