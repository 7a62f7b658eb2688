# ============================================================================
# eco1_route.py  Route of the nets that ECO 1 changes, every other wire held
# ============================================================================
# Run by openroad -python on the placed database of flow/eco1_place.py.
#
# The detailed router reroutes any wire that a marker touches, so on run 12
# the patch's nets ripped up the released wiring around them and the route
# did not converge. Here each net that keeps its pins keeps its wire as
# special wiring for the length of the route: the global router sees it as
# blocked capacity and the detailed router as fixed shapes, and both route
# only the nets whose pins changed. The wires go back afterwards, unchanged.
#
# Environment: ECO1_START (release database), ECO1_PLACED (input),
# ECO1_ROUTED (output), ECO1_REPORT, ECO1_DRC, THREADS.
import os
import re

import odb
from openroad import Design, Tech

openroad_tech = Tech()
design = Design(openroad_tech)
design.evalTclString(f"read_db {os.environ['ECO1_PLACED']}")
block = design.getBlock()
tech = block.getDataBase().getTech()

report_lines = []


def say(text):
    report_lines.append(text)
    print(text, flush=True)


def pin_key(it):
    return (it.getInst().getName(), it.getMTerm().getName())


start = odb.dbDatabase.create()
odb.read_db(start, os.environ["ECO1_START"])
old_pins = {}
for net in start.getChip().getBlock().getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        old_pins[net.getName()] = frozenset(pin_key(it) for it in net.getITerms())

# ----------------------------------------------------------------------------
# Nets that change and nets that are held
# ----------------------------------------------------------------------------
changed = []
held = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    pins = frozenset(pin_key(it) for it in net.getITerms())
    if old_pins.get(net.getName()) == pins and net.getWire() is not None:
        held.append(net)
    else:
        changed.append(net)
        net.clearGuides()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
say(f"{'nets routed':<28s} {len(changed):8d}")
say(f"{'nets held':<28s} {len(held):8d}")


# ----------------------------------------------------------------------------
# Held wires as special wiring
# ----------------------------------------------------------------------------
# The path iterator leaves out a wire's RECT patches, and the wire decoder
# gives their corners only to C++, so they are read from the DEF
PATCH = re.compile(r"(?:NEW|ROUTED|FIXED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
def_path = os.environ["ECO1_ROUTED"] + ".held.def"
design.evalTclString(f"write_def {def_path}")
net_patches = {}
patch_count = 0
with open(def_path) as def_file:
    section = None
    name = None
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section != "NETS":
            continue
        if words[0] == "-":
            name = words[1]
        for match in PATCH.finditer(line):
            layer = tech.findLayer(match.group(1))
            x, y, x0, y0, x1, y1 = (int(match.group(i)) for i in range(2, 8))
            net_patches.setdefault(name, []).append((layer, x + x0, y + y0, x + x1, y + y1))
            patch_count += 1
os.remove(def_path)
say(f"{'patches in the DEF':<28s} {patch_count:8d}")

held_wires = []
held_rects = []
boxes = 0
for net in held:
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
                held_rects.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            boxes += 1
    for layer, x0, y0, x1, y1 in net_patches.pop(net.getName(), []):
        odb.dbSBox_create(swire, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "NONE")
        boxes += 1
    # The router reads every net's guides, and a held net's guides point at
    # pins that it no longer routes
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held_wires.append((net, wire, swire, guides))
say(f"{'held shapes':<28s} {boxes:8d}")
# Only held nets have wires by now, so every patch must have been taken
if net_patches:
    raise SystemExit(f"patches of nets not held: {sorted(net_patches)[:10]}")

# ----------------------------------------------------------------------------
# Global and detailed route of the changed nets
# ----------------------------------------------------------------------------
# The global router takes special wiring as blocked capacity only in part
# (on run 13's first trial it cut Metal2 by 2% where the held wires use 14%,
# and the detailed router then met 80,535 markers on the held wires), so
# for the global route each held wire is also an obstruction. They go again
# before the detailed route, which sees the special wiring itself.
obstructions = [odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
                for layer, x0, y0, x1, y1 in held_rects]
say(f"{'obstructions for the global route':<28s} {len(obstructions):8d}")

# The layers are the release's (flow/route.tcl). Its adjustments (0.40 on
# Metal2 to 0.10 on Metal5) stand for the wires of a whole route; here the
# held wires are obstructions already, so the adjustments keep only a
# margin for the detailed router.
design.evalTclString(f"""
set_thread_count {os.environ['THREADS']}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file {os.environ['ECO1_CONGESTION']}
""")
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
# The router stops with a segmentation fault when it writes the access points
# of pins on special nets (seen at the end of run 13's fourth trial), so the
# held nets' pins are disconnected for the detailed route; their pin shapes
# are then plain obstacles to it
held_pins = []
for net, wire, swire, guides in held_wires:
    for iterm in list(net.getITerms()):
        held_pins.append((iterm, net))
        iterm.disconnect()
say(f"{'held pins':<28s} {len(held_pins):8d}")
design.evalTclString(f"""
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc {os.environ['ECO1_DRC']} -droute_end_iter 20 -verbose 1
""")

# ----------------------------------------------------------------------------
# The held wires go back
# ----------------------------------------------------------------------------
for iterm, net in held_pins:
    iterm.connect(net)
for net, wire, swire, guides in held_wires:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        raise SystemExit(f"held net {net.getName()} was routed")
    wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)

unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
            and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
say(f"{'nets without a wire':<28s} {len(unrouted):8d}")

design.evalTclString("""
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
""")
with open(os.environ["ECO1_REPORT"], "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.evalTclString(f"write_db {os.environ['ECO1_ROUTED']}")
if unrouted:
    raise SystemExit(f"nets without a wire: {unrouted[:10]}")
