#!/usr/bin/env python3
"""Router violations by region and by layer from a detailed-route DRC report."""
import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
TYPE = re.compile(r"violation type: (.*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=50.0, help="region size in um")
    args = parser.parse_args()

    regions = collections.Counter()
    layers = collections.Counter()
    kinds = collections.Counter()
    kind = None
    with open(args.report) as handle:
        for line in handle:
            match = TYPE.search(line)
            if match:
                kind = match.group(1).strip()
                continue
            match = BOX.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                layer = match.group(5)
                regions[(int((x1 + x2) / 2 // args.square), int((y1 + y2) / 2 // args.square))] += 1
                layers[layer] += 1
                kinds[kind] += 1
    total = sum(regions.values())
    if not total:
        sys.exit(f"drc_map: no violation boxes read from {args.report}")

    print(f"{total} violations in {args.report}")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("by type: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    columns = sorted({key[0] for key in regions})
    rows = sorted({key[1] for key in regions}, reverse=True)
    print(f"violations in each {args.square:.0f} um square")
    print("y \\ x " + " ".join(f"{int(c * args.square):>6}" for c in columns))
    for row in rows:
        print(f"{int(row * args.square):>5} " + " ".join(f"{regions.get((c, row), 0):>6}" for c in columns))


if __name__ == "__main__":
    main()
