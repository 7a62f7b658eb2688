# ============================================================================
# check_outline.py  Outline aspect and utilisation of a database
# ============================================================================
# Run with openroad -python: check_outline.py DATABASE
import argparse
import sys
from pathlib import Path

import odb

ASPECT                = 1.5
ASPECT_TOLERANCE      = 0.02
UTILISATION_PCT       = 53.0
UTILISATION_TOLERANCE = 2.0

# Utilisation counts every standard cell (logic, flops, clock gates, clock
# and repair buffers, ties, antenna diodes) and every macro, each at its
# master's area, over the core. Fill and decap cells (LEF class CORE SPACER)
# and well taps (CORE WELLTAP, none in this kit) are left out.
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"FAIL {args.database}: no such file")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL {args.database}: no block")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    core = block.getCoreArea()
    if die.dx() <= 0 or die.dy() <= 0 or core.dx() <= 0 or core.dy() <= 0:
        print(f"FAIL {args.database}: die or core outline is empty")
        sys.exit(1)

    # ------------------------------------------------------------------------
    # Areas
    # ------------------------------------------------------------------------
    cell_area = macro_area = 0.0
    cells = macros = left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += 1
            macro_area += area
        elif master.getType() in LEFT_OUT:
            left_out += 1
        else:
            cells += 1
            cell_area += area

    die_width, die_height = die.dx() / dbu, die.dy() / dbu
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    core_area = core_width * core_height
    utilisation = 100.0 * (cell_area + macro_area) / core_area

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    failures = []

    def aspect_row(name, width, height):
        aspect = width / height
        good = abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE
        if not good:
            failures.append(f"{name} {aspect:.3f} is off {ASPECT} by more than {100 * ASPECT_TOLERANCE:.0f}%")
        return (name, f"{aspect:.3f}", f"{ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%", "pass" if good else "FAIL")

    utilisation_good = abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE
    if not utilisation_good:
        failures.append(f"utilisation {utilisation:.1f}% is off {UTILISATION_PCT}% "
                        f"by more than {UTILISATION_TOLERANCE} points")

    rows = [
        ("die width um", f"{die_width:.2f}", "", ""),
        ("die height um", f"{die_height:.2f}", "", ""),
        ("die_area_um2", f"{die_width * die_height:.0f}", "", ""),
        ("core width um", f"{core_width:.2f}", "", ""),
        ("core height um", f"{core_height:.2f}", "", ""),
        ("core_area_um2", f"{core_area:.0f}", "", ""),
        aspect_row("die aspect", die_width, die_height),
        aspect_row("core aspect", core_width, core_height),
        (f"cell area um2 ({cells} cells)", f"{cell_area:.0f}", "", ""),
        (f"macro area um2 ({macros} macros)", f"{macro_area:.0f}", "", ""),
        (f"fill and decap ({left_out} cells)", "left out", "", ""),
        ("utilisation %", f"{utilisation:.1f}",
         f"{UTILISATION_PCT:.0f} +- {UTILISATION_TOLERANCE:.0f}", "pass" if utilisation_good else "FAIL"),
    ]
    print(f"{args.database}")
    print(f"{'figure':<32} {'measured':>12} {'target':>14}  result")
    for name, value, target, result in rows:
        print(f"{name:<32} {value:>12} {target:>14}  {result}")

    if cells == 0 or macros == 0:
        failures.append(f"{cells} cells and {macros} macros found")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
