#!/usr/bin/env python3
"""Top GDS with its hardened blocks"""

import argparse
import shutil
import sys

import klayout.db as db


def content(layout, cell):
    """A cell's own shapes and instances, and the names of its child cells."""
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), sorted(layout.cell(index).name for index in cell.each_child_cell())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--block", action="append", nargs=2, metavar=("NAME", "GDS"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    merged = False
    for name, path in args.block:
        block = db.Layout()
        block.read(path)
        expected = content(block, block.cell(name))
        cell = top.cell(name)
        if cell is None:
            print(f"gds: {args.top} has no cell {name}")
            return 1
        found = content(top, cell)
        if found == expected:
            print(f"gds: {name} already merged ({found[0]} shapes)")
            continue
        if found[0] or found[1] or found[2]:
            print(f"gds: {name} in the top has {found[0]} shapes, and {path} has {expected[0]}: merged from another layout")
            return 1

        # Fill the empty abstract cell from the block's own GDS
        top.read(path)
        found = content(top, top.cell(name))
        if found != expected:
            print(f"gds: {name} holds {found[0]} shapes after the merge, {expected[0]} expected")
            return 1
        print(f"gds: merged {name} from {path} ({found[0]} shapes)")
        merged = True

    if merged:
        top.write(args.out)
    else:
        shutil.copyfile(args.top, args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
