"""Layout picture of a database, cells coloured by unit: openroad -python flow/picture.py DB PNG"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_png import write_png  # noqa: E402

PIXELS_PER_UM = 4
UNIT_COLOURS = {
    "u_ingress_pipeline": (230, 159, 0),
    "u_queue_manager": (86, 180, 233),
    "u_block_buffer": (0, 158, 115),
    "u_egress_switch": (240, 228, 66),
    "u_register_file": (204, 121, 167),
    "u_apb_bridge": (213, 94, 0),
    "u_tod_sync": (0, 114, 178),
    "u_slot_timer": (255, 255, 255),
}
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (90, 90, 110)
PIN_EDGE_COLOUR = (255, 60, 60)
PORT_COLOUR = (255, 255, 255)
CORE_COLOUR = (35, 35, 45)
FENCE_COLOUR = (0, 255, 255)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() * PIXELS_PER_UM // dbu + 1
    height = die.yMax() * PIXELS_PER_UM // dbu + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        x0 = max(0, box.xMin() * PIXELS_PER_UM // dbu)
        y0 = max(0, box.yMin() * PIXELS_PER_UM // dbu)
        x1 = min(width - 1, box.xMax() * PIXELS_PER_UM // dbu)
        y1 = min(height - 1, box.yMax() * PIXELS_PER_UM // dbu)
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    # rows show the core
    for row in block.getRows():
        fill(row.getBBox(), CORE_COLOUR)

    # cells by unit, then macros with their pin edge
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        unit = inst.getName().split("/")[0]
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER_COLOUR))
    for inst in macros:
        box = inst.getBBox()
        fill(box, MACRO_COLOUR)
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + dbu, box.yMax())
        if inst.getOrient() in ("MY", "R180"):
            edge = odb.Rect(box.xMax() - dbu, box.yMin(), box.xMax(), box.yMax())
        fill(edge, PIN_EDGE_COLOUR)

    # fences as outlines
    for region in block.getRegions():
        for box in region.getBoundaries():
            for edge in (odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + dbu // 2),
                         odb.Rect(box.xMin(), box.yMax() - dbu // 2, box.xMax(), box.yMax()),
                         odb.Rect(box.xMin(), box.yMin(), box.xMin() + dbu // 2, box.yMax()),
                         odb.Rect(box.xMax() - dbu // 2, box.yMin(), box.xMax(), box.yMax())):
                fill(edge, FENCE_COLOUR)

    # ports
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            fill(odb.Rect(box.xMin() - dbu // 2, box.yMin() - dbu // 2, box.xMax() + dbu // 2, box.yMax() + dbu // 2),
                 PORT_COLOUR)

    write_png(sys.argv[2], width, height, pixels)
    print(f"picture: {sys.argv[2]} ({width} x {height} pixels)")


main()
