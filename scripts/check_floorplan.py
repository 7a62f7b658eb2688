# ============================================================================
# check_floorplan.py  Floorplan, pin and scan targets of a placed database
# ============================================================================
# Run with openroad -python: check_floorplan.py DATABASE [--scan] [--legal]
import argparse
import re
import sys

import odb

UTILISATION_PCT       = 53.0
UTILISATION_TOLERANCE = 2.0
MIN_HALO_UM           = 5.0
SIGNAL_LAYERS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER            = "TopMetal2"
CHAINS                = {**{index: "clk" for index in range(7)}, 7: "ring_clk"}
CHAIN_SPREAD          = 0.05

BANK_ORIENT           = {"u_bank0": "MX", "u_bank1": "R0"}
PORT_TABLE_ORIENT     = "R0"
INSTANCE_TABLE_ORIENT = "MX"
CHANNEL_UM            = (300.0, 400.0)
EDGE_GAP_UM           = 4.0
FENCE_SLACK_UM        = 10.0
BACK_GAP_UM           = (15.0, 25.0)
COLUMN_GAP_UM         = (35.0, 45.0)
WAY_ROWS              = {0: "lower", 1: "upper", 2: "lower", 3: "upper"}

CLOCK_ARCS            = [("CLK", "GCLK"), ("A", "X"), ("A", "Y")]

class Checker:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.failures = []
        self.passed = 0
        self.channels = {}

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)

    # ------------------------------------------------------------------------
    # Utilisation
    # ------------------------------------------------------------------------
    def utilisation(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        used = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "fill" in master.getName():
                continue
            used += self.um(master.getWidth()) * self.um(master.getHeight())
        percent = 100.0 * used / core_area
        print(f"utilisation {percent:.1f}% (cells and macros over {core_area:.0f} um2 of core)")
        self.expect(abs(percent - UTILISATION_PCT) <= UTILISATION_TOLERANCE,
                    f"utilisation {percent:.1f}% is outside {UTILISATION_PCT} +- {UTILISATION_TOLERANCE}")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    def macros(self):
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        names = {re.sub(r"\\", "", inst.getName()): inst for inst in macros}
        self.expect(len(macros) == 10, f"{len(macros)} macros, expected 10")
        core = self.block.getCoreArea()
        grid = self.db.getTech().getManufacturingGrid()

        for name, inst in names.items():
            box = inst.getBBox()
            self.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                        f"{name} is not fixed ({inst.getPlacementStatus()})")
            self.expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                        core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                        f"{name} lies outside the core")
            self.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0,
                        f"{name} is off the manufacturing grid")
            halo = inst.getHalo()
            self.expect(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
                        >= MIN_HALO_UM * self.dbu, f"{name} has no keep-out of {MIN_HALO_UM} um")
        for first in macros:
            for second in macros:
                one, two = first.getBBox(), second.getBBox()
                if first.getId() < second.getId():
                    self.expect(one.xMax() <= two.xMin() or two.xMax() <= one.xMin() or
                                one.yMax() <= two.yMin() or two.yMax() <= one.yMin(),
                                f"{first.getName()} overlaps {second.getName()}")

        banks = {}
        for name, inst in names.items():
            match = re.search(r"u_way\[(\d)\]\..*(u_bank[01])\b", name)
            if match:
                way, bank = int(match.group(1)), match.group(2)
                banks[(way, bank)] = inst.getBBox()
                self.expect(inst.getOrient() == BANK_ORIENT[bank],
                            f"{name} is {inst.getOrient()}, expected {BANK_ORIENT[bank]}")
            elif re.search(r"u_forward\..*u_port_table\b", name):
                self.expect(inst.getOrient() == PORT_TABLE_ORIENT,
                            f"{name} is {inst.getOrient()}, expected {PORT_TABLE_ORIENT}")
            elif re.search(r"u_count\..*u_instance_table\b", name):
                self.expect(inst.getOrient() == INSTANCE_TABLE_ORIENT,
                            f"{name} is {inst.getOrient()}, expected {INSTANCE_TABLE_ORIENT}")
            else:
                self.failures.append(f"{name} is no macro of the floorplan")
        if len(banks) != 8:
            self.failures.append(f"{len(banks)} way banks found, expected 8")
            return

        def within(value, limits, what):
            self.expect(limits[0] <= value <= limits[1], f"{what} is {value:.1f} um, expected {limits}")

        for way in range(4):
            lower, upper = banks[(way, "u_bank0")], banks[(way, "u_bank1")]
            within(self.um(upper.yMin() - lower.yMax()), CHANNEL_UM, f"channel of way {way}")
            self.expect(lower.xMin() == upper.xMin(), f"banks of way {way} are not aligned")
        for west, east in ((0, 2), (1, 3)):
            within(self.um(banks[(east, "u_bank0")].xMin() - banks[(west, "u_bank0")].xMax()),
                   COLUMN_GAP_UM, f"column gap between ways {west} and {east}")
            self.expect(banks[(west, "u_bank0")].yMin() == banks[(east, "u_bank0")].yMin(),
                        f"ways {west} and {east} are not in one row")
        for lower, upper in ((0, 1), (2, 3)):
            within(self.um(banks[(upper, "u_bank0")].yMin() - banks[(lower, "u_bank1")].yMax()),
                   BACK_GAP_UM, f"gap between ways {lower} and {upper}")
        for way in (0, 1):
            self.channels[WAY_ROWS[way]] = (banks[(way, "u_bank0")].xMin(), banks[(way, "u_bank0")].yMax(),
                                            core.xMax(), banks[(way, "u_bank1")].yMin())
        east_edge = max(box.xMax() for box in banks.values())
        self.expect(self.um(core.xMax() - east_edge) < 1.0, "the way block is not at the east edge")
        bottom = min(box.yMin() for box in banks.values())
        top = max(box.yMax() for box in banks.values())
        self.expect(self.um(bottom - core.yMin()) < EDGE_GAP_UM, "the lower banks are not on the south edge")
        self.expect(self.um(core.yMax() - top) < EDGE_GAP_UM, "the upper banks are not on the north edge")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------
    def keep_outs(self, legal):
        zones = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() and inst.getHalo() is not None:
                box, halo = inst.getBBox(), inst.getHalo()
                zones.append((inst.getName(), box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                              box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))

        def inside(box):
            return [name for name, x0, y0, x1, y1 in zones
                    if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1]

        rows = sum(1 for row in self.block.getRows() if inside(row.getBBox()))
        self.expect(rows == 0, f"{rows} rows reach into macro keep-outs")
        if not legal:
            return
        intruders = 0
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            for name in inside(inst.getBBox()):
                intruders += 1
                if intruders <= 5:
                    print(f"  {inst.getName()} lies in the keep-out of {name}")
        self.expect(intruders == 0, f"{intruders} cells lie in macro keep-outs")

    # ------------------------------------------------------------------------
    # Fences
    # ------------------------------------------------------------------------
    # A cell of a way lies in the channel of its row or in the west strip,
    # since no signal crosses a bank north-south. Cell centres are judged.
    # Before legalisation a centre may lie up to FENCE_SLACK_UM past a
    # channel, because global placement spreads cells by density bins that
    # straddle the channel's edge.
    def fences(self, legal):
        if len(self.channels) != 2:
            self.failures.append("channels not found, fences not checked")
            return
        block_west = min(box[0] for box in self.channels.values())
        slack = 0 if legal else FENCE_SLACK_UM * self.dbu
        strays = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            match = re.match(r"u_way\[(\d)\]\.", re.sub(r"\\", "", inst.getName()))
            if not match:
                continue
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            row = WAY_ROWS[int(match.group(1))]
            x0, y0, x1, y1 = self.channels[row]
            if x > block_west + slack and not (x0 - slack < x < x1 + slack and y0 - slack < y < y1 + slack):
                strays.append(f"{inst.getName()} lies east of the west strip outside the {row} channel")
        for stray in strays[:5]:
            print(f"  {stray}")
        self.expect(not strays, f"{len(strays)} way cells lie outside their channel and the west strip")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def pins(self):
        die = self.block.getDieArea()
        middle = (die.yMin() + die.yMax()) / 2
        third = die.xMin() + die.dx() / 3
        rules = [
            (r"^(clk|rst_n)$", "west", lambda x, y: abs(y - middle) <= 40 * self.dbu),
            (r"^req_", "west", lambda x, y: y > middle),
            (r"^res_", "west", lambda x, y: y < middle),
            (r"^ring_", "north", lambda x, y: x < third),
            (r"^(scan_|test_mode$)", "south", lambda x, y: x < third),
        ]
        for term in self.block.getBTerms():
            name = term.getName()
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                self.failures.append(f"pin {name} is not placed")
                continue
            box = boxes[0]
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            edge = None
            if box.xMin() <= die.xMin():
                edge = "west"
            elif box.xMax() >= die.xMax():
                edge = "east"
            elif box.yMax() >= die.yMax():
                edge = "north"
            elif box.yMin() <= die.yMin():
                edge = "south"
            self.expect(box.getTechLayer().getName() in SIGNAL_LAYERS,
                        f"pin {name} is on {box.getTechLayer().getName()}")
            for pattern, side, inside in rules:
                if re.search(pattern, name):
                    self.expect(edge == side and inside(x, y),
                                f"pin {name} at ({self.um(x):.1f}, {self.um(y):.1f}) is off its place "
                                f"({side})")
                    break
            else:
                self.failures.append(f"pin {name} has no side")

    # ------------------------------------------------------------------------
    # Layers and supplies
    # ------------------------------------------------------------------------
    def layers(self):
        tech = self.db.getTech()
        low = tech.findRoutingLayer(self.block.getMinRoutingLayer())
        high = tech.findRoutingLayer(self.block.getMaxRoutingLayer())
        names = [layer.getName() for layer in (low, high) if layer is not None]
        print(f"signal routing layers {'-'.join(names) or 'not set'}")
        self.expect(len(names) == 2 and all(name in SIGNAL_LAYERS for name in names),
                    f"signal routing layers {names} are not within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")

        chip_shapes = 0
        for net in self.block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer()
                    else:
                        layer = box.getTechLayer()
                    chip_shapes += layer.getName() == CHIP_LAYER
        self.expect(chip_shapes == 0, f"{chip_shapes} supply shapes lie on {CHIP_LAYER}")

        unconnected = 0
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    net = iterm.getNet()
                    if net is None or net.getSigType() != iterm.getSigType():
                        unconnected += 1
                        if unconnected <= 5:
                            print(f"  {inst.getName()}/{iterm.getMTerm().getName()} has no supply")
        self.expect(unconnected == 0, f"{unconnected} supply pins are unconnected")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def clock_of(self, inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            for term in net.getBTerms():
                if term.getIoType() == "INPUT":
                    return term.getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            source = next((pin for pin, output in CLOCK_ARCS
                           if driver.getMTerm().getName() == output), None)
            if source is None:
                return None
            net = driver.getInst().findITerm(source).getNet()
        return None

    def scan_successors(self, net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for term in current.getBTerms():
                if term.getName().startswith("scan_out"):
                    found.append(term)
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    output = next(term for term in inst.getITerms() if term.isOutputSignal())
                    pending.append(output.getNet())
        return found

    def scan(self):
        scan_flops = {inst.getName() for inst in self.block.getInsts()
                      if inst.getMaster().getName().startswith("sg13g2_sdf")}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"sg13g2_df", inst.getMaster().getName())]
        self.expect(not plain, f"{len(plain)} flops have no scan twin")
        visited, lengths = set(), {}
        for index, clock in CHAINS.items():
            term = self.block.findBTerm(f"scan_in[{index}]")
            nexts = self.scan_successors(term.getNet()) if term else []
            length, last = 0, None
            while len(nexts) == 1 and not isinstance(nexts[0], odb.dbBTerm):
                inst = nexts[0]
                if inst.getName() in visited:
                    self.failures.append(f"chain {index} loops at {inst.getName()}")
                    break
                visited.add(inst.getName())
                length += 1
                last = inst
                domain = self.clock_of(inst)
                self.expect(domain == clock, f"chain {index} holds {inst.getName()} of clock {domain}")
                nexts = self.scan_successors(inst.findITerm("Q").getNet())
            ends = len(nexts) == 1 and nexts[0].getName() == f"scan_out[{index}]"
            self.expect(ends, f"chain {index} does not end on scan_out[{index}]")
            self.expect(last is not None and "stage1" not in last.getName(),
                        f"chain {index} ends on {last.getName() if last else 'nothing'}")
            lengths[index] = length
        print("scan chains " + " ".join(f"{index}:{length}" for index, length in lengths.items()))
        self.expect(visited == scan_flops, f"{len(scan_flops - visited)} scan flops are in no chain")
        core = [lengths[index] for index, clock in CHAINS.items() if clock == "clk"]
        if core and min(core) > 0:
            self.expect(max(core) / min(core) - 1 <= CHAIN_SPREAD,
                        f"clk chains range from {min(core)} to {max(core)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--scan", action="store_true", help="the chains are stitched")
    parser.add_argument("--legal", action="store_true", help="the cells are legalised")
    args = parser.parse_args()

    checker = Checker(args.database)
    checker.utilisation()
    checker.macros()
    checker.keep_outs(args.legal)
    checker.fences(args.legal)
    checker.pins()
    checker.layers()
    if args.scan:
        checker.scan()

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{checker.passed} passed, {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


main()
