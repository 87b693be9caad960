#!/usr/bin/env python3
"""Cell models with specify paths, and an SDF file that the Icarus SDF reader takes."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
MODULE = re.compile(r"^module\s+(\w+)\s*\(")
ZERO_INTERCONNECT = re.compile(r"\(0\.0::0\.0\)\)$")
IOPATH = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)((?:\s*\([^()]*\))+)")
MINIMUM_MAXIMUM = re.compile(r"([0-9.]+)::([0-9.]+)")
DELAY_VALUE = re.compile(r"\(([^()]*)\)")

def read_arcs(path, arcs):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = pin = None
    directions = {}
    related = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = name.strip()
                    directions = {}
                elif kind == "pin" and stack[-2:-1] == ["cell"]:
                    pin = name.strip()
                elif kind == "timing":
                    related = None
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                if key == "direction" and stack[-1] == "pin":
                    directions[pin] = value.strip()
                elif key == "related_pin" and stack[-1] == "timing":
                    related = value.split()
            if line.strip().startswith("}") and stack:
                kind = stack.pop()
                if kind == "timing" and related and directions.get(pin) == "output":
                    for source in related:
                        arcs.setdefault(cell, set()).add((source, pin))
                elif kind == "cell":
                    for name in list(arcs.get(cell, ())):
                        if directions.get(name[0]) != "input":
                            arcs[cell].discard(name)


def write_models(models, output, liberty):
    arcs = {}
    for path in liberty:
        read_arcs(path, arcs)

    written = 0
    module = None
    with open(models) as source, open(output, "w") as target:
        target.write("`timescale 1ps / 10fs\n")
        for line in source:
            start = MODULE.match(line)
            if start:
                module = start.group(1)
            if line.startswith("endmodule") and arcs.get(module):
                target.write("  specify\n")
                for input_pin, output_pin in sorted(arcs[module]):
                    target.write(f"    ({input_pin} => {output_pin}) = 0;\n")
                target.write("  endspecify\n")
                written += 1
            target.write(line)
    if written == 0:
        sys.exit("no timing arcs found in the Liberty files")
    print(f"specify paths in {written} cell models")


# The Icarus SDF reader stops at a COND whose condition uses ~ or &, ignores
# conditions anyway, and finds no path in a cell whose every arc is conditional
# (XOR). Each path therefore gets one unconditional delay per transition, the
# largest over its conditions, as the max path in the timing report takes.
# Timing checks are left out, and the header keeps the maximum of each triple.
# The netlist is not placed, so every INTERCONNECT is zero and is left out too.
def write_sdf(sdf, output):
    header = []
    cells = []
    with open(sdf) as source:
        for line in source:
            text = line.strip()
            if text == "(CELL":
                cells.append({"type": None, "instance": None, "paths": {}})
            elif not cells:
                header.append(MINIMUM_MAXIMUM.sub(r"\2", line))
            elif text.startswith("(CELLTYPE"):
                cells[-1]["type"] = text
            elif text.startswith("(INSTANCE"):
                cells[-1]["instance"] = text
            elif text.startswith("(INTERCONNECT") and not ZERO_INTERCONNECT.search(text):
                sys.exit(f"interconnect delay that is not zero: {text}")
            else:
                path = IOPATH.search(text)
                if path:
                    source_pin, sink_pin, values = path.groups()
                    delays = [delay_maximum(value) for value in DELAY_VALUE.findall(values)]
                    if len(delays) == 1:
                        delays = delays * 2
                    paths = cells[-1]["paths"]
                    known = paths.setdefault((source_pin, sink_pin), [None, None])
                    for index in range(2):
                        if delays[index] is not None:
                            known[index] = max(known[index] or 0.0, delays[index])

    kept = 0
    with open(output, "w") as target:
        target.writelines(header)
        for cell in cells:
            if not cell["paths"]:
                continue
            target.write(f" (CELL\n  {cell['type']}\n  {cell['instance']}\n  (DELAY\n   (ABSOLUTE\n")
            for (source_pin, sink_pin), delays in sorted(cell["paths"].items()):
                values = " ".join("()" if delay is None else f"({delay:.1f})" for delay in delays)
                target.write(f"    (IOPATH {source_pin} {sink_pin} {values})\n")
                kept += 1
            target.write("   )\n  )\n )\n")
        target.write(")\n")
    if kept == 0:
        sys.exit(f"no IOPATH in {sdf}")
    print(f"{kept} paths in {sum(1 for cell in cells if cell['paths'])} cells")


def delay_maximum(value):
    numbers = [float(number) for number in value.split(":") if number.strip()]
    return max(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("models")
    models.add_argument("output")
    models.add_argument("liberty", nargs="+")
    sdf = commands.add_parser("sdf")
    sdf.add_argument("sdf")
    sdf.add_argument("output")
    options = parser.parse_args()

    if options.command == "models":
        write_models(options.models, options.output, options.liberty)
    else:
        write_sdf(options.sdf, options.output)


if __name__ == "__main__":
    main()
