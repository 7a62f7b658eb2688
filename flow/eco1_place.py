# ============================================================================
# eco1_place.py  Fanout trees and placement of ECO 1's new cells
# ============================================================================
# Run by openroad -python on the patched netlist of flow/eco1_patch.tcl.
#
# 1. Each net over the fanout limit of 8 (antenna diodes aside) gets a buffer
#    tree. A released net keeps its released loads where it can; the loads
#    that the patch added go behind buffers placed at their centres. The new
#    flip-flops of one clock source share its new leaves, at most 8 a leaf,
#    on a trunk buffer where the source would pass the limit.
# 2. The new flip-flops are anchored at the released flip-flops of their
#    clock source, and the other new cells go to the global placer (released
#    cells locked), with the routing cells that kept wires already crowd
#    closed to it.
# 3. A legaliser puts each new cell on free sites near its global place
#    where every used pin has an open Metal2 track over the whole row (as
#    many open tracks as pins) and its routing cell has room for the pins.
#    On run 12 a third of the new cells' pins lay under released Metal2
#    wires, and the detailed router could only reach them by ripping those
#    wires up.
#
# Environment: ECO1_START (release database), ECO1_NETLIST (patched netlist,
# written by flow/eco1_patch.tcl), ECO1_PLACED (output), ECO1_REPORT.
import math
import os

import numpy as np
import odb
from openroad import Design, Tech

FANOUT_LIMIT = 8
USAGE_LIMIT = 0.40
PIN_SHARE = 0.25
BUFFER = "sg13g2_buf_2"
PASSES = 30


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def is_diode(inst):
    return inst.getMaster().getName().startswith("sg13g2_antenna")


def is_filler(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


def net_loads(net):
    return [it for it in net.getITerms()
            if it.isInputSignal() and not is_diode(it.getInst())]


def pin_key(it):
    return (it.getInst().getName(), it.getMTerm().getName())


report_lines = []


def say(text):
    report_lines.append(text)
    print(text)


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
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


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
# trunk buffer of the source's driver cell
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
        trunk.findITerm("A").connect(source)
        trunk.findITerm("X").connect(out)
        xs = [position[leaf.getName()][0] for leaf in leaves]
        ys = [position[leaf.getName()][1] for leaf in leaves]
        position[trunk.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))
        new_insts.append(trunk)
        is_new.add(trunk.getName())
        say(f"  {'trunk on ' + name:<26s} {len(leaves):8d} leaves")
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

# Targets again, with the tree buffers in place
mean_places(new_insts, PASSES)

# ----------------------------------------------------------------------------
# Nets that change: their wires go, and they do not block the new cells
# ----------------------------------------------------------------------------
changed = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = frozenset(pin_key(it) for it in net.getITerms())
    if old_pins.get(net.getName()) != pins:
        changed.add(net.getName())

# ----------------------------------------------------------------------------
# Metal2 tracks covered by kept wires, row by row
# ----------------------------------------------------------------------------
metal2 = tech.findLayer("Metal2")
pitch = metal2.getPitch()
grid = block.findTrackGrid(metal2)
offset = grid.getGridX()[0] % pitch
half_width = metal2.getWidth() // 2
spacing = metal2.getSpacing()

rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
if site_width != pitch:
    raise SystemExit(f"site width {site_width} differs from the Metal2 pitch {pitch}")
die = block.getDieArea()
columns = (die.xMax() - offset) // pitch + 2
row_ys = sorted(set(row.getOrigin()[1] for row in rows))
row_index = {y: index for index, y in enumerate(row_ys)}
# Metal2 blocked anywhere over a row. On run 13's fourth trial a check over
# the middle of the row only (0.4 um kept free at each edge) still left 508
# shorts on Metal2 between new pins' wires and kept wires beside them.
blocked = np.zeros((len(row_ys), columns), dtype=bool)
margin = 0


def block_metal2(x0, y0, x1, y1):
    c0 = max(0, -(-(x0 - half_width - spacing - offset) // pitch))
    c1 = min(columns - 1, (x1 + half_width + spacing - offset) // pitch)
    if c1 < c0:
        return
    r0 = np.searchsorted(row_ys, y0 - row_height + margin, side="right")
    r1 = np.searchsorted(row_ys, y1 - margin, side="left")
    for r in range(max(0, r0), min(len(row_ys), r1)):
        ry = row_ys[r]
        if y0 < ry + row_height - margin and y1 > ry + margin:
            blocked[r, c0:c1 + 1] = True


def shape_boxes(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        vx, vy = shape.getViaXY()
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                yield layer, vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax()
    else:
        yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# Metal2 and Metal3 tracks that kept wires use, per global-routing cell
GCELL = 7200
metal3 = tech.findLayer("Metal3")
gcell_x = die.xMax() // GCELL + 1
gcell_y = die.yMax() // GCELL + 1
used_tracks = np.zeros((gcell_y, gcell_x))
gcell_tracks = GCELL / metal2.getPitch() + GCELL / metal3.getPitch()


def add_usage(layer, x0, y0, x1, y1):
    if layer == metal2:
        gx = ((x0 + x1) // 2) // GCELL
        for gy in range(y0 // GCELL, y1 // GCELL + 1):
            length = min(y1, (gy + 1) * GCELL) - max(y0, gy * GCELL)
            if length > 0:
                used_tracks[gy, gx] += length / GCELL
    elif layer == metal3:
        gy = ((y0 + y1) // 2) // GCELL
        for gx in range(x0 // GCELL, x1 // GCELL + 1):
            length = min(x1, (gx + 1) * GCELL) - max(x0, gx * GCELL)
            if length > 0:
                used_tracks[gy, gx] += length / GCELL


kept_nets = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and net.getName() not in changed:
        kept_nets += 1
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                for layer, x0, y0, x1, y1 in shape_boxes(path_shape.shape):
                    if layer == metal2:
                        block_metal2(x0, y0, x1, y1)
                if not path_shape.shape.isVia():
                    add_usage(*next(shape_boxes(path_shape.shape)))
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vx, vy = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() == metal2:
                            block_metal2(vx + part.xMin(), vy + part.yMin(), vx + part.xMax(), vy + part.yMax())
                elif box.getTechLayer() == metal2:
                    block_metal2(box.xMin(), box.yMin(), box.xMax(), box.yMax())
say(f"{'kept wires read':<28s} {kept_nets:8d}")
usage = used_tracks / gcell_tracks
crowded = usage > USAGE_LIMIT
# Pins of new cells that a cell takes, from its free tracks
pin_budget = np.floor(PIN_SHARE * gcell_tracks * np.clip(1.0 - usage, 0.0, 1.0))
say(f"{'crowded routing cells':<28s} {int(crowded.sum()):8d}")

# ----------------------------------------------------------------------------
# Global placement of the new cells, every released cell locked
# ----------------------------------------------------------------------------
# The weighted means fall over the SRAMs between the channels, so the global
# placer spreads the new cells into the free room of the channels at the
# flow's density, from the means. Its places are the targets of the
# legalisation below. Routing cells where the kept wires already use more
# than USAGE_LIMIT of the Metal2 and Metal3 tracks are blocked to it: on run
# 13's first trial the global route overflowed (1,081) where the new cells
# had packed into such cells.
status = {}
for inst in block.getInsts():
    if inst.getName() in is_new:
        x, y = position[inst.getName()]
        inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
        inst.setPlacementStatus("LOCKED" if inst.getName() in anchor else "PLACED")
    else:
        status[inst.getName()] = inst.getPlacementStatus()
        if status[inst.getName()] == "PLACED":
            inst.setPlacementStatus("LOCKED")
blockages = []
for gy in range(gcell_y):
    gx = 0
    while gx < gcell_x:
        if crowded[gy, gx]:
            end = gx
            while end + 1 < gcell_x and crowded[gy, end + 1]:
                end += 1
            blockages.append(odb.dbBlockage_create(block, gx * GCELL, gy * GCELL,
                                                   min(die.xMax(), (end + 1) * GCELL),
                                                   min(die.yMax(), (gy + 1) * GCELL)))
            gx = end + 1
        else:
            gx += 1
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString(f"global_placement -skip_initial_place -density {os.environ['PLACE_DENSITY']}")
for blockage in blockages:
    odb.dbBlockage_destroy(blockage)
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])
    elif inst.getName() in anchor:
        inst.setPlacementStatus("PLACED")
    else:
        position[inst.getName()] = centre(inst)


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
sites = die.xMax() // site_width + 2
free = np.zeros((len(row_ys), sites), dtype=bool)
row_orient = {}
for row in rows:
    x0, y0 = row.getOrigin()
    r = row_index[y0]
    s0 = x0 // site_width
    free[r, s0:s0 + row.getSiteCount()] = True
    row_orient[r] = row.getOrient()


def occupy(x0, y0, x1, y1, value=False):
    r0 = np.searchsorted(row_ys, y0 - row_height, side="right")
    r1 = np.searchsorted(row_ys, y1, side="left")
    s0 = max(0, x0 // site_width)
    s1 = min(sites, -(-x1 // site_width))
    for r in range(max(0, r0), min(len(row_ys), r1)):
        ry = row_ys[r]
        if y0 < ry + row_height and y1 > ry:
            free[r, s0:s1] = value


for inst in block.getInsts():
    if inst.getName() in is_new or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        continue
    box = inst.getBBox()
    occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())

# ----------------------------------------------------------------------------
# Pin columns of each master, as site offsets
# ----------------------------------------------------------------------------
pin_columns = {}


def master_pins(master):
    if master.getName() in pin_columns:
        return pin_columns[master.getName()]
    pins = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        x0 = min(box.xMin() for mpin in mterm.getMPins() for box in mpin.getGeometry())
        x1 = max(box.xMax() for mpin in mterm.getMPins() for box in mpin.getGeometry())
        # tracks at offset + c * pitch over [x + x0, x + x1], with x = s * pitch
        c0 = -(-(x0 - offset) // pitch)
        c1 = (x1 - offset) // pitch
        pins.append((mterm.getName(), list(range(c0, c1 + 1))))
    pin_columns[master.getName()] = pins
    return pins


def used_pins(inst):
    names = set()
    for it in inst.getITerms():
        net = it.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            names.add(it.getMTerm().getName())
    return names


# ----------------------------------------------------------------------------
# Legalisation: nearest free place where every used pin reaches Metal2
# ----------------------------------------------------------------------------
pins_used = np.zeros_like(pin_budget)


def feasible(r, width, pins):
    # a run of `width` free sites starting at s
    run = np.convolve(free[r].astype(np.int32), np.ones(width, dtype=np.int32), mode="full")[width - 1:]
    ok = run[:sites] == width

    def open_column(c):
        shifted = np.ones(sites, dtype=bool)
        if c >= 0:
            shifted[:sites - c] = blocked[r, c:c + sites - c] if c < columns else True
        else:
            shifted[-c:] = blocked[r, :sites + c]
        return ~shifted

    for _, cols in pins:
        reach = np.zeros(sites, dtype=bool)
        for c in cols:
            reach |= open_column(c)
        ok &= reach
    # and as many open columns over the pins as there are pins, so that two
    # pins need not share one column
    union = sorted(set(c for _, cols in pins for c in cols))
    if union:
        count = np.zeros(sites, dtype=np.int32)
        for c in union:
            count += open_column(c)
        ok &= count >= min(len(pins), len(union))
    # routing room: no crowded cell, and pins within the cell's budget
    gy = min(gcell_y - 1, (row_ys[r] + row_height // 2) // GCELL)
    gx = np.minimum(gcell_x - 1, (np.arange(sites) * site_width + width * site_width // 2) // GCELL)
    ok &= ~crowded[gy, gx]
    ok &= (pin_budget[gy, gx] - pins_used[gy, gx]) >= len(pins)
    return ok


def legal_place(inst, target):
    master = inst.getMaster()
    width = master.getWidth() // site_width
    used = used_pins(inst)
    pins = [(name, cols) for name, cols in master_pins(master) if name in used]
    tx, ty = target
    tx -= master.getWidth() / 2.0
    ty -= master.getHeight() / 2.0
    order = sorted(range(len(row_ys)), key=lambda r: abs(row_ys[r] - ty))
    best = None
    for r in order:
        dy = abs(row_ys[r] - ty)
        if best is not None and dy >= best[0]:
            break
        ok = feasible(r, width, pins)
        candidates = np.nonzero(ok)[0]
        if candidates.size == 0:
            continue
        dx = np.abs(candidates * site_width - tx)
        k = int(np.argmin(dx))
        cost = dx[k] + dy
        if best is None or cost < best[0]:
            best = (cost, r, int(candidates[k]))
    if best is None:
        raise SystemExit(f"no legal place for {inst.getName()}")
    _, r, s = best
    x = s * site_width
    y = row_ys[r]
    inst.setOrient(row_orient[r])
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    free[r, s:s + width] = False
    pins_used[min(gcell_y - 1, (y + row_height // 2) // GCELL),
              min(gcell_x - 1, (x + width * site_width // 2) // GCELL)] += len(pins)
    return best[0]


targets = {inst.getName(): position[inst.getName()] for inst in new_insts}
# Flip-flops first at their anchors, then their leaves at the flip-flops'
# centre, then the rest with the most pins first
flops = sorted((inst for inst in new_insts if inst.getName() in anchor), key=lambda inst: inst.getName())
leaves = sorted((inst for inst in new_insts if inst.getName().endswith("_leaf")), key=lambda inst: inst.getName())
rest = sorted((inst for inst in new_insts if inst.getName() not in anchor and not inst.getName().endswith("_leaf")),
              key=lambda inst: (-len(used_pins(inst)), inst.getName()))
moves = []
clocking = set(inst.getName() for inst in leaves) | set(
    inst.getName() for inst in rest if inst.getName().startswith("eco1_clock_trunk"))
for inst in flops + leaves + rest:
    if inst.getName() in clocking:
        sinks = [centre(load.getInst()) for load in net_loads(inst.findITerm("X").getNet())]
        position[inst.getName()] = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
    moves.append(legal_place(inst, position[inst.getName()]))
    position[inst.getName()] = centre(inst)
order = flops + leaves + rest
moves = np.array(moves) / 1000.0
say(f"{'cells placed':<28s} {len(order):8d}")
say(f"{'mean move from target um':<28s} {moves.mean():8.1f}")
say(f"{'largest move from target um':<28s} {moves.max():8.1f}")

# Check: every used pin of a new cell has a free Metal2 track
unreached = 0
for inst in new_insts:
    x, y = inst.getLocation()
    r = row_index[y]
    s = x // site_width
    used = used_pins(inst)
    for name, cols in master_pins(inst.getMaster()):
        if name in used and all(blocked[r, s + c] for c in cols):
            unreached += 1
say(f"{'pins under kept Metal2':<28s} {unreached:8d}")
if unreached:
    raise SystemExit("a new cell's pin lies under kept Metal2")

say(f"{'nets that change':<28s} {len(changed):8d}")
with open(os.environ["ECO1_REPORT"] + ".targets", "w") as dump:
    for name in sorted(targets):
        dump.write(f"{name} {targets[name][0]:.0f} {targets[name][1]:.0f}\n")
with open(os.environ["ECO1_REPORT"], "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.evalTclString(f"write_db {os.environ['ECO1_PLACED']}")
