#!/usr/bin/env python3
"""Metal gaps below each routing layer's least spacing, over the whole die of a GDS.

The flow's ASAP7 KLayout deck drops any M1 to M3 spacing marker that touches an edge shorter than
36 nm (M2.S.1 and M3.S.1), and holds M4 to M7 only along one axis with the projection metric, so a
gap that ends at a line end, a via pad or a corner can pass it. This check holds every gap on M2 to
M7, between shapes and inside one shape, to the least spacing of its layer with the Euclidean
metric and no filter on edge length: 18 nm on M2 and M3 (M2.S.1 and M3.S.1), 24 nm on M4 and M5
(M4.S.1 and M5.S.1) and 32 nm on M6 and M7 (M6.S.1 and M7.S.1), the values that the deck's rule
texts give. Each layer is read flat from the top cell down, so vias and cells count. The larger
values that the deck gives for short edges (M2.S.2 to M2.S.6 and the like) are not measured here.
M1 is not measured: it holds the cells' own layout. Nor is a short: shapes of different nets that
overlap merge into one shape, with no gap between them.

Usage: metal_gaps.py GDS --out DIR [--top CELL] [--layers M2,M3] [--list N]

Writes DIR/gaps.csv (layer, gap in nm, centre x and y in um, the two edges) and prints, for each
layer, its count with ok or MISS, the smallest gap and the first places, then PASS or FAIL. Exits
with 1 on any gap and with 2 when the GDS can't be read or holds no shape on a measured layer.
"""

import argparse
import csv
import os
import sys

import klayout.db as db

# Layer, GDS layer and datatype, least spacing in nm and the deck's rule for that value
LAYERS = {
    "M2": ((20, 0), 18, "M2.S.1"),
    "M3": ((30, 0), 18, "M3.S.1"),
    "M4": ((40, 0), 24, "M4.S.1"),
    "M5": ((50, 0), 24, "M5.S.1"),
    "M6": ((60, 0), 32, "M6.S.1"),
    "M7": ((70, 0), 32, "M7.S.1"),
}


def group(pairs, dbu):
    """Join edge pairs whose boxes touch into one place (a corner gives two pairs), and give each
    place its smallest gap, its centre and the pair that makes it."""
    items = [(pair, pair.bbox().enlarged(2, 2)) for pair in pairs.each()]
    parent = list(range(len(items)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    grid = max(1, int(round(0.1 / dbu)))  # 100 nm
    buckets = {}
    for i, (_, box) in enumerate(items):
        for gx in range(box.left // grid, box.right // grid + 1):
            for gy in range(box.bottom // grid, box.top // grid + 1):
                for j in buckets.setdefault((gx, gy), []):
                    if items[j][1].overlaps(box) or items[j][1].touches(box):
                        parent[root(i)] = root(j)
                buckets[(gx, gy)].append(i)
    places = {}
    for i, (pair, box) in enumerate(items):
        places.setdefault(root(i), []).append(pair)
    found = []
    for members in places.values():
        box = db.Box()
        for pair in members:
            box += pair.bbox()
        nearest = min(members, key=lambda pair: pair.distance())
        centre = box.center()
        found.append((nearest.distance() * dbu * 1000.0, centre.x * dbu, centre.y * dbu,
                      nearest.first, nearest.second))
    return found


def fail(message):
    print(f"metal-gaps: {message}")
    print("FAIL: metal-gaps could not run")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--list", type=int, default=10)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as err:
        fail(f"{args.gds} can't be read: {err}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    print(f"metal-gaps: {args.gds}, top cell {top.name}, database unit {dbu * 1000:g} nm")

    os.makedirs(args.out, exist_ok=True)
    rows = []
    total = 0
    for name in args.layers.split(","):
        if name not in LAYERS:
            fail(f"unknown layer {name}")
        (gds_layer, datatype), spacing_nm, rule = LAYERS[name]
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            fail(f"{name} ({gds_layer}/{datatype}) is not in the GDS")
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            fail(f"{name} ({gds_layer}/{datatype}) holds no shape")
        limit = int(round(spacing_nm / 1000.0 / dbu))
        pairs = region.space_check(limit, metrics=db.Metrics.Euclidian)
        found = group(pairs, dbu)
        found.sort(key=lambda item: (item[1], item[2]))
        total += len(found)
        verdict = "MISS" if found else "ok"
        smallest = f", smallest {min(item[0] for item in found):.1f} nm" if found else ""
        print(f"metal-gaps: {name} {len(found)} places with a gap below {spacing_nm} nm ({rule}) "
              f"in {region.count()} shapes{smallest}, {verdict}")
        for gap_nm, x, y, first, second in found[:args.list]:
            print(f"metal-gaps:   {name} {gap_nm:.1f} nm at ({x:.3f}, {y:.3f}) um")
        for gap_nm, x, y, first, second in found:
            rows.append([name, f"{gap_nm:.1f}", f"{x:.3f}", f"{y:.3f}",
                         first.transformed(db.CplxTrans(dbu)).to_s(),
                         second.transformed(db.CplxTrans(dbu)).to_s()])

    with open(os.path.join(args.out, "gaps.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gap_nm", "x_um", "y_um", "edge_1_um", "edge_2_um"])
        writer.writerows(rows)
    print(f"metal-gaps: places in {os.path.join(args.out, 'gaps.csv')}")
    if total:
        print(f"FAIL: metal-gaps {total} places with a gap below the least spacing")
        sys.exit(1)
    print("PASS: metal-gaps no gap below the least spacing")


if __name__ == "__main__":
    main()
