# GROUSE-MLE

GROUSE-MLE is the VPLS MAC learning and lookup engine of the carrier access
chip. For every frame it looks up the destination and the source in a
four-way hashed table of 4,096 entries, returns a 24-bit forwarding result
7 cycles after the request, and learns, moves or refreshes the source. A
sweep ages entries and flushes pseudowires in the table slots that lookups
leave free, and a ring node on its own 25 MHz clock carries configuration,
flush commands and learn and age events. The block is one flat level,
`grouse_mle`, in IHP SG13G2 at 115 MHz, with eight 512x64, one 512x16 and
one 256x32 single-port SRAMs.

![Routed block](doc/images/grouse_mle_routed.png)

The picture shows the routed block of run 10: the 2 x 2 way-slice block at
the east edge, with a channel of 372 um between the banks of each row, and
the port table and instance table in the west strip.

**Release 1.1 is signed off at `grouse_mle`.** `make signoff THREADS=8` on a
clean clone of commit 819f457 with an empty `build/` gives SIGNOFF PASS at
`grouse_mle` (run 15: 30 checks pass, record among them; lock, frozen,
levels and faults not applicable) with every stage built afresh, and every
project check in it passes: the scan flush of all 8 chains, the four-state
reset check, the withdrawn-macro check, clock insertion, grid current and
outline. Its figures equal release 1.0's (runs 10 and 11). The RTL is
frozen from run 6 on (Block Specification, section 16). ECO 1, the
instance flush, missed after three attempts, is not signed off and is not
in release 1.1 (see ECO 1 below).

## Targets and measured results

Figures name the run that made them. Layout, bench, coverage and mutant
figures come from the sign-off command in run 11 (`make signoff` on a clean
clone of commit 8dd6426 with an empty build folder, extracted parasitics,
slow corner with maximum RC and fast corner with minimum RC, 5% OCV), unless
the row says otherwise. Run 11 repeats every figure of the release run
(run 10) exactly, and run 15 (release 1.1, commit 819f457) repeats run 11's. The flow's own report on
the final database gives the same setup figure and hold within 1 ps.

Every slack figure and the three timing models rest on revision 0.1.3 of
the kit's standard-cell Liberty, the copy in the installed flow that the
sign-off command times with. The kit installs revision 0.1.4, which puts the
worst setup path of run 6's final database 0.094 ns later (-2.850 ns against
-2.756 ns with its SPEF, run 7's record), more than the release's setup
margin of 0.079 ns.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, workload | at least 35.7 Mpps | 42.02 Mpps | runs 10 and 11, bench workload |
| Lookup latency | at most 8 cycles | 7 cycles | runs 10 and 11, bench workload |
| Sweep pass at full load | at most 100 us | 60.72 us | runs 10 and 11, bench workload |
| Core clock, slow corner setup | 8.70 ns, WNS at least 0 | WNS +0.079 ns (u_scheduler.init_busy to u_way[1].u_bank1 A_DIN[21]); recovery +0.529 ns | runs 10 and 11 |
| Setup, typical and fast corners | WNS at least 0 | +2.679 ns typical, +3.409 ns fast | runs 10 and 11 |
| Hold, slow, typical and fast corners | WNS at least 0 | +0.220, +0.116 and +0.055 ns (both modes) | runs 10 and 11 |
| Shift mode, 40 ns | met | setup +13.035 ns slow, hold +0.055 ns fast | runs 10 and 11 |
| Slew, load and fanout | Liberty limits | no pin over (worst slew 0.521 ns against 0.595 ns on a macro pin) | runs 10 and 11 |
| Clock insertion delay | at most 3.0 ns | flops 1.143 to 2.162 ns, gates 0.845 to 1.739 ns, macros 1.699 to 1.857 ns (final database, extracted, `scripts/clock_insertion.tcl`) | runs 10 and 11 |
| Port registers against the mean clock | within 500 ps | 0.315 ns worst at the slow corner (sign-off clocks check); 0.087 ns (req_*) and 0.110 ns (res_*) by `scripts/clock_insertion.tcl` | runs 10 and 11 |
| Clock-pin slew, typical corner | at most 150 ps | 50.7 ps worst | runs 10 and 11 |
| Outline and utilisation | 3:2, 53% as placed | die 2,306.88 x 1,546.02 um, 53.2% as placed (55.5% routed) | runs 9, 10 and 11 |
| Standard cells as placed | about 31,000 | 29,504 placed (run 9), 32,911 routed (run 10) | runs 9, 10 and 11 |
| Static IR drop per rail | at most 2.5% | 0.083% VDD, 0.049% VSS at 14.44 mW | runs 10 and 11 |
| Signals on Metal1 to Metal5 | | Metal2 to Metal5, routing check passes | runs 10 and 11 |
| Antennas | none over the ratio | none | runs 10 and 11 |
| DRC, LVS | clean | DRC clean (kit deck, 590 rules, density not checked by the command); LVS clean | runs 10 and 11 |
| Withdrawn 1024x64 macro | absent | absent from the final netlist and the GDS (`scripts/check_withdrawn.py`) | runs 10 and 11 |
| RTL line and branch coverage | at least 90% | 99.49% and 99.54% | runs 10 and 11 |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (30 of 30, 19 of 20) | runs 10 and 11 |

## Status

Closed: the specification, the reference model, the full-size RTL (frozen),
the self-checking bench with twelve runs (all pass on the RTL, the
synthesised and the final netlist), coverage and mutants, the four-state
reset check in Icarus (`make xprop`), the scan flush of all 8 chains (`make
scan-shift`), the constraints of both modes, the frozen outline, placement,
the clock tree, the core reset's recovery, global and detailed routing with
antenna repair, the ECO stage, the GDS, LVS, equivalence, crossings, power
and IR drop, and the hand-off views (`make views`, with the LEF abstract and
the Liberty models committed under `views/`).

The ECO stage repairs the routed block on its extracted parasitics in two
rounds, rerouting only the nets that it changes (run 10 record). The
fenced placement pass is not timing driven while its exclusive fences
stand (RSZ-2008, run 9 record). Mutant 105 survives and is argued
equivalent at the ports in the run 9 record. `signoff/pending` holds one
row, eco1-route, the misses of ECO 1, and the runs are listed in
`runs/index.rst`.

## Release 1.0

The release run is run 10: `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on a clean clone of commit a380bd0, with the build of runs 9 and 10 copied
in, so that every stage up to the detailed route was taken from its content
stamp and the ECO stage's repair steps ran again with the same result
(run 10 record). Its verdict is SIGNOFF PASS, and `runs/signoff.csv` was
renewed from it. `signoff run signoff/grouse_mle.toml --release` on its
results gives SIGNOFF PASS (31 checks passed, record among them; frozen, levels and
faults not applicable).

Closed at this release: every check of the sign-off command and every
project check, with nothing left in `signoff/pending`. The views of the
release (`make views`) are the GDS (53.1 MB), the LEF abstract (40 kB,
committed), the Liberty models of the slow, typical and fast corners
(127 kB each, committed), the netlists with and without supplies (4.5 and
5.5 MB), the SPEF (44.6 MB), the SDC of each mode (86 kB) and the pin map.
Still open, none of them a sign-off item: the fenced placement pass is not
timing driven (RSZ-2008), mutant 105 survives and is argued equivalent,
and the ECO stage's `GRT-0703` on trial A's second round was not traced
(records 9 and 10). The integration notes are in `doc/integration.rst`.

## Release 1.1

The release run is run 15: `make signoff THREADS=8` on a clean clone of
commit 819f457 with an empty `build/` and an empty `HOME` (4,245 s). Its
verdict at `grouse_mle` is SIGNOFF PASS, with every project check passing,
and 92 of its 93 figures equal run 11's (the other is the RTL simulation's
wall time). `signoff run signoff/grouse_mle.toml --release` on its results also gives
SIGNOFF PASS (30 checks; lock, frozen, levels and faults not applicable).
At `grouse_mle_eco1` there is no verdict: ECO 1
has no final database, so the level was not signed off (`signoff/pending`,
row eco1-route). Release 1.1 is therefore release 1.0's layout and views
with ECO 1's patches, records and open items; the chip keeps integrating
release 1.0's views (`doc/integration.rst`, section 10).

## ECO 1

ECO 1 adds FLUSH_INSTANCE (opcode 13), which flushes every dynamic entry of
one instance except those of a spared id in one slot and one sweep pass
(Block Specification, section 17; Interface Specification, section 5).
Release 1.0's sources stay as they are. The change is kept as patches in
`eco/` (RTL, model and bench), which `make eco1-source` applies to a copy
under `build/grouse_mle_eco1/src/`; synthesis of the copy is the reference
netlist. The layout change is a gate-level patch (`eco/eco1_patch.sv` and
its taps in `eco/eco1_taps.tcl`) that `flow/eco1_patch.tcl` applies to
release 1.0's final database, with the level `grouse_mle_eco1` signed off
by `signoff/grouse_mle_eco1.toml` (the same limits, a `[frozen]` table and
goals of its own).

**ECO 1 is not signed off, and release 1.1 does not carry it.** Its three
attempts as a layout change of release 1.0 missed (run 12 to run 14
records), and the misses stand in `signoff/pending` (row eco1-route). What
stands: the bench of the patched copy passes (16 of 16 runs; workload
41.73 Mpps, 7 cycles, 60.64 us) with line and branch coverage of 99.51% and
99.56% and 29 of 30 and 19 of 20 mutants caught (survivors 22 and 105);
the equivalence check against the reference netlist passes on the patched
databases of all three attempts. The layout does not close: the patch adds
about 2,500 cells and changes about 3,000 nets in channels that the
released route already fills. Routed with every other wire held, the
changed nets detour and setup misses by 27 ns; with every wire free, the
detailed route stops near 2,000 markers (run 14 record, Conclusion). The
instance flush needs a new placement and a full route of the patched
netlist.

| ECO 1 target | Limit or goal | Best figure | Run |
|---|---|---|---|
| Core clock, slow corner setup | WNS at least 0 | -3.684 ns on the placement estimate before the route (trial 9), -2.294 ns with branch isolation (trial 10, not routed); -27.249 ns (TNS -3,613.5 ns) routed with held wires; -5.307 ns after a repair round (run 13) | runs 13 and 14 |
| Setup from u_scheduler.init_busy | reported before and after | +0.079 ns in release 1.0 (run 11); -2.712 ns routed (run 14), -3.495 ns (run 13) | runs 11, 13 and 14 |
| Detailed route markers | 0 | 533 (run 13, held wires); 869 (run 14, held wires); 1,969 after 11 iterations, stopped (run 14, wires free) | runs 13 and 14 |
| Global route overflow | 0 | 326 (run 13), 640 (run 14), changed nets only | runs 13 and 14 |
| Equivalence with the patched RTL | pass | 6 of 6 on every attempt's patched database | runs 12 to 14 |
| Bench, rate, latency, sweep pass | 16 runs; 35.7 Mpps, 8 cycles, 100 us | 16 of 16; 41.73 Mpps, 7 cycles, 60.64 us | run 14 |
| RTL line and branch coverage | at least 90% | 99.51% and 99.56% | run 14 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 95% (29 of 30, 19 of 20) | run 14 |
| Goals: cells added, removed, resized, moved; nets rerouted | 2,522, 3, 58, 58; 3,187 | 2,514, 3, 0, 0; 2,983 before the route (count of run 14's trial 9, not a sign-off figure) | run 14 |

## Building and testing

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
(`/opt/pdk` by default). Kit files are read where they are installed and
are not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The CI test: model cases, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement with its checks, the checks' bad inputs, `signoff --early`, and for ECO 1 the patched copy with `signoff --only lock,design,bench` at `grouse_mle_eco1` |
| `make scan-shift`, `make check-sim-cases` | Scan flush of the placed netlist, and the bad inputs of both simulation checks |
| `make synth` | Synthesis to `build/grouse_mle/1_synth.v` |
| `make place reports` | The flow through detailed placement, and timing at both corners in both modes |
| `make cts`, `make route`, `make finish` | Clock tree with its insertion report, global and detailed routing with antenna repair, and the ECO stage, final database, GDS, picture and timing reports |
| `make eco` | ECO stage on the routed database: two rounds of repair on extracted parasitics, each rerouting only the nets that it changed, with the report `build/grouse_mle/reports/5_eco.txt` (part of `make finish` and `make signoff`) |
| `make views`, `make update-views` | Hand-off views: GDS, LEF abstract, Liberty for each corner, netlists with and without supplies, SPEF, SDC and pin map; the second copies the LEF and Liberty into `views/` |
| `make signoff` | Every result from a clean checkout to GDS, the sign-off command and the project's own checks, with a summary in `build/grouse_mle/reports/signoff_summary.txt` |
| `make check-signoff-cases` | Bad inputs of the grid current and outline checks |
| `make eco1-source`, `make eco1-synth`, `make eco1-xprop`, `make test-eco1` | ECO 1: the patched copy, its reference synthesis to `build/grouse_mle_eco1/1_synth.v`, its four-state reset check and its bench |
| `make eco1-patch`, `make eco1-layout`, `make eco1-views`, `make signoff-eco1` | ECO 1 on release 1.0's final database: the patch (`flow/eco1_patch.tcl`), the fanout trees and timing-driven placement of the new cells (`flow/eco1_place.py`), their repair before the route (`flow/eco1_size.py`), the route of the changed nets with the other wires held (`flow/eco1_route.py`), the repair rounds, final database and GDS, the views, and the ECO level's sign-off run with the project checks |
| `python3 model/gen_cases.py --check` | Regenerates the bench's cases and compares them with `tests/cases/` |

`build/` holds every result and can be a link to a cache folder. Each flow
stage saves a database and is redone only when the content of its inputs
changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench (Verilator) |
| `model/` | Reference model and case generator |
| `eco/` | ECO 1: patches of the RTL, model and bench, and the gate-level patch with its taps |
| `tests/cases/` | Generated bench cases and the checks' bad inputs |
| `constraints/` | SDC for modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan, scan, withdrawn-macro, clock insertion, grid current and outline checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Block specification, interface specification, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `views/` | Committed LEF abstract and Liberty models of release 1.0 |
