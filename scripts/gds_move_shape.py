#!/usr/bin/env python3
# GDS with one shape moved

import argparse
import os
import sys

import klayout.db as db


def say(text):
    print(f"gds_move_shape: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one shape of the top cell moved.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 10/0")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--step", type=int, default=5, help="distance east in database units")
    parser.add_argument("--skip", type=int, default=0, help="shapes of the layer to pass over first")
    args = parser.parse_args()

    # read the layout
    if not os.path.isfile(args.input):
        sys.exit(f"gds_move_shape: FAIL {args.input} is missing")
    layout = db.Layout()
    layout.read(args.input)
    tops = [layout.cell(args.top)] if args.top and layout.has_cell(args.top) else layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_move_shape: FAIL no single top cell in {args.input}")
    top = tops[0]
    layer, datatype = (int(number) for number in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"gds_move_shape: FAIL {args.input} has no layer {args.layer}")

    # Move the first shape whose move changes the merged layer around it, because a shape that
    # others cover or that lands on a twin leaves the mask as it was.
    move = db.Trans(args.step, 0)
    candidates = [shape for shape in top.shapes(index).each() if not shape.is_text()][args.skip:]
    for shape in candidates:
        window = shape.bbox().enlarged(4 * abs(args.step), 4 * abs(args.step))
        before = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        origin = shape.bbox().to_dtype(layout.dbu)
        shape.transform(move)
        after = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        if not (before ^ after).is_empty():
            break
        shape.transform(move.inverted())
    else:
        sys.exit(f"gds_move_shape: FAIL no shape of {args.layer} in {top.name} changes the mask when moved")
    say(f"moved the {args.layer} shape at {origin} um of {top.name} by {args.step * layout.dbu * 1000:g} nm east")

    # write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
