#!/usr/bin/env python3
"""The negative case of make metal-gaps: a small GDS with known gaps, and the comparison.

  metal_gaps_negative.py write OUT.gds     writes the GDS
  metal_gaps_negative.py verify GAPS.csv   compares the check's places with the expected ones

The GDS holds these shapes (um):

- M3, the side of a long wire and a line end 18 nm wide 15 nm from it: a gap at a short edge, which
  the flow's deck drops from M3.S.1. Must be found near (0.9255, 0.0).
- M2, two long parallel wires 18 nm apart: at the least spacing. Must not be found.
- M2, two wires corner to corner, 12 nm by 9 nm apart (15 nm): must be found near (2.006, 0.2045).
- M2, one shape with a notch 10 nm wide: must be found near (3.1, 0.12).
- M5, two line ends on one track 20 nm apart, below M5's 24 nm: must be found near (4.0, 0.07).
- On each of M2 to M7, two long parallel wires one database unit (0.25 nm) closer than the layer's
  least spacing, which must be found near (x, 2.0 + 0.5 * k) for the k-th layer, and two at exactly
  that spacing further along, which must not be found.

verify exits with 0 when each expected place has a gap within 20 nm and no other gap is listed.
"""

import csv
import math
import sys

import klayout.db as db

# Layer, GDS layer, least spacing and width in um
LAYERS = [("M2", 20, 0.018, 0.018), ("M3", 30, 0.018, 0.018), ("M4", 40, 0.024, 0.024),
          ("M5", 50, 0.024, 0.024), ("M6", 60, 0.032, 0.032), ("M7", 70, 0.032, 0.032)]
EXPECTED = [("M3", 0.9255, 0.0), ("M2", 2.006, 0.2045), ("M2", 3.1, 0.12), ("M5", 4.0, 0.07)]
for k, (name, _, spacing, width) in enumerate(LAYERS):
    EXPECTED.append((name, 0.5, 2.0 + 0.5 * k + width + (spacing - 0.00025) / 2))
TOLERANCE_UM = 0.02


def write(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps_negative")
    layers = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}

    def box(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

    box("M3", 0.900, -0.5, 0.918, 0.5)
    box("M3", 0.933, -0.009, 1.3, 0.009)
    box("M2", 0.0, 0.0, 1.0, 0.018)
    box("M2", 0.0, 0.036, 1.0, 0.054)
    box("M2", 1.5, 0.182, 2.0, 0.200)
    box("M2", 2.012, 0.209, 2.5, 0.227)
    top.shapes(layers["M2"]).insert(db.DPolygon([
        db.DPoint(3.0, 0.0), db.DPoint(3.2, 0.0), db.DPoint(3.2, 0.19), db.DPoint(3.105, 0.19),
        db.DPoint(3.105, 0.05), db.DPoint(3.095, 0.05), db.DPoint(3.095, 0.19), db.DPoint(3.0, 0.19)]))
    box("M5", 3.988, -0.5, 4.012, 0.06)
    box("M5", 3.988, 0.08, 4.012, 0.6)
    for k, (name, _, spacing, width) in enumerate(LAYERS):
        y = 2.0 + 0.5 * k
        box(name, 0.0, y, 1.0, y + width)
        box(name, 0.0, y + width + spacing - 0.00025, 1.0, y + 2 * width + spacing - 0.00025)
        box(name, 2.0, y, 3.0, y + width)
        box(name, 2.0, y + width + spacing, 3.0, y + 2 * width + spacing)
    layout.write(path)
    print(f"metal-gaps negative: wrote {path} with {len(EXPECTED)} gaps and a pair at the least spacing on each layer")


def verify(path):
    with open(path, newline="") as handle:
        found = [(row["layer"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(handle)]
    missed = []
    for layer, x, y in EXPECTED:
        near = [item for item in found
                if item[0] == layer and math.hypot(item[1] - x, item[2] - y) <= TOLERANCE_UM]
        if not near:
            missed.append((layer, x, y))
        for item in near:
            found.remove(item)
    for layer, x, y in missed:
        print(f"metal-gaps negative: the gap on {layer} near ({x}, {y}) was not found")
    for layer, x, y in found:
        print(f"metal-gaps negative: a gap on {layer} at ({x}, {y}) was not expected")
    if missed or found:
        sys.exit(1)
    print(f"metal-gaps negative: all {len(EXPECTED)} gaps found, none else")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "verify"):
        sys.exit(__doc__)
    {"write": write, "verify": verify}[sys.argv[1]](sys.argv[2])
