#!/usr/bin/env python3
"""Gaps under the least spacing on the router's lower metals, over a whole layout.

The kit's deck judges M1 to M3 spacing by the length of the facing edges (18 nm where both are over
36 nm, 25 to 31 nm where one or both are shorter), and a marker that touches an edge of the other
length class is dropped. A gap under 18 nm between a short edge, such as a wire's end or a via's
landing, and a long one therefore breaks every one of those rules and is reported by none. This check
measures every gap under the least spacing (18 nm) on each layer given, whatever the edges' lengths,
on the whole layout in one piece, and prints each with its place and its edges' lengths.

Exit 0 when no gap is found, 1 when one is, 2 when the input cannot be read or a layer has no shapes.
"""
import argparse
import os
import sys

import klayout.db as db

# the kit's layer numbers, as its deck reads them
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
SHORT_EDGE_NM = 36


class InputError(Exception):
    pass


def write_items(path, items):
    with open(path, "w") as file:
        for status, key, text in items:
            file.write(f"{status}\t{key}\t{text}\n")


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: cannot read the layout ({str(error).splitlines()[0]})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def measure(layout, top, layer, least_nm, threads):
    number, datatype = LAYERS[layer]
    index = layout.find_layer(number, datatype)
    if index is None:
        raise InputError(f"no {layer} ({number}/{datatype}) layer in the layout")
    store = db.DeepShapeStore()
    store.threads = threads
    region = db.Region(top.begin_shapes_rec(index), store)
    if region.is_empty():
        raise InputError(f"no {layer} shape under {top.name}")
    dbu = layout.dbu
    least = int(round(least_nm / 1000.0 / dbu))
    pairs = region.space_check(least, True, db.Metrics.Euclidian)
    pairs.flatten()
    gaps = []
    for pair in pairs.each():
        box = pair.bbox()
        lengths = sorted((pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000))
        gaps.append({
            "layer": layer,
            "gap_nm": pair.distance() * dbu * 1000,
            "x_um": box.center().x * dbu,
            "y_um": box.center().y * dbu,
            "edges_nm": lengths,
            "short_edge": lengths[0] <= SHORT_EDGE_NM,
        })
    gaps.sort(key=lambda gap: (gap["gap_nm"], gap["x_um"], gap["y_um"]))
    return gaps, region.count()


def main():
    parser = argparse.ArgumentParser(description="gaps under the least spacing on the lower metals of a whole layout")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--top", help="the layout's top cell; its only top cell unless given")
    parser.add_argument("--layer", action="append", choices=sorted(LAYERS), required=True)
    parser.add_argument("--least", type=float, default=18.0, help="the least spacing in nm")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=40, help="gaps printed for each layer")
    parser.add_argument("--key", default="metal_spacing", help="the items' key, LAYER is appended")
    parser.add_argument("--items", help="file for the keyed items")
    args = parser.parse_args()

    if args.items and os.path.exists(args.items):
        os.remove(args.items)
    items = []
    failed = False
    try:
        layout, top = read_layout(args.gds, args.top)
        for layer in args.layer:
            gaps, shapes = measure(layout, top, layer, args.least, args.threads)
            short = sum(gap["short_edge"] for gap in gaps)
            print(f"{layer}: {shapes} merged shapes, {len(gaps)} gaps under {args.least:g} nm, "
                  f"{short} of them at an edge of {SHORT_EDGE_NM} nm or less")
            for gap in gaps[:args.list]:
                print(f"  {gap['gap_nm']:6.1f} nm at ({gap['x_um']:.3f}, {gap['y_um']:.3f}) um, "
                      f"edges {gap['edges_nm'][0]:.1f} and {gap['edges_nm'][1]:.1f} nm")
            if len(gaps) > args.list:
                print(f"  ... {len(gaps) - args.list} more")
            key = f"{args.key}/{layer}"
            if gaps:
                failed = True
                first = gaps[0]
                items.append(("FAIL", key, f"{len(gaps)} gaps under {args.least:g} nm, {short} at a short edge; "
                              f"least {first['gap_nm']:.1f} nm at ({first['x_um']:.3f}, {first['y_um']:.3f}) um"))
            else:
                items.append(("PASS", key, f"no gap under {args.least:g} nm in {shapes} merged shapes"))
    except InputError as error:
        print(f"metal_spacing: error: {error}", file=sys.stderr)
        if args.items:
            write_items(args.items, items + [("FAIL", f"{args.key}/run", str(error))])
        return 2
    for status, key, text in items:
        print(f"{status}  {key}  {text}")
    if args.items:
        write_items(args.items, items)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
