#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_bad_copy.py : GDS copy with one top-cell shape moved
# ----------------------------------------------------------------------------
import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_bad_copy.py: the klayout Python module is missing, run it with the Python that has it")


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one shape of the top cell moved.")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layer", default="20/0", help="layer/datatype of the shape (default 20/0, M2)")
    parser.add_argument("--shift", type=float, default=0.1, help="move in x, um (default 0.1)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"gds_bad_copy.py: no layer {args.layer} in {args.gds}")

    shapes = [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()
              or shape.is_path()]
    if not shapes:
        sys.exit(f"gds_bad_copy.py: the top cell has no shape on {args.layer}")
    shape = shapes[0]
    before = shape.dbbox()
    shape.transform(db.Trans(round(args.shift / layout.dbu), 0))
    layout.write(args.out)
    print(f"{args.out}: shape on {args.layer} at {before} um moved by {args.shift} um in x")


if __name__ == "__main__":
    main()
