# ============================================================================
# eco1_place.py  Fanout trees and timing-driven placement of ECO 1's new cells
# ============================================================================
# Run by openroad -python on the patched netlist of flow/eco1_patch.tcl.
#
# 1. Each net over the fanout limit of 8 (antenna diodes aside) gets a buffer
#    tree. A released net keeps its released loads where it can; the loads
#    that the patch added go behind buffers placed at their centres. The new
#    flip-flops of one clock source share its new leaves, at most 8 a leaf,
#    on a trunk buffer where the source would pass the limit.
# 2. The new flip-flops are anchored at the released flip-flops of their
#    clock source.
# 3. The other new cells are placed by timing, each near the released
#    registers that it serves. OpenSTA times the patched netlist at the slow
#    corner on the release's extracted wires, with the changed nets as bare
#    pins, which gives each new cell its delay and each released pin at the
#    patch's edge its arrival or required time. A wire model (WIRE_DELAY ns
#    per mm of Manhattan distance, as for a buffered wire) then times every
#    path through the patch at the cells' current places, and each cell moves
#    to the mean of its neighbours with the edges weighted by how far they
#    miss. Run 13 placed by wire length alone, which put 366 cells that feed
#    only the learn unit about 930 um from it, and setup missed by 26 ns.
# 4. A legaliser puts each new cell, the most critical first, on free sites
#    near its place where every used pin has an open Metal2 track over the
#    whole row (as many open tracks as pins) and its routing cell has room
#    for the pins.
#
# Environment: ECO1_START (release database), ECO1_START_SPEF (its slow
# SPEF), ECO1_NETLIST (patched netlist, written by flow/eco1_patch.tcl),
# ECO1_PLACED (output), ECO1_REPORT, SDC_FUNC, FLOW_DIR.
import math
import os
import sys

import numpy as np
import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.environ["FLOW_DIR"])
from eco1_common import (FANOUT_LIMIT, Legaliser, centre, changed_nets, filter_spef, is_diode,  # noqa: E402
                         is_filler, is_supply, load, net_loads, pin_key, pin_times, release_pins)

BUFFER = "sg13g2_buf_2"
PASSES = 30
# Timing-driven placement: delay of a buffered wire, and edge weights that
# grow with the square of the miss, from 1 at SLACK_MARGIN to 1 + WEIGHT at
# SLACK_MARGIN - SLACK_SCALE and beyond
WIRE_DELAY = 0.6
SLACK_MARGIN = 1.0
SLACK_SCALE = 2.0
WEIGHT = 30.0
TIMING_PASSES = 60
REFINE_PASSES = 3

report_lines = []


def say(text):
    report_lines.append(text)
    print(text, flush=True)


openroad_tech = Tech()
design = Design(openroad_tech)
design.evalTclString(f"read_db {os.environ['ECO1_NETLIST']}")

start = load(os.environ["ECO1_START"])
start_block = start.getChip().getBlock()
old_insts = set(inst.getName() for inst in start_block.getInsts() if not is_filler(inst))
old_pins = {}
old_loads = {}
for net in start_block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old_pins[net.getName()] = frozenset(pin_key(it) for it in net.getITerms())
    old_loads[net.getName()] = set(pin_key(it) for it in net_loads(net))

block = design.getBlock()
db = block.getDataBase()
tech = db.getTech()

# ----------------------------------------------------------------------------
# Fillers go; the routing stage places them again
# ----------------------------------------------------------------------------
fillers = [inst for inst in block.getInsts() if is_filler(inst)]
for inst in fillers:
    odb.dbInst_destroy(inst)
say(f"{'fillers removed':<28s} {len(fillers):8d}")

new_insts = [inst for inst in block.getInsts() if inst.getName() not in old_insts]
is_new = set(inst.getName() for inst in new_insts)

# ----------------------------------------------------------------------------
# Targets: weighted mean of the neighbours, released cells fixed
# ----------------------------------------------------------------------------
position = {}
for inst in block.getInsts():
    if inst.getName() not in is_new and inst.getPlacementStatus() not in ("NONE", "UNPLACED"):
        position[inst.getName()] = centre(inst)


def signal_nets(inst):
    for it in inst.getITerms():
        net = it.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            yield net


anchor = {}


def mean_places(insts, passes):
    for _ in range(passes):
        moved = {}
        for inst in insts:
            if inst.getName() in anchor:
                continue
            wx = wy = ws = 0.0
            for net in signal_nets(inst):
                pins = net.getITerms()
                if len(pins) < 2:
                    continue
                weight = 1.0 / (len(pins) - 1)
                for other in pins:
                    name = other.getInst().getName()
                    if name != inst.getName() and name in position:
                        x, y = position[name]
                        wx += weight * x
                        wy += weight * y
                        ws += weight
            if ws > 0:
                moved[inst.getName()] = (wx / ws, wy / ws)
        position.update(moved)
    for inst in insts:
        if inst.getName() not in position:
            raise SystemExit(f"new cell {inst.getName()} has no placed neighbour")


mean_places(new_insts, PASSES)


# ----------------------------------------------------------------------------
# Anchors of the new flip-flops
# ----------------------------------------------------------------------------
# A new flip-flop stays with the released flip-flops of the clock source that
# its leaf shares: the slot fields beside the slots' id registers, the
# snapshots beside the lookup stages. Left to the means, run 13's second
# trial spread one leaf's flip-flops over 400 um.
def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and "gcp" not in master.getName()


anchor = {}
for leaf in list(new_insts):
    if not leaf.getName().endswith("_leaf"):
        continue
    source = leaf.findITerm("A").getNet()
    sinks = []
    for it in source.getITerms():
        sibling = it.getInst()
        if it.isInputSignal() and sibling.getName() not in is_new:
            out = sibling.findITerm("X")
            if out is not None and out.getNet() is not None:
                sinks += [position[load.getInst().getName()] for load in net_loads(out.getNet())
                          if load.getInst().getName() in position]
    if not sinks:
        raise SystemExit(f"leaf {leaf.getName()} has no released sibling with sinks")
    centre_x = sum(x for x, _ in sinks) / len(sinks)
    centre_y = sum(y for _, y in sinks) / len(sinks)
    for load in net_loads(leaf.findITerm("X").getNet()):
        if is_flop(load.getInst()):
            anchor[load.getInst().getName()] = (centre_x, centre_y)
    position[leaf.getName()] = (centre_x, centre_y)
position.update(anchor)
say(f"{'anchored flip-flops':<28s} {len(anchor):8d}")

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------
buffer_master = db.findMaster(BUFFER)
tree_count = 0
tree_buffers = 0
moved_old_loads = 0
clock_leaves = 0


def load_place(it):
    return position[it.getInst().getName()]


def split(loads, groups):
    """Recursive bisection of loads into `groups` parts of nearly equal size."""
    loads = list(loads)
    if groups <= 1 or len(loads) <= 1:
        return [loads]
    xs = [load_place(it)[0] for it in loads]
    ys = [load_place(it)[1] for it in loads]
    axis = 0 if (max(xs) - min(xs)) >= (max(ys) - min(ys)) else 1
    loads.sort(key=lambda it: load_place(it)[axis])
    first = groups // 2
    cut = round(len(loads) * first / groups)
    return split(loads[:cut], first) + split(loads[cut:], groups - first)


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"net {name} exists already")
    return net


def hang(net, loads, slots, sig_type):
    """Connect loads to net, through buffers where more than `slots` remain."""
    global tree_buffers
    if len(loads) <= slots:
        for it in loads:
            it.disconnect()
            it.connect(net)
        return
    if slots < 1:
        raise SystemExit(f"net {net.getName()}: no load left for a buffer")
    # A part over the limit gets a subtree of its own
    parts = split(loads, min(slots, math.ceil(len(loads) / FANOUT_LIMIT)))
    for part in parts:
        tree_buffers += 1
        name = f"eco1_fanout_{tree_buffers}"
        buffer = odb.dbInst_create(block, buffer_master, name)
        out = new_net(f"{name}_net")
        out.setSigType(sig_type)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(out)
        xs = [load_place(it)[0] for it in part]
        ys = [load_place(it)[1] for it in part]
        position[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
        new_insts.append(buffer)
        is_new.add(name)
        hang(out, part, FANOUT_LIMIT, sig_type)


def driver_inst(net):
    for it in net.getITerms():
        if it.isOutputSignal():
            return it
    return None


over = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    loads = net_loads(net)
    ports = sum(1 for bt in net.getBTerms() if bt.getIoType() == "OUTPUT")
    if len(loads) + ports > FANOUT_LIMIT:
        over.append(net)

clock_over = []
for net in over:
    tree_count += 1
    loads = net_loads(net)
    ports = sum(1 for bt in net.getBTerms() if bt.getIoType() == "OUTPUT")
    driver = driver_inst(net)
    if net.getSigType() == "CLOCK":
        clock_over.append(net)
        continue
    released = old_loads.get(net.getName(), set())
    keep = [it for it in loads if pin_key(it) in released]
    behind = [it for it in loads if pin_key(it) not in released]
    # Released loads stay on the net; where they fill it, those nearest the
    # new loads' centre go behind the first buffer
    if len(keep) + ports > FANOUT_LIMIT - 1:
        cx = sum(load_place(it)[0] for it in behind) / max(1, len(behind))
        cy = sum(load_place(it)[1] for it in behind) / max(1, len(behind))
        keep.sort(key=lambda it: abs(load_place(it)[0] - cx) + abs(load_place(it)[1] - cy))
        while len(keep) + ports > FANOUT_LIMIT - 1:
            behind.append(keep.pop(0))
            moved_old_loads += 1
    hang(net, behind, FANOUT_LIMIT - len(keep) - ports, net.getSigType())

# Clock nets: the new leaves of one source share its flip-flops out, at most
# 8 to a leaf, and where the source would pass the limit they hang on a new
# trunk buffer of the source's driver cell. The trunk takes its clock from
# the net that drives the source's driver, one level up the tree, so that
# trunk and leaf together stand for the source's driver and leaf. On the
# source itself they added two buffer stages below the released leaves.
sources = {}
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = driver_inst(net)
    if driver is None or driver.getInst().getName() not in is_new:
        continue
    leaf = driver.getInst()
    if not leaf.getName().endswith("_leaf"):
        continue
    source = leaf.findITerm("A").getNet()
    sources.setdefault(source.getName(), (source, []))[1].append(leaf)
for name in sorted(sources):
    source, leaves = sources[name]
    flops = [it for leaf in leaves for it in net_loads(leaf.findITerm("X").getNet())]
    if all(len(net_loads(leaf.findITerm("X").getNet())) <= FANOUT_LIMIT for leaf in leaves) \
            and len(net_loads(source)) <= FANOUT_LIMIT:
        continue
    parts = split(flops, math.ceil(len(flops) / FANOUT_LIMIT))
    while len(leaves) < len(parts):
        clock_leaves += 1
        leaf = odb.dbInst_create(block, leaves[0].getMaster(), f"eco1_clock_{clock_leaves}_leaf")
        out = new_net(f"eco1_clock_{clock_leaves}")
        out.setSigType("CLOCK")
        leaf.findITerm("A").connect(source)
        leaf.findITerm("X").connect(out)
        new_insts.append(leaf)
        is_new.add(leaf.getName())
        leaves.append(leaf)
    for leaf, part in zip(leaves, parts):
        out = leaf.findITerm("X").getNet()
        for it in part:
            it.disconnect()
            it.connect(out)
        xs = [load_place(it)[0] for it in part]
        ys = [load_place(it)[1] for it in part]
        position[leaf.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
    if len(net_loads(source)) > FANOUT_LIMIT:
        source_driver = driver_inst(source).getInst()
        trunk = odb.dbInst_create(block, source_driver.getMaster(), f"eco1_clock_trunk_{clock_leaves}")
        out = new_net(f"eco1_clock_trunk_{clock_leaves}_net")
        out.setSigType("CLOCK")
        for leaf in leaves:
            leaf.findITerm("A").disconnect()
            leaf.findITerm("A").connect(out)
        parent = source_driver.findITerm("A").getNet()
        if parent is None or parent.getSigType() != "CLOCK" or len(net_loads(parent)) + 1 > FANOUT_LIMIT:
            raise SystemExit(f"no room for a trunk above {name}")
        trunk.findITerm("A").connect(parent)
        trunk.findITerm("X").connect(out)
        xs = [position[leaf.getName()][0] for leaf in leaves]
        ys = [position[leaf.getName()][1] for leaf in leaves]
        position[trunk.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
        new_insts.append(trunk)
        is_new.add(trunk.getName())
        say(f"  {'trunk on ' + parent.getName():<26s} {len(leaves):8d} leaves")
    if len(net_loads(source)) > FANOUT_LIMIT:
        raise SystemExit(f"clock source {name} over the limit")

say(f"{'nets over the fanout limit':<28s} {tree_count:8d}")
say(f"{'tree buffers':<28s} {tree_buffers:8d}")
say(f"{'clock leaves added':<28s} {clock_leaves:8d}")
say(f"{'released loads moved':<28s} {moved_old_loads:8d}")
left = [net.getName() for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND")
        and len(net_loads(net)) + sum(1 for bt in net.getBTerms() if bt.getIoType() == "OUTPUT") > FANOUT_LIMIT]
if left:
    raise SystemExit(f"nets still over the fanout limit: {left[:10]}")

# Places again, with the tree buffers in place
mean_places(new_insts, PASSES)
clocking = set(inst.getName() for inst in new_insts
               if inst.getName().endswith("_leaf") or inst.getName().startswith("eco1_clock_trunk"))
for name in sorted(clocking):
    inst = block.findInst(name)
    sinks = [position[load.getInst().getName()] for load in net_loads(inst.findITerm("X").getNet())]
    position[name] = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))

# ----------------------------------------------------------------------------
# Nets that change
# ----------------------------------------------------------------------------
changed = changed_nets(block, old_pins)
say(f"{'nets that change':<28s} {len(changed):8d}")

# ----------------------------------------------------------------------------
# Timing of the patched netlist with the changed nets as bare pins
# ----------------------------------------------------------------------------
# The release's SPEF times every net that kept its pins; a net without
# parasitics counts only its pins' load
dbu = block.getDataBase().getTech().getDbUnitsPerMicron()
spef = os.environ["ECO1_PLACED"] + ".held.spef"
kept, dropped = filter_spef(os.environ["ECO1_START_SPEF"], spef, changed)
say(f"{'nets timed on release wires':<28s} {kept:8d}")
design.evalTclString(f"""
source $::env(FLOW_DIR)/setup.tcl
read_corner_libraries slow
read_constraints $::env(SDC_FUNC) 1
unset_case_analysis [get_ports {{scan_en test_mode}}]
read_spef {spef}
""")
os.remove(spef)
timing = Timing(design)

movable = [inst for inst in new_insts if inst.getName() not in anchor and inst.getName() not in clocking]
is_movable = set(inst.getName() for inst in movable)

# Edges of the changed nets that touch a movable cell: (driver, load, net),
# where a driver or load is ('inst', name) or ('port', name)
port_place = {}
for bterm in block.getBTerms():
    box = bterm.getBBox()
    port_place[bterm.getName()] = ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def place_of(node):
    kind, name = node
    return port_place[name] if kind == "port" else position[name]


arrival0 = {}
required0 = {}
edges = []
for net in block.getNets():
    if is_supply(net) or net.getSigType() == "CLOCK" or net.getName() not in changed:
        continue
    driver = None
    for it in net.getITerms():
        if it.isOutputSignal():
            driver = ("inst", it.getInst().getName())
            arrival0[driver] = pin_times(timing, it)[0]
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = ("port", bterm.getName())
    if driver is None:
        continue
    for it in net_loads(net):
        load_node = ("inst", it.getInst().getName())
        if driver[1] not in is_movable and load_node[1] not in is_movable:
            continue
        arrival, required = pin_times(timing, it)
        if driver[0] == "port":
            arrival0[driver] = arrival
        if load_node[1] in is_movable:
            arrival0[("in", it.getInst().getName(), it.getMTerm().getName())] = arrival
        else:
            required0[("in", it.getInst().getName(), it.getMTerm().getName())] = required
        edges.append((driver, load_node, ("in", it.getInst().getName(), it.getMTerm().getName())))
say(f"{'timed edges':<28s} {len(edges):8d}")

# Each movable cell's delay: its output's arrival less its latest input's
cell_delay = {}
for inst in movable:
    out = [it for it in inst.getITerms() if it.isOutputSignal()]
    ins = [arrival0.get(("in", inst.getName(), it.getMTerm().getName())) for it in inst.getITerms()
           if it.isInputSignal()]
    ins = [a for a in ins if a is not None]
    out_arrival = arrival0.get(("inst", inst.getName()))
    if out_arrival is not None and ins:
        cell_delay[inst.getName()] = max(0.03, out_arrival - max(ins))
    else:
        cell_delay[inst.getName()] = 0.1
untimed_inputs = sum(1 for key, value in arrival0.items() if value is None)
say(f"{'untimed pins at the patch':<28s} {untimed_inputs:8d}")

# Topological order of the movable cells
fanin = {name: [] for name in is_movable}
fanout = {name: [] for name in is_movable}
for edge in edges:
    driver, load_node, _ = edge
    if load_node[1] in is_movable:
        fanin[load_node[1]].append(edge)
    if driver[0] == "inst" and driver[1] in is_movable:
        fanout[driver[1]].append(edge)
pending = {name: sum(1 for d, _, _ in fanin[name] if d[0] == "inst" and d[1] in is_movable) for name in is_movable}
order = [name for name in sorted(is_movable) if pending[name] == 0]
for name in order:
    for _, load_node, _ in fanout[name]:
        if load_node[1] in is_movable:
            pending[load_node[1]] -= 1
            if pending[load_node[1]] == 0:
                order.append(load_node[1])
if len(order) != len(is_movable):
    raise SystemExit("the patch's new cells form a loop")


def distance(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu


def model_timing():
    """Arrival, required and edge slack (ns) with wires at the current places."""
    arrival = {}
    for name in order:
        here = position[name]
        worst = None
        for driver, _, _ in fanin[name]:
            source = arrival.get(driver[1]) if driver[0] == "inst" and driver[1] in is_movable \
                else arrival0.get(driver)
            if source is None:
                continue
            value = source + WIRE_DELAY * distance(place_of(driver), here) / 1000.0
            worst = value if worst is None else max(worst, value)
        arrival[name] = None if worst is None else worst + cell_delay[name]
    required = {}
    for name in reversed(order):
        here = position[name]
        worst = None
        for _, load_node, pin in fanout[name]:
            target = required.get(load_node[1]) if load_node[1] in is_movable else required0.get(pin)
            if target is None:
                continue
            if load_node[1] in is_movable:
                target -= cell_delay[load_node[1]]
            value = target - WIRE_DELAY * distance(here, place_of(load_node)) / 1000.0
            worst = value if worst is None else min(worst, value)
        required[name] = worst
    slack = {}
    for edge in edges:
        driver, load_node, pin = edge
        source = arrival.get(driver[1]) if driver[0] == "inst" and driver[1] in is_movable else arrival0.get(driver)
        if load_node[1] in is_movable:
            target = required.get(load_node[1])
            if target is not None:
                target -= cell_delay[load_node[1]]
        else:
            target = required0.get(pin)
        if source is None or target is None:
            continue
        slack[edge] = target - source - WIRE_DELAY * distance(place_of(driver), place_of(load_node)) / 1000.0
    return slack


def summary(slack, label):
    ends = [value for (driver, load_node, pin), value in slack.items() if load_node[1] not in is_movable]
    worst = min(ends) if ends else float("nan")
    negative = [value for value in ends if value < 0]
    say(f"{'model WNS ' + label + ' ns':<28s} {worst:8.3f}")
    say(f"{'model TNS ' + label + ' ns':<28s} {sum(negative):8.1f}")
    say(f"{'model failing ends ' + label:<28s} {len(negative):8d}")


summary(model_timing(), "at means")
for _ in range(TIMING_PASSES):
    slack = model_timing()
    weight = {edge: 1.0 + WEIGHT * min(1.0, max(0.0, (SLACK_MARGIN - value) / SLACK_SCALE)) ** 2
              for edge, value in slack.items()}
    moved = {}
    for name in is_movable:
        wx = wy = ws = 0.0
        for edge in fanin[name]:
            w = weight.get(edge, 1.0)
            x, y = place_of(edge[0])
            wx += w * x
            wy += w * y
            ws += w
        for edge in fanout[name]:
            w = weight.get(edge, 1.0)
            x, y = place_of(edge[1])
            wx += w * x
            wy += w * y
            ws += w
        if ws > 0:
            moved[name] = (wx / ws, wy / ws)
    position.update(moved)
slack = model_timing()
summary(slack, "timing places")

# ----------------------------------------------------------------------------
# Legalisation, the most critical cells first
# ----------------------------------------------------------------------------
targets = {inst.getName(): position[inst.getName()] for inst in new_insts}
legaliser = Legaliser(block, changed, is_new, say)
cell_slack = {}
for (driver, load_node, _), value in slack.items():
    for node in (driver, load_node):
        if node[1] in is_movable:
            cell_slack[node[1]] = min(cell_slack.get(node[1], value), value)
flops = sorted((inst for inst in new_insts if inst.getName() in anchor), key=lambda inst: inst.getName())
# leaves before trunks, since a trunk goes to its leaves' centre
leaves = sorted((inst for inst in new_insts if inst.getName() in clocking),
                key=lambda inst: (inst.getName().startswith("eco1_clock_trunk"), inst.getName()))
rest = sorted(movable, key=lambda inst: (cell_slack.get(inst.getName(), 1e9),
                                         -len(Legaliser.used_pins(inst)), inst.getName()))
# Flip-flops and clock cells first. Then, so that a chain of cells stays a
# chain when its places are taken, the next cell is always the one most tied
# to cells already placed (by the timing weights), and it goes to the mean of
# its placed neighbours and the places of the others. On the first trial of
# run 14 each cell went to the free site nearest its own place, 145 um off on
# average, and the paths zigzagged (a 14-cell path into write_drop_wanted
# spread over 530 um).
slack = model_timing()
weight = {edge: 1.0 + WEIGHT * min(1.0, max(0.0, (SLACK_MARGIN - value) / SLACK_SCALE)) ** 2
          for edge, value in slack.items()}
placed = set()
moves = []
for inst in flops + leaves:
    if inst.getName() in clocking:
        sinks = [centre(load.getInst()) for load in net_loads(inst.findITerm("X").getNet())]
        position[inst.getName()] = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
    moves.append(legaliser.place(inst, position[inst.getName()]))
    position[inst.getName()] = centre(inst)
    placed.add(inst.getName())


def neighbours(name):
    for edge in fanin[name]:
        yield edge[0], weight.get(edge, 1.0)
    for edge in fanout[name]:
        yield edge[1], weight.get(edge, 1.0)


def is_settled(node):
    return node[0] == "port" or node[1] not in is_movable or node[1] in placed


def settled_target(name, settled_only):
    wx = wy = ws = 0.0
    for node, w in neighbours(name):
        if settled_only and not is_settled(node):
            continue
        x, y = place_of(node)
        wx += w * x
        wy += w * y
        ws += w
    return (wx / ws, wy / ws) if ws > 0 else position[name]


tie = {name: sum(w for _, w in neighbours(name)) for name in is_movable}
held_weight = {name: sum(w for node, w in neighbours(name) if is_settled(node)) for name in is_movable}
waiting = set(is_movable)
rank = {inst.getName(): index for index, inst in enumerate(rest)}
while waiting:
    name = max(waiting, key=lambda n: (held_weight[n] / tie[n] if tie[n] else 0.0, -rank[n]))
    waiting.discard(name)
    inst = block.findInst(name)
    # placed neighbours at their places, the others where the timing put them
    if held_weight[name] == 0:
        target = settled_target(name, False)
    else:
        target = settled_target(name, True)
    moves.append(legaliser.place(inst, target))
    position[name] = centre(inst)
    placed.add(name)
    for node, w in neighbours(name):
        if node[0] == "inst" and node[1] in waiting:
            held_weight[node[1]] += w
legal_moves = np.array(moves) / dbu
summary(model_timing(), "first legal")

# Refinement: each cell again, to the mean of its neighbours' legal places
for _ in range(REFINE_PASSES):
    for inst in rest:
        legaliser.remove(inst)
        legaliser.place(inst, settled_target(inst.getName(), False))
        position[inst.getName()] = centre(inst)
    summary(model_timing(), "refined")
moves = [0.0]
for inst in new_insts:
    tx, ty = targets[inst.getName()]
    x, y = centre(inst)
    moves.append(abs(x - tx) + abs(y - ty))
moves = np.array(moves) / dbu
say(f"{'cells placed':<28s} {len(moves):8d}")
say(f"{'mean move from target um':<28s} {moves.mean():8.1f}")
say(f"{'largest move from target um':<28s} {moves.max():8.1f}")
summary(model_timing(), "legal")

unreached = legaliser.unreached_pins(new_insts)
say(f"{'pins under kept Metal2':<28s} {unreached:8d}")
if unreached:
    raise SystemExit("a new cell's pin lies under kept Metal2")

with open(os.environ["ECO1_REPORT"] + ".targets", "w") as dump:
    for name in sorted(targets):
        dump.write(f"{name} {targets[name][0]:.0f} {targets[name][1]:.0f}\n")
with open(os.environ["ECO1_REPORT"], "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.evalTclString(f"write_db {os.environ['ECO1_PLACED']}")
