#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py  Antenna ratios of a GDS, with the SRAMs' own metal and gates
# ============================================================================
# The sign-off command's antenna check runs check_antennas on the routed
# database, which sees neither the metal nor the gates inside an SRAM. This
# check stands in for that part: it runs a stricter copy of the kit's
# antenna deck on the whole GDS.
#
# The kit's deck lets any diffusion on a net protect all of the net's gates
# once it is on the net at some layer, and then applies the limit for
# protected gates (Ant.e, 20,000). The copy counts a diffusion only from the
# layer at which the metal joins it: each layer's ratio is taken as zero
# where a diffusion is joined by that layer, and every gate is judged against
# the limit for unprotected gates (Ant.b, 200, and Ant.d, 20, for vias). The
# copy is made at run time in the output folder from the kit's deck by three
# textual changes; the check fails if any of them does not apply exactly
# once, so that a changed deck is not run unchanged.
#
# The check fails on any item of an antenna rule in the report, on a missing
# rule category (the deck did not run to its end), on a klayout error or on
# a report that cannot be read.
#
# usage: antenna_gds.py --gds FILE --top CELL --out DIR [--threads N] [--timeout S]
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = ["Ant.b_" + m for m in METALS] + ["Ant.d_" + v for v in VIAS]


def strict_deck(deck_dir, path):
    text = open(os.path.join(deck_dir, "antenna.drc")).read()
    changes = [
        # A diode flag of 0 everywhere: every gate is judged as unprotected
        ("area(d) > 0.16 ? 1 : 0", "0"),
        # Each layer's ratio sees the diffusions joined up to that layer
        ("{ var =>", '{ "d" => diode, var =>'),
        # and is zero where one is joined
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL deck: '{old}' occurs {count} times in the kit's antenna deck, expected once")
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        sys.exit(f"FAIL deck: {len(found)} script_dir lines in the kit's antenna deck, expected one")
    lines[found[0]] = f"  script_dir = '{deck_dir}'"
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


def centre(value_text):
    # A polygon or box value: '(x,y;x,y;...)' in micrometres
    points = []
    for part in value_text.replace("(", " ").replace(")", " ").replace(";", " ").split():
        if "," in part:
            x, y = part.split(",")[:2]
            try:
                points.append((float(x), float(y)))
            except ValueError:
                pass
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL input: no GDS {args.gds}")
    strict_deck(deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL run: klayout did not finish within {args.timeout} s (log {log})")
    if result.returncode != 0:
        sys.exit(f"FAIL run: klayout exited with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        sys.exit(f"FAIL run: klayout wrote no report (log {log})")

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"FAIL report: {report} cannot be read: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        sys.exit(f"FAIL report: no category {', '.join(missing)} in {report}; the deck did not run to its end")

    items = root.find("items")
    found = []
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.append((category, values))

    print(f"strict antenna deck on {args.gds}, top {args.top}: {len(categories)} categories, {len(found)} items")
    by_category = {}
    for category, _ in found:
        by_category[category] = by_category.get(category, 0) + 1
    for category in sorted(by_category):
        print(f"  {category:18s} {by_category[category]:6d}  {categories.get(category, '')}")

    # A gate over the limit at one layer is reported again at every layer
    # above it. One line for each gate: the lowest layer over the limit, its
    # cumulative ratio and the layer that adds the most.
    order = EXPECTED
    gates = {}
    for category, values in found:
        shape = next((v for v in values if "(" in v), "")
        where = centre(shape)
        ratios = {}
        for value in values:
            if "]" in value and ":" in value:
                name = value.split("]")[0].lstrip("[#")
                try:
                    ratios[name] = float(value.rsplit(":", 1)[1])
                except ValueError:
                    pass
        key = where if where else (category, len(gates))
        rank = order.index(category) if category in order else len(order)
        if key not in gates or rank < gates[key][0]:
            gates[key] = (rank, category, ratios)
    for key, (rank, category, ratios) in sorted(gates.items(), key=lambda entry: str(entry[0])):
        place = f"({key[0]:.2f}, {key[1]:.2f}) um" if isinstance(key[0], float) else "an unread place"
        layer = category.split("_", 1)[1] if "_" in category else ""
        cumulative = [v for k, v in ratios.items() if k.startswith("sum_")]
        single = {k: v for k, v in ratios.items() if k.endswith("_ratio") and not k.startswith("sum_")}
        largest = max(single.items(), key=lambda kv: kv[1]) if single else ("?", 0.0)
        ratio_text = f"ratio {max(cumulative):.1f}" if cumulative else "ratio unread"
        print(f"  FAIL gate at {place}: {category} ({layer}), {ratio_text}, most from {largest[0]} {largest[1]:.1f}")
    if found:
        print(f"FAIL {len(gates)} gates over the limit ({len(found)} items)")
        sys.exit(1)
    print("PASS no antenna item")


if __name__ == "__main__":
    main()
