#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py  Small GDS files for the GDS antenna check
# ============================================================================
# Writes three layouts of one sg13g2_inv_1 whose input A carries a Metal2
# plate of 30 x 40 um (1,200 um2 on a gate area of 0.24 um2, a ratio of
# about 5,000 against the limit of 200), each with the kit's cells referenced
# from its library at run time:
#   bad.gds     no diode on the net
#   high.gds    an sg13g2_antennanp joined to the plate only through Metal3,
#               which the kit's own deck takes as protection and the check
#               must not
#   good.gds    the same diode joined on Metal2, which the check must pass
#
# usage: antenna_cases.py OUTPUT_DIR
import os
import sys

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_GDS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

DIODE_X = 40.0


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def via1(cell, layout, x, y):
    # A Via1 cut of 0.19 um with its Metal1 and Metal2 pads, centred on (x, y)
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def via2(cell, layout, x, y):
    box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, METAL3, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def write_case(path, join):
    layout = db.Layout()
    layout.read(CELL_GDS)
    top = layout.create_cell("antenna_case")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit(f"antenna_cases: sg13g2_inv_1 or sg13g2_antennanp missing from {CELL_GDS}")
    dbu = layout.dbu
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # Inverter input A: Metal1 pin at (0.31 .. 0.625, 1.52 .. 1.85)
    via1(top, layout, 0.4675, 1.685)
    box(top, layout, METAL2, 0.2, 1.4, 30.2, 41.4)

    if join != "none":
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(int(round(DIODE_X / dbu)), 0)))
        # Diode pin A: Metal1 bar at (0.38 .. 0.63, 1.13 .. 2.68)
        pin_x = DIODE_X + 0.505
        pin_y = 1.9
        via1(top, layout, pin_x, pin_y)
        if join == "metal2":
            box(top, layout, METAL2, 30.0, pin_y - 0.2, pin_x + 0.15, pin_y + 0.2)
        else:
            # Up from the plate and from the diode's pad, across on Metal3
            via2(top, layout, 29.0, 20.0)
            via2(top, layout, pin_x + 1.0, pin_y)
            box(top, layout, METAL2, pin_x - 0.15, pin_y - 0.15, pin_x + 1.15, pin_y + 0.15)
            box(top, layout, METAL3, 28.8, pin_y - 0.2, pin_x + 1.2, pin_y + 0.2)
            box(top, layout, METAL3, 28.8, pin_y - 0.2, 29.2, 20.2)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "bad.gds"), "none")
    write_case(os.path.join(out, "high.gds"), "metal3")
    write_case(os.path.join(out, "good.gds"), "metal2")


if __name__ == "__main__":
    main()
