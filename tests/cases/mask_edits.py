#!/usr/bin/env python3
# Edited layouts for the mask table
import argparse
import sys

import klayout.db as db

M2 = db.LayerInfo(20, 0)
M3 = db.LayerInfo(30, 0)


# Add one box on M3 and delete one on M2
# The new box has an odd length, so that no wire of the layout matches it.
def edit(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + 72 * 4, centre.y + 1234 * 4)
    top.shapes(layout.layer(M3)).insert(box)
    print(f"added {box} on {M3} of {top.name}")
    shapes = top.shapes(layout.layer(M2))
    for shape in shapes.each():
        if shape.is_box():
            print(f"deleted {shape.box} on {M2} of {top.name}")
            shapes.erase(shape)
            break
    else:
        print(f"no box on {M2} of {top.name} to delete")
        return 1
    layout.write(target)
    print(f"wrote {target}")
    return 0


# Write a layout whose top cell is empty
def empty(target):
    layout = db.Layout()
    layout.create_cell("tuba_tlc")
    layout.write(target)
    print(f"wrote {target}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("edit", "empty"))
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.mode == "edit" and len(args.files) == 2:
        return edit(*args.files)
    if args.mode == "empty" and len(args.files) == 1:
        return empty(*args.files)
    parser.error("edit takes a source and a target, empty a target")


if __name__ == "__main__":
    sys.exit(main())
