"""A copy of a hand-off GDS with its top cell renamed and one macro reference moved.

Run with: openroad -python -no_splash -exit tests/cases/handoff_bad/break_gds.py --gds GOOD --out BAD --cell NAME
"""

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True, help="the first reference of this cell moves east by 0.054 um")
    parser.add_argument("--rename", default="_renamed", help="suffix for the top cell's name")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    target = layout.cell(args.cell)
    moved = None
    for instance in top.each_inst():
        if instance.cell_index == target.cell_index():
            moved = instance
            break
    if moved is None:
        raise SystemExit(f"break_gds: {top.name} holds no reference of {args.cell}")
    moved.transform(kdb.DTrans(0.054, 0.0))
    top.name = top.name + args.rename
    layout.write(args.out)
    print(f"break_gds: {args.cell} reference moved, top cell renamed to {top.name}, written to {args.out}")


if __name__ == "__main__":
    main()
