# ============================================================================
# eco1_cell_homes.py  Which released units each new cell of ECO 1 feeds
# ============================================================================
# openroad -python -exit scripts/eco1_cell_homes.py START PATCHED
# START is the release's final database, PATCHED a database of the ECO
# stage. For each new combinational cell the script follows its outputs
# through other new combinational cells to the released cells that they
# reach, and names their units; it prints the count of cells for each set of
# units with the median place of those cells, then the median place of each
# unit's released flip-flops.
import collections
import sys

import odb

UNITS = (("u_background.u_learn", "learn"), ("u_background.u_sweep", "sweep"), ("u_way[", "way"),
         ("u_control", "control"), ("u_request", "request"), ("u_scheduler", "scheduler"))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def unit(name):
    plain = name.replace("\\", "")
    for prefix, label in UNITS:
        if plain.startswith(prefix):
            return label
    return "other"


start = load(sys.argv[1])
block = load(sys.argv[2])
released = set(inst.getName() for inst in start.getInsts())
new = {inst.getName(): inst for inst in block.getInsts()
       if inst.getName() not in released and not inst.getMaster().getName().startswith("sg13g2_fill")}
reached = {}


def reach(inst):
    name = inst.getName()
    if name in reached:
        return reached[name]
    reached[name] = set()
    units = set()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load_iterm in iterm.getNet().getITerms():
            if not load_iterm.isInputSignal():
                continue
            load_inst = load_iterm.getInst()
            if load_inst.getName() in new and not load_inst.getMaster().isSequential():
                units |= reach(load_inst)
            elif load_inst.getName() in new:
                units.add("new flip-flops")
            else:
                units.add(unit(load_inst.getName()))
    reached[name] = units
    return units


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


groups = collections.defaultdict(list)
for name, inst in new.items():
    units = ("new flip-flops themselves",) if inst.getMaster().isSequential() else tuple(sorted(reach(inst)))
    x, y = inst.getLocation()
    groups[units].append((x / 1000.0, y / 1000.0))
print("new cells  median x um  median y um  units reached")
for units, points in sorted(groups.items(), key=lambda item: -len(item[1])):
    print(f"{len(points):9d}  {median(x for x, _ in points):11.0f}  {median(y for _, y in points):11.0f}  "
          f"{', '.join(units)}")

places = collections.defaultdict(list)
for inst in start.getInsts():
    if inst.getMaster().isSequential():
        x, y = inst.getLocation()
        places[unit(inst.getName())].append((x / 1000.0, y / 1000.0))
print("unit        flip-flops  median x um  median y um")
for label, points in sorted(places.items()):
    print(f"{label:<11s} {len(points):10d}  {median(x for x, _ in points):11.0f}  "
          f"{median(y for _, y in points):11.0f}")
