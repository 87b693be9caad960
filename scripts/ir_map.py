#!/usr/bin/env python3
"""Static drop by region from signoff's ir/NET.voltage.csv."""
import argparse
import csv
import math
import sys


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
    parser.add_argument("--square", type=float, default=50.0, help="region size in um")
    args = parser.parse_args()

    with open(args.voltage_csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"ir_map: {args.voltage_csv} holds no rows")
    header = rows[0]
    x_index = column(header, "x location", "x", "x_um", "x(um)")
    y_index = column(header, "y location", "y", "y_um", "y(um)")
    v_index = column(header, "voltage", "v", "voltage_v", "volts")
    if None in (x_index, y_index, v_index):
        sys.exit(f"ir_map: no x, y and voltage columns in {header}")

    regions = {}
    unread = 0
    for row in rows[1:]:
        try:
            x = float(row[x_index])
            y = float(row[y_index])
            volts = float(row[v_index])
        except (ValueError, IndexError):
            unread += 1
            continue
        drop = volts if args.ground else args.supply - volts
        key = (int(x // args.square), int(y // args.square))
        worst, count = regions.get(key, (-math.inf, 0))
        regions[key] = (max(worst, drop), count + 1)
    if unread:
        sys.exit(f"ir_map: {unread} rows of {args.voltage_csv} could not be read")
    if not regions:
        sys.exit(f"ir_map: no points in {args.voltage_csv}")

    columns = sorted({key[0] for key in regions})
    rows_y = sorted({key[1] for key in regions}, reverse=True)
    print(f"worst drop in each {args.square:.0f} um square, mV ({args.voltage_csv})")
    print("y \\ x " + " ".join(f"{int(c * args.square):>6}" for c in columns))
    for r in rows_y:
        cells = []
        for c in columns:
            if (c, r) in regions:
                cells.append(f"{1000 * regions[(c, r)][0]:6.1f}")
            else:
                cells.append(f"{'':>6}")
        print(f"{int(r * args.square):>5} " + " ".join(cells))
    worst_key = max(regions, key=lambda key: regions[key][0])
    worst = regions[worst_key][0]
    print(f"worst {1000 * worst:.1f} mV ({100 * worst / args.supply:.2f}% of {args.supply} V) "
          f"in the square at x {worst_key[0] * args.square:.0f}, y {worst_key[1] * args.square:.0f} um")


if __name__ == "__main__":
    main()
