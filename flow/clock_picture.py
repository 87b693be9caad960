"""Clock tree picture of a database: openroad -python flow/clock_picture.py DB PNG"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_png import write_png  # noqa: E402

PIXELS_PER_UM = 4
CORE_COLOUR = (35, 35, 45)
MACRO_COLOUR = (70, 70, 90)
CELL_COLOUR = (60, 60, 72)
PORT_REGISTER_COLOUR = (140, 140, 160)

# clock cells by name, first match wins
KINDS = [
    (re.compile(r"^core_clk_root"), (255, 255, 255), 3),
    (re.compile(r"^core_clk_trunk_hub_"), (255, 80, 80), 2),
    (re.compile(r"^core_clk_trunk_"), (0, 200, 255), 2),
    (re.compile(r"^core_clk_hub_"), (255, 80, 80), 3),
    (re.compile(r"^core_clk_region_"), (0, 200, 255), 3),
    (re.compile(r"^core_clk_delay_"), (255, 200, 0), 1),
    (re.compile(r"^wire"), (180, 255, 120), 1),
    (re.compile(r"^clk(drv|leaf)_"), (255, 150, 220), 1),
    (re.compile(r"_early_clock$"), (120, 255, 255), 2),
]
GATE_COLOUR = (255, 120, 40)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() * PIXELS_PER_UM // dbu + 1
    height = die.yMax() * PIXELS_PER_UM // dbu + 1
    pixels = bytearray(width * height * 3)

    def point(x, y):
        return (min(width - 1, max(0, x * PIXELS_PER_UM // dbu)), min(height - 1, max(0, y * PIXELS_PER_UM // dbu)))

    def fill(box, colour):
        x0, y0 = point(box.xMin(), box.yMin())
        x1, y1 = point(box.xMax(), box.yMax())
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    def dot(x, y, colour, radius):
        px, py = point(x, y)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    start = ((py + dy) * width + px + dx) * 3
                    pixels[start:start + 3] = bytes(colour)

    # Manhattan flight line, horizontal first
    def line(x0, y0, x1, y1, colour):
        (a, b), (c, d) = point(x0, y0), point(x1, y1)
        for x in range(min(a, c), max(a, c) + 1):
            start = (b * width + x) * 3
            pixels[start:start + 3] = bytes(colour)
        for y in range(min(b, d), max(b, d) + 1):
            start = (y * width + c) * 3
            pixels[start:start + 3] = bytes(colour)

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    def kind(inst):
        name = inst.getName()
        if inst.getMaster().getName().startswith("ICG"):
            return GATE_COLOUR, 2
        output = inst.findITerm("Y")
        if output is None or output.getNet() is None or output.getNet().getSigType() != "CLOCK":
            return None
        for pattern, colour, radius in KINDS:
            if pattern.search(name):
                return colour, radius
        return None

    for row in block.getRows():
        fill(row.getBBox(), CORE_COLOUR)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO_COLOUR)
        elif inst.isPlaced():
            fill(inst.getBBox(), CELL_COLOUR)

    # Clock nets above the leaves: each driver joined to its loads that are
    # clock cells, in the colour of the driver.
    marks = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver = None
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
            elif iterm.isInputSignal():
                loads.append(iterm.getInst())
        if driver is None or kind(driver) is None:
            continue
        colour, _ = kind(driver)
        x0, y0 = centre(driver)
        for load in loads:
            if kind(load) is None:
                continue
            x1, y1 = centre(load)
            line(x0, y0, x1, y1, colour)
    for inst in block.getInsts():
        found = kind(inst)
        if found is not None:
            marks.append((inst, found))
    for inst, (colour, radius) in marks:
        dot(*centre(inst), colour, radius)

    write_png(sys.argv[2], width, height, pixels)
    print(f"clock_picture: {sys.argv[2]} ({width} x {height} pixels, {len(marks)} clock cells)")


main()
