# ============================================================================
# correlate_parasitics.py  Wire estimates against extracted net parasitics
# ============================================================================
import argparse
import os
import sys
import tempfile

import numpy

import odb
import openroad
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS   = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
UNITS  = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------
# Every value is scaled by the header's unit, because the sign-off command
# writes its slow and fast corners as the typical values under a scaled
# C_UNIT (1.12 PF and 0.88 PF).
def read_spef_totals(path):
    names = {}
    totals = {}
    cap_scale = 1.0
    res_scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*D_NET":
                net = clean_name(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CAP", "*CONN"):
                section = None
            elif keyword == "*END":
                net = None
                section = None
            elif net is None and keyword.startswith("*") and len(fields) == 2 \
                    and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif section == "res":
                totals[net][1] += float(fields[3]) * res_scale
    return totals


def clean_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Resistance of the technology LEF
# ----------------------------------------------------------------------------
# Cuts are taken from the LEF, because the database's technology holds
# whatever the last set_layer_rc -via wrote into it. Wires get sheet
# resistance over minimum width in ohm/um.
def lef_resistance(path):
    ohms = {}
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if len(fields) < 2:
                continue
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "WIDTH" and layer in LAYERS and layer not in widths:
                widths[layer] = float(fields[1])
            elif fields[0] == "RESISTANCE" and layer in CUTS:
                ohms[layer] = float(fields[1])
            elif fields[0] == "RESISTANCE" and fields[1] == "RPERSQ" and layer in widths:
                ohms[layer] = float(fields[2]) / widths[layer]
    return ohms


# ----------------------------------------------------------------------------
# Routed wire per layer
# ----------------------------------------------------------------------------
def via_cuts(via):
    counts = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
    return counts


def routed_wires(block):
    dbu = block.getDbUnitsPerMicron()
    wires = {}
    via_cache = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        vias = dict.fromkeys(CUTS, 0.0)
        points = {}
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.PATH:
                layer = decoder.getLayer()
                previous = None
            elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                previous = points.get(decoder.getJunctionValue())
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT \
                    else decoder.getPoint_ext()[:2]
                point = (point[0], point[1])
                if previous is not None and layer.getName() in lengths:
                    lengths[layer.getName()] += (abs(point[0] - previous[0])
                                                 + abs(point[1] - previous[1])) / dbu
                points[decoder.getJunctionId()] = point
                previous = point
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA \
                    else decoder.getVia()
                key = (opcode, via.getName())
                if key not in via_cache:
                    via_cache[key] = via_cuts(via)
                for cut, count in via_cache[key].items():
                    if cut in cuts:
                        cuts[cut] += count
                        vias[cut] += 1.0 / count
                if previous is not None:
                    points[decoder.getJunctionId()] = previous
                bottom = via.getBottomLayer()
                layer = via.getTopLayer() if layer == bottom else bottom
        wires[clean_name(net.getName())] = (lengths, vias, cuts)
    return wires


# ----------------------------------------------------------------------------
# Non-negative least squares (Lawson and Hanson)
# ----------------------------------------------------------------------------
def nnls(matrix, target, iterations=200):
    columns = matrix.shape[1]
    scale = numpy.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    scaled = matrix / scale
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    for _ in range(iterations):
        gradient = scaled.T @ (target - scaled @ solution)
        free = ~active & (gradient > 1e-12 * numpy.abs(gradient).max(initial=1.0))
        if not free.any():
            break
        active[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(scaled[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            negative = active & (trial <= 0)
            steps = solution[negative] / (solution[negative] - trial[negative])
            solution = solution + steps.min() * (trial - solution)
            active &= solution > 1e-15
            solution[~active] = 0.0
    return solution / scale


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
def error_stats(pairs):
    if not pairs:
        return None
    estimate = numpy.array([pair[0] for pair in pairs])
    extracted = numpy.array([pair[1] for pair in pairs])
    relative = (estimate - extracted) / extracted
    return (len(pairs), numpy.median(relative), numpy.percentile(numpy.abs(relative), 90),
            estimate.sum() / extracted.sum() - 1.0)


def percent(value):
    return "%+7.1f%%" % (100 * value)


# ----------------------------------------------------------------------------
# Design set-up
# ----------------------------------------------------------------------------
# The Tech object must outlive the design, or the next Tcl command crashes
def open_design(options, path):
    global tech
    tech = Tech()
    design = Design(tech)
    design.evalTclString("set_thread_count %d" % options.threads)
    design.evalTclString("read_db {%s}" % path)
    for liberty in options.liberty:
        design.evalTclString("read_liberty {%s}" % liberty)
    if options.macros:
        design.evalTclString("source {%s}; foreach lib $macro_libs(%s) { read_liberty $lib }"
                             % (options.macros, options.corner))
    # Every database compared here has its clock tree
    if options.sdc:
        design.evalTclString("set ::clock_tree_built 1; read_sdc {%s}" % options.sdc)
    return design


def clock_nets(design):
    names = design.evalTclString(
        "set names {}; foreach net [sta::find_all_clk_nets] { lappend names [$net getName] }; "
        "join $names \\n")
    return {clean_name(name) for name in names.split("\n") if name}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_fit(options):
    design = open_design(options, options.odb)
    clocks = clock_nets(design)
    extracted = read_spef_totals(options.spef)
    wires = routed_wires(openroad.get_db_block())
    lef_ohms = lef_resistance(options.tech_lef)

    signal_rows = []
    clock_rows = []
    mix = {"signal": numpy.zeros(len(LAYERS)), "clock": numpy.zeros(len(LAYERS))}
    cuts_total = {"signal": dict.fromkeys(CUTS, 0), "clock": dict.fromkeys(CUTS, 0)}
    via_total = {"signal": 0.0, "clock": 0.0}
    for name, (lengths, vias, cuts) in wires.items():
        if name not in extracted:
            continue
        kind = "clock" if name in clocks else "signal"
        row = numpy.array([lengths[layer] for layer in LAYERS])
        mix[kind] += row
        for cut in CUTS:
            cuts_total[kind][cut] += cuts[cut]
        via_res = sum(vias[cut] * lef_ohms.get(cut, 0.0) for cut in CUTS)
        via_total[kind] += via_res
        if row.sum() < options.min_length:
            continue
        entry = (row, extracted[name][0], extracted[name][1], via_res, vias)
        (clock_rows if kind == "clock" else signal_rows).append(entry)

    print("Nets over %.0f um: %d signal, %d clock (%d clock nets in all)"
          % (options.min_length, len(signal_rows), len(clock_rows), len(clocks)))
    print()
    print("%-10s %14s %14s %12s %12s" % ("Layer", "Signal um", "Clock um", "Signal %", "Clock %"))
    for index, layer in enumerate(LAYERS):
        print("%-10s %14.0f %14.0f %12.1f %12.1f" % (
            layer, mix["signal"][index], mix["clock"][index],
            100 * mix["signal"][index] / mix["signal"].sum(),
            100 * mix["clock"][index] / mix["clock"].sum()))
    print("%-10s %14s %14s" % ("Cuts", "Signal", "Clock"))
    for cut in CUTS:
        print("%-10s %14d %14d" % (cut, cuts_total["signal"][cut], cuts_total["clock"][cut]))
    print()

    # Per-layer fit on the long signal nets
    used = [index for index, layer in enumerate(LAYERS) if mix["signal"][index] > 0]
    lengths = numpy.array([row[0][used] for row in signal_rows])
    capacitance = numpy.array([row[1] for row in signal_rows])
    wire_res = numpy.array([row[2] - row[3] for row in signal_rows])
    cap_fit = numpy.zeros(len(LAYERS))
    res_fit = numpy.zeros(len(LAYERS))
    cap_fit[used] = nnls(lengths, capacitance)
    res_fit[used] = nnls(lengths, wire_res) * 1e-3

    # Same resistance fit with the cuts free, to see what the extraction puts on a via
    via_columns = [cut for cut in CUTS if cut in lef_ohms and any(row[4][cut] for row in signal_rows)]
    free = nnls(numpy.hstack([lengths, numpy.array([[row[4][cut] for cut in via_columns]
                                                    for row in signal_rows])]),
                numpy.array([row[2] for row in signal_rows]))
    print("Cuts fitted freely: " + ", ".join("%s %.1f ohm" % (cut, value) for cut, value
                                             in zip(via_columns, free[len(used):])))
    print()
    print("%-10s %14s %14s" % ("Layer", "C pF/um", "R kohm/um"))
    for index, layer in enumerate(LAYERS):
        print("%-10s %14.5E %14.5E" % (layer, cap_fit[index], res_fit[index]))
    print()

    # Residuals of the fit, and clock nets under the signal values
    for label, rows in (("signal", signal_rows), ("clock", clock_rows)):
        if not rows:
            continue
        cap_pairs = [(row[0] @ cap_fit, row[1]) for row in rows]
        res_pairs = [(row[0] @ res_fit * 1e3 + row[3], row[2]) for row in rows]
        cap_stats = error_stats(cap_pairs)
        res_stats = error_stats(res_pairs)
        print("Fit on %-6s nets %6d   C median %s p90 %s sum %s   R median %s p90 %s sum %s" % (
            label, cap_stats[0], percent(cap_stats[1]), percent(cap_stats[2]).strip(),
            percent(cap_stats[3]).strip(), percent(res_stats[1]), percent(res_stats[2]).strip(),
            percent(res_stats[3]).strip()))

    # Averages weighted by the routed layer mix. The placement estimate has no
    # cuts, so their resistance per routed micron is added to the wire's.
    print()
    averages = {}
    for kind in ("signal", "clock"):
        weights = mix[kind] / mix[kind].sum()
        cut_res = via_total[kind] / mix[kind].sum() * 1e-3
        averages[kind] = (weights @ res_fit + cut_res, weights @ cap_fit)
        print("%-6s wire %.5E kohm/um, cuts %.5E kohm/um, C %.5E pF/um"
              % (kind, weights @ res_fit, cut_res, weights @ cap_fit))
    if clock_rows:
        direct = sum(row[1] for row in clock_rows) / sum(row[0].sum() for row in clock_rows)
        print("Clock nets over %.0f um, extracted C over routed length: %.5E pF/um"
              % (options.min_length, direct))
    print()

    # Commands
    for index, layer in enumerate(LAYERS):
        if mix["signal"][index] + mix["clock"][index] == 0 and layer != "Metal1":
            continue
        cap = cap_fit[index] if cap_fit[index] > 0 else 1e-10
        res = res_fit[index] if res_fit[index] > 0 else lef_ohms[layer] * 1e-3
        print("set_layer_rc -layer %-9s -resistance %.5E -capacitance %.5E" % (layer, res, cap))
    for kind in ("signal", "clock"):
        print("set_wire_rc  -%-14s -resistance %.5E -capacitance %.5E"
              % (kind, averages[kind][0], averages[kind][1]))
    for cut in CUTS:
        if cut in lef_ohms:
            print("set_layer_rc -via   %-9s -resistance %.2E" % (cut, lef_ohms[cut] * 1e-3))


def command_compare(options):
    design = open_design(options, options.odb)
    clocks = clock_nets(design)
    extracted = read_spef_totals(options.spef)
    if options.routed:
        routed_db = odb.dbDatabase.create()
        odb.read_db(routed_db, options.routed)
        block = routed_db.getChip().getBlock()
    else:
        block = openroad.get_db_block()
    routed = {name: sum(lengths.values()) for name, (lengths, _, _) in routed_wires(block).items()}

    print("%-24s %-12s %6s %9s %9s %9s %9s %9s %9s" % (
        "Values", "Nets", "Count", "C med", "C p90", "C sum", "R med", "R p90", "R sum"))
    scratch = tempfile.mkdtemp(prefix="correlate_")
    estimates = []
    for rc_file in options.rc:
        design.evalTclString("source {%s}" % rc_file)
        spef = os.path.join(scratch, "estimate.spef")
        design.evalTclString("estimate_parasitics -%s -spef_file {%s}" % (options.kind, spef))
        estimated = read_spef_totals(spef)
        estimates.append(estimated)
        os.remove(spef)
        for label, selected in (("signal", lambda name: name not in clocks),
                                ("clock", lambda name: name in clocks)):
            for length_label, long_only in (("all", False), ("long", True)):
                cap_pairs = []
                res_pairs = []
                for name, (cap, res) in estimated.items():
                    if name not in extracted or not selected(name):
                        continue
                    ext_cap, ext_res = extracted[name]
                    if routed.get(name, 0.0) == 0.0 or cap <= 0 or ext_cap <= 0:
                        continue
                    if long_only and routed[name] < options.min_length:
                        continue
                    cap_pairs.append((cap, ext_cap))
                    if res > 0 and ext_res > 0:
                        res_pairs.append((res, ext_res))
                cap_stats = error_stats(cap_pairs)
                res_stats = error_stats(res_pairs)
                if cap_stats is None:
                    continue
                print("%-24s %-12s %6d %9s %9s %9s %9s %9s %9s" % (
                    os.path.basename(rc_file), label + (" long" if long_only else ""),
                    cap_stats[0], percent(cap_stats[1]), percent(cap_stats[2]),
                    percent(cap_stats[3]), percent(res_stats[1]), percent(res_stats[2]),
                    percent(res_stats[3])))
    os.rmdir(scratch)

    # Nets of the largest extracted load
    if options.worst:
        print()
        print("%-48s %9s %10s" % ("Net", "Wire um", "Ext pF") +
              "".join(" %10s" % ("Est pF %d" % (index + 1)) for index in range(len(estimates))))
        largest = sorted((name for name in extracted if name not in clocks),
                         key=lambda name: -extracted[name][0])[:options.worst]
        for name in largest:
            print("%-48s %9.0f %10.4f" % (name[-48:], routed.get(name, 0.0), extracted[name][0]) +
                  "".join(" %10.4f" % estimate.get(name, (0.0, 0.0))[0] for estimate in estimates))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="correlate_parasitics.py")
parser.add_argument("command", choices=["fit", "compare"])
parser.add_argument("odb")
parser.add_argument("spef", help="extracted SPEF of the routed database")
parser.add_argument("--kind", choices=["placement", "global_routing"], default="placement")
parser.add_argument("--rc", action="append", default=[], help="Tcl file of wire values")
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--macros", help="macros.tcl of the build, for the macro Liberty")
parser.add_argument("--corner", default="slow")
parser.add_argument("--sdc")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--min-length", type=float, default=50.0, help="um of routed wire, long nets")
parser.add_argument("--worst", type=int, default=0, help="list the nets of largest load")
parser.add_argument("--tech-lef", help="technology LEF, for the cut resistance")
parser.add_argument("--routed", help="routed database, for the routed length of each net")
options = parser.parse_args(sys.argv[1:])

if options.command == "fit":
    if not options.tech_lef:
        parser.error("fit needs --tech-lef")
    command_fit(options)
else:
    if not options.rc:
        parser.error("compare needs at least one --rc file")
    command_compare(options)
