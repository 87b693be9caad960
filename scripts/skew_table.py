#!/usr/bin/env python3
"""Fill the figures of the skew table in doc/clocking.rst from a routed tree.

Usage: skew_table.py CHECK_TARGETS_LOG SRAM_SLACK_RPT CLOCKING_RST

CHECK_TARGETS_LOG is the log of scripts/check_targets.tcl on the final
database with its extracted parasitics (lines "slow: <pin> at <t> ps, <o> ps
ahead of the registers", and the same for fast). SRAM_SLACK_RPT is the macro
report that flow/final.tcl writes (6_final_sram_slack.rpt). The script
rewrites, in place, the offset and slack columns of every row of the table
under "Skew table"; the group and "Paths served" columns and the prose stay as
written. It stops with an error, and writes nothing, when a row has no figure
in either input or when an input line cannot be read.
"""
import re
import sys

OFFSET = re.compile(r"^(slow|fast): (\S+) at (-?[\d.]+) ps, (-?[\d.]+) ps ahead of the registers$")


def fail(message):
    sys.exit(f"skew_table: {message}")


def read_offsets(path):
    offsets = {}
    with open(path) as log:
        for line in log:
            match = OFFSET.match(line.strip())
            if match:
                corner, pin, _, offset = match.groups()
                inst = pin.rsplit("/", 1)[0]
                offsets.setdefault(inst, {})[corner] = float(offset)
    if not offsets:
        fail(f"no SRAM clock offset in {path}")
    return offsets


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["macro", "read_setup_ss_ps", "read_hold_ff_ps", "write_setup_ss_ps", "write_hold_ff_ps"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(report, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            for value in fields[1:]:
                if value != "none":
                    try:
                        float(value)
                    except ValueError:
                        fail(f"{path}:{number}: '{value}' is not a slack")
            slacks[fields[0]] = fields[1:]
    return slacks


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    log_path, slack_path, doc_path = sys.argv[1:]
    offsets = read_offsets(log_path)
    slacks = read_slacks(slack_path)
    text = open(doc_path).read()
    start = text.find("Skew table\n----------\n")
    if start < 0:
        fail(f"{doc_path} has no Skew table section")
    table = text.find(".. list-table::", start)
    end = text.find("\n\n", text.find("   * - ", table))
    while end >= 0 and text.startswith("   ", end + 2):
        end = text.find("\n\n", end + 2)
    if table < 0 or end < 0:
        fail("cannot find the end of the skew table")
    lines = text[table:end].split("\n")
    rows, row = [], None
    for index, line in enumerate(lines):
        if line.startswith("   * - "):
            row = [index]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(index)
    if len(rows) < 2:
        fail("the skew table has no rows")
    filled = 0
    for row in rows[1:]:
        if len(row) != 8:
            fail(f"row '{lines[row[0]]}' has {len(row)} columns, not 8")
        group = lines[row[0]][len("   * - "):].strip().strip("`")
        if group not in offsets or set(offsets[group]) != {"slow", "fast"}:
            fail(f"no offset at SS and FF for {group} in {log_path}")
        if group not in slacks:
            fail(f"no slack for {group} in {slack_path}")
        values = [f"{offsets[group]['slow']:.1f}", f"{offsets[group]['fast']:.1f}"] + slacks[group]
        for column, value in zip([1, 2, 4, 5, 6, 7], values):
            lines[row[column]] = "     - " + value
        filled += 1
    for group in offsets:
        if not any(lines[row[0]][len("   * - "):].strip().strip("`") == group for row in rows[1:]):
            fail(f"{group} has an offset in the tree and no row in the table")
    with open(doc_path, "w") as out:
        out.write(text[:table] + "\n".join(lines) + text[end:])
    print(f"skew_table: {filled} rows filled in {doc_path}")


if __name__ == "__main__":
    main()
