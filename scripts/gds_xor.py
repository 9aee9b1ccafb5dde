#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py : layer by layer XOR of two GDS layouts
# ----------------------------------------------------------------------------
import argparse
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_xor.py: the klayout Python module is missing, run it with the Python that has it")


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


# ============================================================================
# Layouts
# ============================================================================
def load(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    return layout, tops[0]


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(layout, top, index):
    if index is None:
        return set()
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="XOR two GDS layouts layer by layer and fail on any difference.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    first, first_top = load(args.first)
    second, second_top = load(args.second)
    problems = []
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} um against {second.dbu} um")
    if first_top.name != second_top.name:
        problems.append(f"top cells differ: {first_top.name} against {second_top.name}")

    # Both layouts go into one shape store, which keeps the XOR hierarchical
    store = db.DeepShapeStore()
    store.threads = args.threads
    first_layers = layers(first)
    second_layers = layers(second)

    print(f"{'Layer':<10} {'Polygons':>12} {'XOR':>8} {'Labels':>8} {'Label diff':>10}")
    for key in sorted(first_layers.keys() | second_layers.keys()):
        one = db.Region(first_top.begin_shapes_rec(first_layers[key]), store) \
            if key in first_layers else db.Region()
        other = db.Region(second_top.begin_shapes_rec(second_layers[key]), store) \
            if key in second_layers else db.Region()
        xor = one ^ other
        xor_count = xor.count()
        one_texts = texts(first, first_top, first_layers.get(key))
        other_texts = texts(second, second_top, second_layers.get(key))
        text_count = len(one_texts ^ other_texts)
        name = f"{key[0]}/{key[1]}"
        print(f"{name:<10} {one.count():>12} {xor_count:>8} {len(one_texts):>8} {text_count:>10}")
        if xor_count:
            box = xor.bbox()
            problems.append(f"layer {name}: {xor_count} XOR polygons within "
                            f"({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f}) "
                            f"({box.right * first.dbu:.3f}, {box.top * first.dbu:.3f}) um")
        if text_count:
            problems.append(f"layer {name}: {text_count} labels in one layout only")

    for problem in problems:
        print(f"FAIL {problem}")
    summary = (f"{args.first} against {args.second}, top {first_top.name}, "
               f"{len(first_layers.keys() | second_layers.keys())} layers, {time.time() - start:.0f} s")
    if problems:
        print(f"FAIL XOR {summary}: {len(problems)} difference(s)")
        sys.exit(1)
    print(f"PASS XOR {summary}: no difference")


if __name__ == "__main__":
    main()
