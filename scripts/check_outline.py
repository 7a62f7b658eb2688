# ============================================================================
# check_outline.py  Outline and utilisation as placed and routed
# ============================================================================
# Run with openroad -python: check_outline.py --placed 3_3_place.odb --final 6_final.odb
import argparse
import sys
from pathlib import Path

import odb

ASPECT                = 1.5
ASPECT_TOLERANCE      = 0.02
DIE_WIDTH_UM          = 2306.88
DIE_HEIGHT_UM         = 1546.02
UTILISATION_PCT       = 53.0
UTILISATION_TOLERANCE = 2.0

# Utilisation counts every standard cell (logic, flops, clock gates, clock
# and repair buffers, ties, antenna diodes) and every macro, each at its
# master's area, over the core. Fill and decap cells (LEF class CORE SPACER)
# and well taps (CORE WELLTAP, none in this kit) are left out.
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Figures of one database
# ----------------------------------------------------------------------------
def measure(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError(f"{path}: no block")
    dbu = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    core = block.getCoreArea()
    if die.dx() <= 0 or die.dy() <= 0 or core.dx() <= 0 or core.dy() <= 0:
        raise CheckError(f"{path}: die or core outline is empty")

    figures = {"cell_area": 0.0, "macro_area": 0.0, "cells": 0, "macros": 0, "left_out": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_area"] += area
        elif master.getType() in LEFT_OUT:
            figures["left_out"] += 1
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
    if figures["cells"] == 0 or figures["macros"] == 0:
        raise CheckError(f"{path}: {figures['cells']} cells and {figures['macros']} macros found")

    figures.update(die_width=die.dx() / dbu, die_height=die.dy() / dbu,
                   core_width=core.dx() / dbu, core_height=core.dy() / dbu, dbu=dbu)
    figures["core_area"] = figures["core_width"] * figures["core_height"]
    figures["utilisation"] = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed database before the clock tree")
    parser.add_argument("--final", required=True, help="routed database, reported only")
    args = parser.parse_args()

    try:
        placed = measure(args.placed)
        final = measure(args.final)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    # ------------------------------------------------------------------------
    # Judgements
    # ------------------------------------------------------------------------
    # The die is held in both databases, utilisation as placed only.
    failures = []

    def aspect(name, width, height):
        ratio = width / height
        if abs(ratio / ASPECT - 1.0) > ASPECT_TOLERANCE:
            failures.append(f"{name} {ratio:.3f} is off {ASPECT} by more than {100 * ASPECT_TOLERANCE:.0f}%")
            return "FAIL"
        return "pass"

    def frozen(name, key, target):
        result = "pass"
        for stage, figures in (("as placed", placed), ("routed", final)):
            if abs(figures[key] - target) > 1.0 / figures["dbu"]:
                failures.append(f"{name} {figures[key]:.3f} um {stage} differs from the frozen {target:.2f} um")
                result = "FAIL"
        return result

    width_result = frozen("die width", "die_width", DIE_WIDTH_UM)
    height_result = frozen("die height", "die_height", DIE_HEIGHT_UM)
    die_aspect_result = aspect("die aspect", placed["die_width"], placed["die_height"])
    core_aspect_result = aspect("core aspect", placed["core_width"], placed["core_height"])

    utilisation_result = "pass"
    if abs(placed["utilisation"] - UTILISATION_PCT) > UTILISATION_TOLERANCE:
        failures.append(f"utilisation as placed {placed['utilisation']:.1f}% is off {UTILISATION_PCT:.0f}% "
                        f"by more than {UTILISATION_TOLERANCE:.0f} points")
        utilisation_result = "FAIL"

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def both(key, form):
        return (form.format(placed[key]), form.format(final[key]))

    rows = [
        ("die width um", *both("die_width", "{:.2f}"), f"{DIE_WIDTH_UM:.2f}", width_result),
        ("die height um", *both("die_height", "{:.2f}"), f"{DIE_HEIGHT_UM:.2f}", height_result),
        ("die_area_um2", f"{placed['die_width'] * placed['die_height']:.0f}",
         f"{final['die_width'] * final['die_height']:.0f}", "", ""),
        ("core width um", *both("core_width", "{:.2f}"), "", ""),
        ("core height um", *both("core_height", "{:.2f}"), "", ""),
        ("core_area_um2", *both("core_area", "{:.0f}"), "", ""),
        ("die aspect", f"{placed['die_width'] / placed['die_height']:.3f}", "",
         f"{ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%", die_aspect_result),
        ("core aspect", f"{placed['core_width'] / placed['core_height']:.3f}", "",
         f"{ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%", core_aspect_result),
        ("cells", *both("cells", "{}"), "", ""),
        ("cell area um2", *both("cell_area", "{:.0f}"), "", ""),
        ("macros", *both("macros", "{}"), "", ""),
        ("macro area um2", *both("macro_area", "{:.0f}"), "", ""),
        ("fill and decap, left out", *both("left_out", "{}"), "", ""),
        ("utilisation %", *both("utilisation", "{:.1f}"),
         f"{UTILISATION_PCT:.0f} +- {UTILISATION_TOLERANCE:.0f}", f"{utilisation_result} as placed"),
    ]
    print(f"as placed  {args.placed}")
    print(f"routed     {args.final}")
    print(f"{'figure':<26} {'as placed':>12} {'routed':>12} {'target':>14}  result")
    for name, as_placed, routed, target, result in rows:
        print(f"{name:<26} {as_placed:>12} {routed:>12} {target:>14}  {result}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
