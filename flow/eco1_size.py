# ============================================================================
# eco1_size.py  Timing repair of ECO 1's new cells before their route
# ============================================================================
# Run by openroad -python on the placed database of flow/eco1_place.py.
#
# On run 13 the release's repair rounds ran only after the route of the
# changed nets: the first round resized 298 cells and added 301, and its
# route with every wire free did not converge (2,554 markers after 11
# iterations). Here the new cells are repaired on the placement estimate
# before any of them is routed, so that the route of the changed nets takes
# the repair's buffers too.
#
# - The nets that kept their pins are timed on the release's extracted wires
#   (its SPEFs without the changed nets) and the changed nets on the
#   placement estimate, raised as in flow/eco.tcl.
# - Released cells keep their masters and places, and nets that kept their
#   pins are dont_touch, so that only new cells are resized and only changed
#   nets are buffered. The marks are cleared before the database is written.
# - repair_design and a sizing-only repair_timing run in ROUNDS rounds, each
#   followed by legalisation and a new estimate.
# - The cells that repair adds or resizes go through the legaliser of the
#   placement stage, so each used pin keeps an open Metal2 track.
#
# Environment: ECO1_START (release database), ECO1_START_SPEF_SLOW (its slow
# SPEF), ECO1_PLACED (input), ECO1_SIZED (output), ECO1_REPORT, SDC_FUNC,
# FLOW_DIR.
import os
import sys

import numpy as np
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
from eco1_common import Legaliser, centre, changed_nets, filter_spef, load, release_pins  # noqa: E402

ROUNDS = 3

report_lines = []


def say(text):
    report_lines.append(text)
    print(text, flush=True)


openroad_tech = Tech()
design = Design(openroad_tech)
design.evalTclString(f"read_db {os.environ['ECO1_PLACED']}")
block = design.getBlock()
dbu = block.getDataBase().getTech().getDbUnitsPerMicron()

start_block = load(os.environ["ECO1_START"]).getChip().getBlock()
old_pins = release_pins(start_block)
released = set(inst.getName() for inst in start_block.getInsts())
changed = changed_nets(block, old_pins)
masters_before = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
say(f"{'nets that change':<28s} {len(changed):8d}")

# ----------------------------------------------------------------------------
# Timing: release wires where kept, placement estimate elsewhere
# ----------------------------------------------------------------------------
spefs = {}
for corner in ("slow",):
    spefs[corner] = f"{os.environ['ECO1_SIZED']}.{corner}.spef"
    kept, _ = filter_spef(os.environ[f"ECO1_START_SPEF_{corner.upper()}"], spefs[corner], changed)
say(f"{'nets timed on release wires':<28s} {kept:8d}")

# One corner only: with two, read_spef -corner replaced the whole corner's
# parasitics and left the changed nets bare (trial 2 of run 14 read -0.12 ns
# there, against -9.4 ns with their estimate)
design.evalTclString(f"""
source $::env(FLOW_DIR)/setup.tcl
read_corner_libraries slow
set_wire_models
source $::flow_dir/wire_rc.tcl
set estimate_scale [expr {{1.0 / (1.0 - 0.217)}}]
foreach {{kind resistance capacitance}} $wire_kinds {{
    set_wire_rc -$kind -resistance [expr {{$resistance * $estimate_scale}}] \\
        -capacitance [expr {{$capacitance * $estimate_scale}}]
}}
read_constraints $::env(SDC_FUNC) 1
set_dont_use {{sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}}
unset_case_analysis [get_ports {{scan_en test_mode}}]
estimate_parasitics -placement
read_spef {spefs['slow']}

proc eco1_slack {{stage}} {{
    return [format "%-28s %8.3f %10.1f" "$stage setup WNS TNS ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \\
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}}
""")
# ----------------------------------------------------------------------------
# Repair of the new cells only
# ----------------------------------------------------------------------------
# Released cells with no pin on a changed net, and every net that kept its
# pins, are dont_touch. Released cells at the patch are left unmarked, since
# marked they stopped repair_design (RSZ-3006, no buffer in front of a
# dont_touch load); their resizes are taken back after each round below.
# Buffering by repair_timing is left out, because on run 14's third trial
# it strung 28 rebuffer cells along a released path into
# u_learn.queue_marked and then failed on it, and so are pin swaps, which
# disconnect pins of held nets (ODB-0372).
boundary = set()
for net in block.getNets():
    if net.getName() in changed:
        boundary.update(it.getInst().getName() for it in net.getITerms())
marked_insts = []
marked_nets = []
for inst in block.getInsts():
    if inst.getName() in released and inst.getName() not in boundary and not inst.isDoNotTouch():
        inst.setDoNotTouch(True)
        marked_insts.append(inst)
for net in block.getNets():
    if net.getName() not in changed and not net.isDoNotTouch():
        net.setDoNotTouch(True)
        marked_nets.append(net)
say(f"{'released cells held':<28s} {len(marked_insts):8d}")
say(f"{'released cells at the patch':<28s} {len(boundary & released):8d}")
say(f"{'nets held':<28s} {len(marked_nets):8d}")

say(design.evalTclString("eco1_slack placed"))
paths_file = os.environ["ECO1_REPORT"] + ".paths"
design.evalTclString(f"""
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \\
    -format end > {paths_file}
report_checks -path_delay max -fields {{cap slew fanout}} -digits 3 >> {paths_file}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> {paths_file}
""")


def legalise(round_name, moving):
    """The legaliser of the placement stage for the cells that repair moved."""
    legaliser = Legaliser(block, changed_nets(block, old_pins), set(inst.getName() for inst in moving), say)
    moves = [legaliser.place(inst, centre(inst)) for inst in sorted(moving, key=lambda inst: inst.getName())]
    moves = np.array(moves if moves else [0]) / dbu
    say(f"{round_name + ' cells legalised':<28s} {len(moving):8d}")
    say(f"{round_name + ' mean move um':<28s} {moves.mean():8.1f}")
    say(f"{round_name + ' largest move um':<28s} {moves.max():8.1f}")
    unreached = legaliser.unreached_pins([inst for inst in block.getInsts() if inst.getName() not in released])
    if unreached:
        raise SystemExit(f"{unreached} pins of new cells lie under kept Metal2")
    design.evalTclString(f"""
estimate_parasitics -placement
read_spef {spefs['slow']}
""")
    say(design.evalTclString(f"eco1_slack {{{round_name}}}"))


reverted = set()
for round_number in range(1, ROUNDS + 1):
    round_name = f"round {round_number}"
    masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
    # repair_design again in each round, because legalisation moves cells
    design.evalTclString("repair_design -slew_margin 10 -cap_margin 20")
    say(design.evalTclString(f"eco1_slack {{{round_name} designed}}"))
    design.evalTclString("repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_pin_swap "
                         "-skip_buffer_removal -skip_gate_cloning")
    say(design.evalTclString(f"eco1_slack {{{round_name} repaired}}"))
    # Released cells keep their masters and places, because their kept nets
    # keep their wires: a resize at the patch's edge is taken back, and the
    # repair rounds after the route may make it again
    db = block.getDataBase()
    for inst in block.getInsts():
        name = inst.getName()
        if name in released and masters_before[name] != inst.getMaster().getName():
            inst.swapMaster(db.findMaster(masters_before[name]))
            reverted.add(name)
    moving = [inst for inst in block.getInsts()
              if inst.getName() not in masters or masters[inst.getName()] != inst.getMaster().getName()]
    legalise(round_name, moving)
design.evalTclString(f"""
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \\
    -format end >> {paths_file}
report_checks -path_delay max -fields {{cap slew fanout}} -digits 3 >> {paths_file}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> {paths_file}
""")

for inst in marked_insts:
    inst.setDoNotTouch(False)
for net in marked_nets:
    net.setDoNotTouch(False)

added = [inst for inst in block.getInsts() if inst.getName() not in masters_before]
resized = [inst for inst in block.getInsts() if inst.getName() in masters_before
           and masters_before[inst.getName()] != inst.getMaster().getName()]
say(f"{'cells added by repair':<28s} {len(added):8d}")
say(f"{'new cells resized':<28s} {sum(1 for inst in resized if inst.getName() not in released):8d}")
say(f"{'released resizes taken back':<28s} {len(reverted):8d}")
moved = [inst.getName() for inst in block.getInsts() if inst.getName() in released
         and (inst.getLocation() != start_block.findInst(inst.getName()).getLocation()
              or inst.getMaster().getName() != start_block.findInst(inst.getName()).getMaster().getName())]
if moved:
    raise SystemExit(f"released cells moved or resized: {moved[:10]}")
say(f"{'nets that change':<28s} {len(changed_nets(block, old_pins)):8d}")
for path in spefs.values():
    os.remove(path)

with open(os.environ["ECO1_REPORT"], "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.evalTclString(f"write_db {os.environ['ECO1_SIZED']}")
