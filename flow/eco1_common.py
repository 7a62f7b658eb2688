# ============================================================================
# eco1_common.py  Shared parts of ECO 1's placement and sizing stages
# ============================================================================
# Imported by flow/eco1_place.py and flow/eco1_size.py (openroad -python),
# with FLOW_DIR on the module path:
#   - net and cell helpers, and the nets whose pins differ from the release;
#   - a copy of the release's SPEF without the nets that changed, so that
#     the release's extracted wires time every net that kept its pins;
#   - pin arrival and required times from OpenSTA;
#   - the legaliser that puts a new cell on free sites where each used pin
#     has an open Metal2 track over the whole row (run 13's finding: on run
#     12 a third of the new pins lay under released Metal2 wires).
import re

import numpy as np
import odb
from openroad import Timing

FANOUT_LIMIT = 8
USAGE_LIMIT = 0.40
PIN_SHARE = 0.25
GCELL = 7200


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def is_diode(inst):
    return inst.getMaster().getName().startswith("sg13g2_antenna")


def is_filler(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def net_loads(net):
    return [it for it in net.getITerms()
            if it.isInputSignal() and not is_diode(it.getInst())]


def pin_key(it):
    return (it.getInst().getName(), it.getMTerm().getName())


def driver_iterm(net):
    for it in net.getITerms():
        if it.isOutputSignal():
            return it
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def release_pins(start_block):
    """Pins of every signal net of the release, by net name."""
    pins = {}
    for net in start_block.getNets():
        if not is_supply(net):
            pins[net.getName()] = frozenset(pin_key(it) for it in net.getITerms())
    return pins


def changed_nets(block, old_pins):
    """Names of the signal nets whose pins differ from the release's."""
    changed = set()
    for net in block.getNets():
        if is_supply(net):
            continue
        if old_pins.get(net.getName()) != frozenset(pin_key(it) for it in net.getITerms()):
            changed.add(net.getName())
    return changed


def plain(name):
    return name.replace("\\", "")


def filter_spef(source, target, skip):
    """Copy a SPEF without the nets named in skip (plain names)."""
    skip = set(plain(name) for name in skip)
    index_of = {}
    kept = dropped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        dropping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    index_of[words[0]] = plain(words[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                dropping = index_of.get(name, plain(name)) in skip
                if dropping:
                    dropped += 1
                else:
                    kept += 1
            if not dropping:
                out.write(line)
            if line.startswith("*END") and dropping:
                dropping = False
    return kept, dropped


def pin_times(timing, iterm):
    """Worst arrival and required time (ns, slow corner) at a pin, or None."""
    arrival = None
    required = None
    for rf in (Timing.Rise, Timing.Fall):
        a = timing.getPinArrival(iterm, rf, Timing.Max)
        s = timing.getPinSlack(iterm, rf, Timing.Max)
        if timing.isTimeInf(a) or timing.isTimeInf(s) or abs(a) > 1e-6 or abs(s) > 1e-6:
            continue
        a *= 1e9
        s *= 1e9
        arrival = a if arrival is None else max(arrival, a)
        required = a + s if required is None else min(required, a + s)
    return arrival, required


# ----------------------------------------------------------------------------
# Legaliser
# ----------------------------------------------------------------------------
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


class Legaliser:
    """Free sites, Metal2 columns and routing room of the kept layout.

    The wires of nets outside `changed` are kept. Cells named in `movable`
    are left off the free-site map, so that they can be placed again.
    """

    def __init__(self, block, changed, movable, say):
        tech = block.getDataBase().getTech()
        self.block = block
        metal2 = tech.findLayer("Metal2")
        metal3 = tech.findLayer("Metal3")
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
        self.pitch, self.offset, self.columns = pitch, offset, columns
        self.site_width, self.row_height, self.row_ys = site_width, row_height, row_ys
        self.row_index = {y: index for index, y in enumerate(row_ys)}
        # Metal2 blocked anywhere over a row: a check over the middle of the
        # row only still left 508 Metal2 shorts on run 13's fourth trial
        blocked = np.zeros((len(row_ys), columns), dtype=bool)

        def block_metal2(x0, y0, x1, y1):
            c0 = max(0, -(-(x0 - half_width - spacing - offset) // pitch))
            c1 = min(columns - 1, (x1 + half_width + spacing - offset) // pitch)
            if c1 < c0:
                return
            r0 = np.searchsorted(row_ys, y0 - row_height, side="right")
            r1 = np.searchsorted(row_ys, y1, side="left")
            for r in range(max(0, r0), min(len(row_ys), r1)):
                ry = row_ys[r]
                if y0 < ry + row_height and y1 > ry:
                    blocked[r, c0:c1 + 1] = True

        # Metal2 and Metal3 tracks that kept wires use, per routing cell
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
                                    block_metal2(vx + part.xMin(), vy + part.yMin(),
                                                 vx + part.xMax(), vy + part.yMax())
                        elif box.getTechLayer() == metal2:
                            block_metal2(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        say(f"{'kept wires read':<28s} {kept_nets:8d}")
        usage = used_tracks / gcell_tracks
        self.crowded = usage > USAGE_LIMIT
        self.pin_budget = np.floor(PIN_SHARE * gcell_tracks * np.clip(1.0 - usage, 0.0, 1.0))
        self.pins_used = np.zeros_like(self.pin_budget)
        self.gcell_x, self.gcell_y = gcell_x, gcell_y
        self.blocked = blocked
        say(f"{'crowded routing cells':<28s} {int(self.crowded.sum()):8d}")

        # Free sites
        sites = die.xMax() // site_width + 2
        self.sites = sites
        self.free = np.zeros((len(row_ys), sites), dtype=bool)
        self.row_orient = {}
        for row in rows:
            x0, y0 = row.getOrigin()
            r = self.row_index[y0]
            s0 = x0 // site_width
            self.free[r, s0:s0 + row.getSiteCount()] = True
            self.row_orient[r] = row.getOrient()
        for inst in block.getInsts():
            if inst.getName() in movable or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            if is_filler(inst):
                continue
            box = inst.getBBox()
            self.occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        # Pins of placed movable cells are not counted against the budget
        self.pin_columns = {}

    def occupy(self, x0, y0, x1, y1):
        row_ys = self.row_ys
        r0 = np.searchsorted(row_ys, y0 - self.row_height, side="right")
        r1 = np.searchsorted(row_ys, y1, side="left")
        s0 = max(0, x0 // self.site_width)
        s1 = min(self.sites, -(-x1 // self.site_width))
        for r in range(max(0, r0), min(len(row_ys), r1)):
            ry = row_ys[r]
            if y0 < ry + self.row_height and y1 > ry:
                self.free[r, s0:s1] = False

    def master_pins(self, master):
        """Metal2 columns over each signal pin, as offsets from the cell's site."""
        if master.getName() in self.pin_columns:
            return self.pin_columns[master.getName()]
        pins = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            x0 = min(box.xMin() for mpin in mterm.getMPins() for box in mpin.getGeometry())
            x1 = max(box.xMax() for mpin in mterm.getMPins() for box in mpin.getGeometry())
            c0 = -(-(x0 - self.offset) // self.pitch)
            c1 = (x1 - self.offset) // self.pitch
            pins.append((mterm.getName(), list(range(c0, c1 + 1))))
        self.pin_columns[master.getName()] = pins
        return pins

    @staticmethod
    def used_pins(inst):
        names = set()
        for it in inst.getITerms():
            net = it.getNet()
            if net is not None and not is_supply(net):
                names.add(it.getMTerm().getName())
        return names

    def feasible(self, r, width, pins):
        sites, columns, blocked = self.sites, self.columns, self.blocked
        run = np.convolve(self.free[r].astype(np.int32), np.ones(width, dtype=np.int32), mode="full")[width - 1:]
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
        # as many open columns over the pins as there are pins
        union = sorted(set(c for _, cols in pins for c in cols))
        if union:
            count = np.zeros(sites, dtype=np.int32)
            for c in union:
                count += open_column(c)
            ok &= count >= min(len(pins), len(union))
        # routing room: no crowded cell, and pins within the cell's budget
        gy = min(self.gcell_y - 1, (self.row_ys[r] + self.row_height // 2) // GCELL)
        gx = np.minimum(self.gcell_x - 1,
                        (np.arange(sites) * self.site_width + width * self.site_width // 2) // GCELL)
        ok &= ~self.crowded[gy, gx]
        ok &= (self.pin_budget[gy, gx] - self.pins_used[gy, gx]) >= len(pins)
        return ok

    def place(self, inst, target):
        """Nearest feasible place to target (centre, dbu); returns the move."""
        master = inst.getMaster()
        width = master.getWidth() // self.site_width
        used = self.used_pins(inst)
        pins = [(name, cols) for name, cols in self.master_pins(master) if name in used]
        tx, ty = target
        tx -= master.getWidth() / 2.0
        ty -= master.getHeight() / 2.0
        row_ys = self.row_ys
        order = sorted(range(len(row_ys)), key=lambda r: abs(row_ys[r] - ty))
        best = None
        for r in order:
            dy = abs(row_ys[r] - ty)
            if best is not None and dy >= best[0]:
                break
            candidates = np.nonzero(self.feasible(r, width, pins))[0]
            if candidates.size == 0:
                continue
            dx = np.abs(candidates * self.site_width - tx)
            k = int(np.argmin(dx))
            cost = dx[k] + dy
            if best is None or cost < best[0]:
                best = (cost, r, int(candidates[k]))
        if best is None:
            raise SystemExit(f"no legal place for {inst.getName()}")
        _, r, s = best
        x = s * self.site_width
        y = row_ys[r]
        inst.setOrient(self.row_orient[r])
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        self.free[r, s:s + width] = False
        self.pins_used[min(self.gcell_y - 1, (y + self.row_height // 2) // GCELL),
                       min(self.gcell_x - 1, (x + width * self.site_width // 2) // GCELL)] += len(pins)
        return best[0]

    def remove(self, inst):
        """Take a placed cell off the map, so that it can be placed again."""
        x, y = inst.getLocation()
        r = self.row_index[y]
        s = x // self.site_width
        width = inst.getMaster().getWidth() // self.site_width
        self.free[r, s:s + width] = True
        pins = [name for name, _ in self.master_pins(inst.getMaster()) if name in self.used_pins(inst)]
        self.pins_used[min(self.gcell_y - 1, (y + self.row_height // 2) // GCELL),
                       min(self.gcell_x - 1, (x + width * self.site_width // 2) // GCELL)] -= len(pins)

    def unreached_pins(self, insts):
        """Used pins of these cells with no open Metal2 column (must be 0)."""
        count = 0
        for inst in insts:
            x, y = inst.getLocation()
            r = self.row_index[y]
            s = x // self.site_width
            used = self.used_pins(inst)
            for name, cols in self.master_pins(inst.getMaster()):
                if name in used and all(self.blocked[r, s + c] for c in cols):
                    count += 1
        return count
