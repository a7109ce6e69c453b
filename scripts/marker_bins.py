#!/usr/bin/env python3
"""Router markers per bin, by type and by layer, from a detailed route's DRC report.

    python3 scripts/marker_bins.py REPORT [--bin-x 20] [--bin-y 8] [--width 201.744] [--height 71.28]

Each marker is counted in the bin that holds the centre of its box (x across, y up, in um). The
report must hold only 'violation type:', 'srcs:' and 'bbox = ... on Layer L' lines: any other line,
or a marker without its box, stops the script with an error, so that a changed report format is
never read as fewer markers.
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                if kind is not None:
                    sys.exit(f"marker_bins: {path}:{number}: marker '{kind}' has no box")
                kind = line.split(":", 1)[1].strip()
            elif line.lstrip().startswith("srcs:"):
                if kind is None:
                    sys.exit(f"marker_bins: {path}:{number}: sources without a marker")
            else:
                match = BOX.match(line)
                if not match or kind is None:
                    sys.exit(f"marker_bins: {path}:{number}: line not understood: {line.rstrip()}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
    if kind is not None:
        sys.exit(f"marker_bins: {path}: last marker '{kind}' has no box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin-x", type=float, default=20.0)
    parser.add_argument("--bin-y", type=float, default=8.0)
    parser.add_argument("--width", type=float, default=201.744)
    parser.add_argument("--height", type=float, default=71.28)
    args = parser.parse_args()

    markers = read_markers(args.report)
    columns = int(args.width // args.bin_x) + 1
    rows = int(args.height // args.bin_y) + 1
    bins = collections.Counter()
    for _, _, x, y in markers:
        column = min(max(int(x // args.bin_x), 0), columns - 1)
        row = min(max(int(y // args.bin_y), 0), rows - 1)
        bins[(column, row)] += 1

    print(f"{len(markers)} markers in {args.report}")
    print("  y\\x " + "".join(f"{int(column * args.bin_x):>6}" for column in range(columns)))
    for row in reversed(range(rows)):
        print(f"{int(row * args.bin_y):>6}" + "".join(f"{bins[(column, row)]:>6}" for column in range(columns)))
    print("by type and layer:")
    for (kind, layer), count in collections.Counter((kind, layer) for kind, layer, _, _ in markers).most_common(12):
        print(f"{count:>7}  {kind} on {layer}")


if __name__ == "__main__":
    main()
