#!/usr/bin/env python3
"""Clock arrival of the port registers against the mean of all core_clk
registers, by region of the clock tree and corner.

Usage: port_window.py PORT_LIST SIGNOFF_TIMING_DIR [MODE]

PORT_LIST is written by scripts/port_registers.tcl; SIGNOFF_TIMING_DIR is
signoff's timing folder (build/flow/signoff/timing), whose MODE/CORNER/sta.tsv
holds each register's clock arrival ("sink" rows). Prints a reStructuredText
table: for each region, the number of port registers and the lowest and
highest offset from the corner's mean, in ps. A report, not a check: signoff's
clocks check judges the window. Exits 1 on a missing file or a register
without an arrival.
"""
import sys
from collections import defaultdict
from pathlib import Path


def arrivals(path):
    result = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "core_clk":
            pin = fields[2]
            if pin.endswith("/CLK"):
                result[pin[:-4]] = float(fields[3]) * 1000.0
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    port_list = Path(sys.argv[1])
    timing = Path(sys.argv[2])
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    corners = ("SS", "TT", "FF")
    tables = {}
    for corner in corners:
        path = timing / mode / corner / "sta.tsv"
        if not path.is_file():
            print(f"port_window: no {path}", file=sys.stderr)
            return 1
        tables[corner] = arrivals(path)
        if not tables[corner]:
            print(f"port_window: no core_clk sink in {path}", file=sys.stderr)
            return 1
    means = {c: sum(t.values()) / len(t) for c, t in tables.items()}
    regions = defaultdict(lambda: defaultdict(list))
    for line in port_list.read_text().splitlines():
        name, _side, region = line.split()
        name = name.replace("\\", "")
        for corner in corners:
            if name not in tables[corner]:
                print(f"port_window: {name} has no arrival at {corner}", file=sys.stderr)
                return 1
            regions[region][corner].append(tables[corner][name] - means[corner])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Region")
    print("     - Port registers")
    for corner in corners:
        print(f"     - {corner} (mean {means[corner]:.1f} ps)")
    def order(item):
        key = item[0]
        for rank, prefix in enumerate(("core_clk_region_", "core_clk_hub_")):
            if key.startswith(prefix):
                return (rank, int(key.rsplit("_", 1)[1]), "")
        return (2, 0, key)
    for region, offsets in sorted(regions.items(), key=order):
        print(f"   * - ``{region}``")
        print(f"     - {len(offsets[corners[0]])}")
        for corner in corners:
            values = offsets[corner]
            print(f"     - {min(values):+.1f} to {max(values):+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
