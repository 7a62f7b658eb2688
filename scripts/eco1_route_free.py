# ============================================================================
# eco1_route_free.py  Trial: route of ECO 1's changed nets with every wire free
# ============================================================================
# Run 14's probe of the other route method. It reads a placed (sized)
# database of the ECO stage, marks the nets whose pins differ from the
# release's for the incremental global route (release adjustments 0.40,
# 0.30, 0.10, 0.10 on Metal2 to Metal5), keeps the other nets' wires as
# ordinary wiring, so that the detailed router may rip them up where a
# marker touches them, routes the clock trunks afresh as flow/eco.tcl does,
# and runs the detailed router. A net left with its driver alone loses its
# wire and guides.
#
#   env BUILD_DIR=... FLOW_DIR=flow THREADS=8 ECO1_START=build/grouse_mle/6_final.odb \
#       IN=placed.odb OUT=routed.odb OUTDIR=folder ITERS=20 \
#       openroad -python -no_init -exit scripts/eco1_route_free.py
#
# Writes OUTDIR/congestion.rpt, OUTDIR/drc.rpt and OUT.
import os, sys
import os, sys
sys.path.insert(0, os.environ["FLOW_DIR"])
import odb
from openroad import Design, Tech
from eco1_common import changed_nets, release_pins, load
tech = Tech(); design = Design(tech)
design.evalTclString(f"read_db {os.environ['IN']}")
block = design.getBlock()
changed = changed_nets(block, release_pins(load(os.environ["ECO1_START"]).getChip().getBlock()))
print("changed", len(changed), flush=True)
design.evalTclString(f"""
set_thread_count {os.environ['THREADS']}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
""")
touched = 0
for net in block.getNets():
    if net.getName() not in changed or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    its = list(net.getITerms())
    if len(its) + len(list(net.getBTerms())) < 2:
        net.clearGuides()
        continue
    if its:
        it = its[0]
        it.disconnect(); it.connect(net)
    touched += 1
print("touched", touched, flush=True)
kept = []
for net in block.getNets():
    if net.getName() in changed or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    w = net.getWire()
    if w is not None:
        w.detach(); kept.append((net, w))
design.evalTclString(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['OUTDIR']}/congestion.rpt")
for net, w in kept:
    w.attach(net)
ndr = 0
for net in block.getNets():
    if net.getNonDefaultRule() is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire()); ndr += 1
print("ndr afresh", ndr, flush=True)
design.evalTclString(f"""
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc {os.environ['OUTDIR']}/drc.rpt -droute_end_iter {os.environ.get('ITERS','20')} -verbose 1
filler_placement {{sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}
global_connect
write_db {os.environ['OUT']}
""")
