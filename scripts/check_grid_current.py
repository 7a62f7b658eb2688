# ============================================================================
# check_grid_current.py  Supply grid currents against the LEF's limits
# ============================================================================
# Run with openroad -python: check_grid_current.py --lef TECH_LEF --db DATABASE NET.current.csv ...
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

COLUMNS     = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM   = 20.0
TOLERANCE   = 2

# Node merge distance of the solver
NODE_PITCH_UM    = 10.0
NODE_PITCH_COUNT = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------
# A cut layer's DCCURRENTDENSITY is taken in mA per cut, a routing layer's in
# mA per um of width. The table forms (WIDTH, CUTAREA) are not read and stop
# the check.
def read_limits(path):
    layers = []
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[0] == "END" and words[1:] == [current["name"]]:
            layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY not read: {raw.strip()}")
            current["limit"] = float(match.group(1))
    if current is not None:
        raise CheckError(f"{path}: layer {current['name']} has no END")

    limits = {layer["name"]: layer for layer in layers if layer["type"] in ("ROUTING", "CUT")}
    order = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    cut_between = {}
    for index, name in enumerate(order):
        if limits[name]["type"] == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
    if not limits:
        raise CheckError(f"{path}: no routing or cut layers found")
    return limits, cut_between


# ----------------------------------------------------------------------------
# Shapes of one supply net
# ----------------------------------------------------------------------------
class NetShapes:
    def __init__(self, block, net):
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = int(BUCKET_UM * self.dbu)
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.cuts = defaultdict(int)

        # The solver merges the nodes of one shape that lie within half a node
        # pitch of each other, min(10 um, 10 layer pitches). A via's node can
        # therefore be moved that far onto a macro pin or a via above or below.
        self.reach = {}
        for layer in block.getTech().getLayers():
            if layer.getRoutingLevel():
                pitch = min(round(NODE_PITCH_UM * self.dbu), NODE_PITCH_COUNT * max(1, layer.getPitch()))
                self.reach[layer.getName()] = pitch // 2

        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add(self.wires, box.getTechLayer().getName(),
                             (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Pins of the net's cells and macros, which the solver also meshes
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None:
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.getX() for corner in corners)
                    ys = sorted(corner.getY() for corner in corners)
                    self.add(self.wires, box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]))

    def add(self, store, layer, item):
        for column in range(item[0] // self.bucket, item[2] // self.bucket + 1):
            for row in range(item[1] // self.bucket, item[3] // self.bucket + 1):
                store[layer][(column, row)].append(item)

    def add_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        counts = defaultdict(int)
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "CUT":
                counts[layer.getName()] += 1
        for layer, count in counts.items():
            if (layer, x, y) not in self.cuts:
                self.add(self.vias, layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax(), x, y))
            self.cuts[(layer, x, y)] += count

    def containing(self, store, layer, x, y):
        return [item for item in store[layer].get((x // self.bucket, y // self.bucket), [])
                if item[0] - TOLERANCE <= x <= item[2] + TOLERANCE
                and item[1] - TOLERANCE <= y <= item[3] + TOLERANCE]

    def nearby(self, store, layer, x, y, margin):
        found = []
        for column in range((x - margin) // self.bucket, (x + margin) // self.bucket + 1):
            for row in range((y - margin) // self.bucket, (y + margin) // self.bucket + 1):
                found.extend(store[layer].get((column, row), []))
        return found

    # A via row joins the via's node on the layer below to its node on the
    # layer above. Each node must lie within its layer's merge reach of the
    # via's outline, and the via nearest to the row's middle wins.
    def find_via(self, cut, below, above):
        (layer0, x0, y0), (layer1, x1, y1) = below, above
        reach0, reach1 = self.reach.get(layer0, 0), self.reach.get(layer1, 0)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        reaches = lambda item, x, y, margin: (item[0] - margin <= x <= item[2] + margin
                                              and item[1] - margin <= y <= item[3] + margin)
        for item in self.nearby(self.vias, cut, x0, y0, reach0 + TOLERANCE):
            if not (reaches(item, x0, y0, reach0 + TOLERANCE) and reaches(item, x1, y1, reach1 + TOLERANCE)):
                continue
            centre = item[4:]
            distance = abs(centre[0] - middle_x) + abs(centre[1] - middle_y)
            if best is None or distance < best[0]:
                best = (distance, centre)
        return None if best is None else best[1]

    # A straight segment is as wide as the narrowest of its ends and middle,
    # each measured across the widest shape there. A slanted one joins a
    # cell's pin to its rail and is measured at the rail.
    def width(self, layer, x0, y0, x1, y1):
        if x0 != x1 and y0 != y1:
            spans = [min(r[2] - r[0], r[3] - r[1])
                     for x, y in ((x0, y0), (x1, y1)) for r in self.containing(self.wires, layer, x, y)]
            return max(spans) / self.dbu if spans else None

        if y0 == y1 and x0 != x1:
            across = lambda rect: rect[3] - rect[1]
        elif x0 == x1 and y0 != y1:
            across = lambda rect: rect[2] - rect[0]
        else:
            across = lambda rect: min(rect[2] - rect[0], rect[3] - rect[1])
        widths = []
        for x, y in ((x0, y0), ((x0 + x1) // 2, (y0 + y1) // 2), (x1, y1)):
            found = self.containing(self.wires, layer, x, y)
            if not found:
                return None
            widths.append(max(across(rect) for rect in found))
        return min(widths) / self.dbu


# ----------------------------------------------------------------------------
# Currents of one net
# ----------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.layers = {}
        self.unlimited = set()

    def add(self, layer, kind, net, milliamps, capacity, where):
        entry = self.layers.setdefault(layer, {"kind": kind, "count": 0, "over": 0, "ratio": 0.0,
                                               "worst": None})
        entry["count"] += 1
        if capacity is None:
            if milliamps > 0:
                self.unlimited.add(layer)
            return
        ratio = milliamps / capacity
        if ratio > 1.0:
            entry["over"] += 1
        if ratio >= entry["ratio"]:
            entry["ratio"] = ratio
            entry["worst"] = (net, milliamps, capacity, where)


def check_file(path, block, limits, cut_between, results, errors):
    net_name = Path(path).name.split(".")[0]
    net = block.findNet(net_name)
    if net is None:
        errors.append(f"{path}: net {net_name} is not in the database")
        return
    shapes = NetShapes(block, net)
    dbu = shapes.dbu

    try:
        stream = open(path, newline="")
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return
    with stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            errors.append(f"{path}: columns missing: {', '.join(missing)}")
            return
        index = [header.index(column) for column in COLUMNS]

        via_current = {}
        rows = 0
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[i].strip() for i in index)
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                milliamps = abs(float(amperes)) * 1000.0
                if not math.isfinite(milliamps):
                    raise ValueError(amperes)
            except (IndexError, ValueError):
                errors.append(f"{path}:{number}: line not read: {','.join(row)}")
                continue
            rows += 1

            if layer0 == layer1:
                layer = limits.get(layer0)
                if layer is None or layer["type"] != "ROUTING":
                    errors.append(f"{path}:{number}: {layer0} is no routing layer of the LEF")
                    continue
                width = shapes.width(layer0, x0, y0, x1, y1)
                if not width:
                    errors.append(f"{path}:{number}: no {layer0} shape of {net_name} "
                                  f"under the segment at ({x0 / dbu}, {y0 / dbu})")
                    continue
                capacity = None if layer["limit"] is None else layer["limit"] * width
                results.add(layer0, "wire", net_name, milliamps, capacity, (x0 / dbu, y0 / dbu))
            else:
                below, above = (layer0, x0, y0), (layer1, x1, y1)
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    below, above = above, below
                    cut = cut_between.get((layer1, layer0))
                if cut is None:
                    errors.append(f"{path}:{number}: no cut layer joins {layer0} and {layer1}")
                    continue
                place = shapes.find_via(cut, below, above)
                if place is None:
                    errors.append(f"{path}:{number}: no {cut} via of {net_name} within reach of "
                                  f"({x0 / dbu}, {y0 / dbu}) on {layer0} and ({x1 / dbu}, {y1 / dbu}) on {layer1}")
                    continue
                via_current[(cut, *place)] = via_current.get((cut, *place), 0.0) + milliamps

        if rows == 0:
            errors.append(f"{path}: no segments")

    for (cut, x, y), milliamps in via_current.items():
        count = shapes.cuts[(cut, x, y)]
        limit = limits[cut]["limit"]
        capacity = None if limit is None else limit * count
        results.add(cut, "via", net_name, milliamps, capacity, (x / dbu, y / dbu))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--db", required=True, help="database the currents were computed on")
    parser.add_argument("currents", nargs="+", help="NET.current.csv from signoff's ir folder")
    args = parser.parse_args()

    errors = []
    for path in [args.lef, args.db] + args.currents:
        if not Path(path).is_file():
            errors.append(f"{path}: no such file")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        sys.exit(1)

    try:
        limits, cut_between = read_limits(args.lef)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()

    results = Results()
    for path in args.currents:
        check_file(path, block, limits, cut_between, results, errors)

    print(f"{'layer':<10} {'kind':<5} {'count':>8} {'limit':>12} {'worst mA':>10} "
          f"{'allowed mA':>11} {'ratio':>7} {'over':>6}  worst at")
    for layer in (name for name in limits if name in results.layers):
        entry = results.layers[layer]
        unit = "mA/cut" if entry["kind"] == "via" else "mA/um"
        limit = limits[layer]["limit"]
        limit_text = "none" if limit is None else f"{limit:g} {unit}"
        if entry["worst"] is None:
            print(f"{layer:<10} {entry['kind']:<5} {entry['count']:>8} {limit_text:>12}")
            continue
        net, milliamps, capacity, (x, y) = entry["worst"]
        print(f"{layer:<10} {entry['kind']:<5} {entry['count']:>8} {limit_text:>12} {milliamps:>10.4f} "
              f"{capacity:>11.4f} {entry['ratio']:>7.3f} {entry['over']:>6}  {net} ({x:.3f}, {y:.3f})")

    for layer in sorted(results.unlimited):
        errors.append(f"{layer} carries current but the LEF gives it no DCCURRENTDENSITY")
    over = sum(entry["over"] for entry in results.layers.values())
    for layer, entry in results.layers.items():
        if entry["over"]:
            items = "vias" if entry["kind"] == "via" else "segments"
            errors.append(f"{entry['over']} of {entry['count']} {items} on {layer} over the limit, "
                          f"worst at {entry['ratio']:.2f} times the limit")
    for error in errors[:20]:
        print(f"FAIL {error}")
    if len(errors) > 20:
        print(f"FAIL and {len(errors) - 20} more")
    checked = sum(entry["count"] for entry in results.layers.values())
    print(f"{checked} segments and vias checked, {over} over the limit, {len(errors)} failures")
    sys.exit(1 if errors else 0)


main()
