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

The picture shows the routed block of run 18: the 2 x 2 way-slice block at
the east edge, with a channel of 372 um between the banks of each row, and
the port table and instance table in the west strip.

**Run 18 gives SIGNOFF PASS at `grouse_mle`, and one project check, the
antenna check on the GDS, fails on two standard-cell nets.** Run 18 keeps
release 1.2's RTL, placement and clock tree, and routes the block again
with an antenna diode beside every SRAM input and every gate that an SRAM
output drives. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built it
from an empty `build/` on commit 1165b90; its sign-off run failed only the
`rebuilt` check, since the committed timing models were release 1.2's. With
the new models committed (2b2a064), `signoff run signoff/grouse_mle.toml
--only rebuilt` passes and `--release` gives SIGNOFF PASS (31 checks,
record among them; frozen, levels and faults not applicable). That commit
also changed comments in three flow scripts, so `make` on run 18's build
redoes the route from the global route. Every other project check in
`make signoff` passes: the scan flush of all 8 chains, the four-state reset
check, the withdrawn-macro check, clock insertion, grid current and outline.
The antenna check on the GDS (`scripts/antenna_gds.py`, below) finds 4
gates on 2 nets over the ratio of 200: 202.3 at Metal3 on the input of the
hold buffer `hold21054` and 200.1 at Metal4 on the input of `fanout20364`.
On release 1.2's layout it found 8 gates on 3 nets, up to 244.9 on the
address net of both SRAMs of way 3 (run 18 record). ECO 1, the instance
flush, is not signed off and is not in the block (see ECO 1 below).

The sign-off command's antenna check runs `check_antennas` on the routed
database, which sees neither the metal nor the gates inside an SRAM, and
the kit's own antenna deck counts a diffusion as protection once any layer
joins it. `scripts/antenna_gds.py` stands in for that part: it runs a copy
of the kit's deck that counts a diffusion only from the layer that joins
it, on the whole GDS with the SRAMs' own layout, as the step `antenna_gds`
of `make signoff`. No row in `signoff/pending` stands for it, since the
sign-off command's own check passes.

Every slack figure and the three timing models rest on revision 0.1.3 of
the kit's standard-cell Liberty, the copy in the installed flow that the
sign-off command times with. The kit installs revision 0.1.4, which puts the
worst setup path of run 6's final database 0.094 ns later (-2.850 ns against
-2.756 ns with its SPEF, run 7's record). That difference is less than
run 18's setup margin of 0.172 ns; run 18's database was not timed with
revision 0.1.4.

## Targets and measured results

Figures come from the sign-off command in run 18 (`make signoff` on a build
from an empty folder, extracted parasitics, slow corner with maximum RC and
fast corner with minimum RC, 5% OCV), unless the row says otherwise. The
flow's own report on the final database gives the same setup and hold
figures within 1 ps, except the fast corner's setup (3.648 ns against
3.658 ns).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, workload | at least 35.7 Mpps | 42.02 Mpps | 18, bench workload |
| Lookup latency | at most 8 cycles | 7 cycles | 18, bench workload and sweep_pass |
| Sweep pass at full load | at most 100 us | 72.96 us, the longest of the five passes of the bench run, none with learns (aging with 8 entries of 8 instances a row and bad count parity, also aging with good parity and flush with bad parity), read through the ring every 1.0 to 1.5 us | 18, bench sweep_pass |
| Core clock, slow corner setup | 8.70 ns, WNS at least 0 | WNS +0.172 ns (u_background.u_sweep.ev_sweep_valid to the GATE pin of clock_gate_95); recovery +0.378 ns | 18 |
| Setup, typical and fast corners | WNS at least 0 | +3.034 ns typical, +3.658 ns fast | 18 |
| Hold, slow, typical and fast corners | WNS at least 0 | func +0.250, +0.146 and +0.056 ns; shift +0.262, +0.158 and +0.076 ns | 18 |
| Shift mode, 40 ns | met | setup +9.076 ns slow (scan_en to a flop's SCE pin), hold +0.076 ns fast | 18 |
| Slew, load and fanout | Liberty limits | no pin over (worst slew 0.592 ns against 0.595 ns on u_way[1].u_bank1 A_BM[41]; fanout counted without antenna diodes) | 18 |
| Clock insertion delay | at most 3.0 ns | flops 1.178 to 2.144 ns, gates 0.876 to 1.717 ns, macros 1.697 to 1.773 ns (final database, extracted, `scripts/clock_insertion.tcl`) | 18 |
| Port registers against the mean clock | within 500 ps | 0.269 ns worst at the slow corner (sign-off clocks check); 0.173 ns (req_*) and 0.200 ns (res_*) by `scripts/clock_insertion.tcl` | 18 |
| Clock-pin slew, typical corner | at most 150 ps | 46.0 ps worst | 18 |
| Outline and utilisation | 3:2, 53% as placed | die 2,306.88 x 1,546.02 um (frozen), 54.5% as placed (57.5% routed) | 18, `scripts/check_outline.py` |
| Standard cells as placed | about 31,000 | 30,548 placed, 37,609 routed (3,387 of them antenna diodes) | 18 |
| Static IR drop per rail | at most 2.5% | 0.060% VDD, 0.040% VSS at 15.45 mW | 18 |
| Signals on Metal1 to Metal5 | | Metal2 to Metal5, routing check passes | 18 |
| Antennas | none over the ratio | sign-off (`check_antennas`): none. GDS with the SRAMs' layout (`scripts/antenna_gds.py`): **2 nets over 200, a miss**: 202.3 at Metal3 (input of hold21054, net slot_write_data[22]) and 200.1 at Metal4 (input of fanout20364, net net20327) | 18 |
| DRC, LVS | clean | DRC clean (kit deck, density not checked by the command); LVS clean | 18 |
| Withdrawn 1024x64 macro | absent | absent from the final netlist and the GDS (`scripts/check_withdrawn.py`) | 18 |
| RTL line and branch coverage | at least 90% | 99.42% and 99.40% | 18 |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (30 of 30, 19 of 20) | 18 |

## Status

Closed: the specification, the reference model, the full-size RTL, the
self-checking bench with twelve runs (all pass on the RTL, the synthesised
and the final netlist), coverage and mutants, the four-state reset check in
Icarus (`make xprop`), the scan flush of all 8 chains (`make scan-shift`),
the constraints of both modes, the frozen outline, placement, the clock
tree, the core reset's recovery, global and detailed routing with antenna
repair and diodes at the SRAMs, the ECO stage, the GDS, LVS, equivalence,
crossings, power and IR drop, and the hand-off views (`make views`, with
the LEF abstract and the Liberty models committed under `views/`).

The RTL was frozen at run 6 and changed once after it, for the event
buffers (Block Specification, section 16; run 16 record). The flow puts an
sg13g2_antennanp beside each of the 2,518 SRAM inputs on a signal net and
each of the 560 gates that an SRAM output drives, after the repair at global
route (`flow/diodes.tcl`; in run 18 at a mean of 22.9 um and 12.0 um from
the pin). The ECO stage repairs the routed block on its extracted
parasitics in three rounds, rerouting only the nets that it changes, and
adds diodes for SRAM pins that its repair moved. Open:

- The antenna check on the GDS fails on two standard-cell nets, at 202.3
  and 200.1 against 200 (run 18). `check_antennas` reads them at 198.5 and
  199.5, since it leaves out the Metal1 inside the cells, and
  `repair_antennas` with a margin of 20% or 50% gave them no diode.
- Each ECO round adds another diode for an SRAM input whose diode was
  legalised more than 60 um from it: in run 18, 21 inputs have their
  nearest diode 60 to 75 um away, and their nets carry up to 3 diodes more
  than SRAM pins.
- Utilisation as placed is 54.5%, 1.5 points above the specification's
  53%, because the event buffers were added inside the frozen outline.
- The bench reads a pass's time through the ring to about 1.5 us, so no
  test holds a pass to the 8,192 cycles of section 14.2 (review row S2).
- No bench run makes moves during a pass with bad count parity, which
  section 14.2 bounds at 10,240 cycles (89.0 us, review row S4).
- Mutant 105 survives and is argued equivalent at the ports in the run 9
  record.
- The fenced placement pass is not timing driven while its exclusive
  fences stand (RSZ-2008, run 9 record).
- `signoff/pending` holds one row, eco1-route, the misses of ECO 1.

The runs are listed in `runs/index.rst`, and the integration notes are in
`doc/integration.rst`.

## ECO 1

ECO 1 adds FLUSH_INSTANCE (opcode 13), which flushes every dynamic entry of
one instance except those of a spared id in one slot and one sweep pass
(Block Specification, section 17; Interface Specification, section 5).
**ECO 1 is not signed off, and neither release 1.2 nor run 18 carries it.** Its three
attempts as a gate-level patch of release 1.0's routed database missed:
the patch adds about 2,500 cells and changes about 3,000 nets in channels
that the released route already fills (runs 12 to 14, and the row
eco1-route in `signoff/pending`). The instance flush needs a new placement
and a full route of the patched netlist.

Its patches of the RTL, model and bench stay in `eco/`, and
`eco/rtl.patch` and `eco/tb.patch` apply to the current sources, event
buffers included. `make -f Makefile -f flow/eco1.mk test-eco1` builds the
patched copy under `build/grouse_mle_eco1/src/` and runs its bench at
`grouse_mle_eco1`; neither is part of `make test` or `make signoff`. The
gate-level patch (`eco/eco1_patch.sv`, `eco/eco1_taps.tcl`) and its layout
stages (`flow/eco1_layout.mk`, `flow/eco1_*.py`, `flow/eco1_patch.tcl`)
work on release 1.0's final database and run at commit 7933216, where the
Makefile includes them.

## Building and testing

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
(`/opt/pdk` by default). Kit files are read where they are installed and
are not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The CI test: model cases, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement with its checks, the checks' bad inputs (the GDS antenna check's among them) and `signoff --early` |
| `make scan-shift`, `make check-sim-cases` | Scan flush of the placed netlist, and the bad inputs of both simulation checks |
| `make synth` | Synthesis to `build/grouse_mle/1_synth.v` |
| `make place reports` | The flow through detailed placement, and timing at both corners in both modes |
| `make cts`, `make route`, `make finish` | Clock tree with its insertion report, global and detailed routing with the SRAMs' diodes and antenna repair, and the ECO stage, final database, GDS, picture and timing reports |
| `make eco` | ECO stage on the routed database: three rounds of repair on extracted parasitics, each rerouting only the nets that it changed, with the report `build/grouse_mle/reports/5_eco.txt` (part of `make finish` and `make signoff`) |
| `make views`, `make update-views` | Hand-off views: GDS, LEF abstract, Liberty for each corner, netlists with and without supplies, SPEF, SDC and pin map; the second copies the LEF and Liberty into `views/` |
| `make signoff` | Every result from a clean checkout to GDS, the sign-off command and the project's own checks, the GDS antenna check among them, with a summary in `build/grouse_mle/reports/signoff_summary.txt` |
| `make antenna-gds`, `make check-antenna-cases` | The antenna check on the final GDS (about 10 minutes with `THREADS=8`), and its three small layouts, two of which it must fail |
| `make check-signoff-cases` | Bad inputs of the grid current and outline checks |
| `make -f Makefile -f flow/eco1.mk eco1-source`, `eco1-synth`, `eco1-xprop`, `test-eco1` | ECO 1, by hand: the patched copy, its reference synthesis to `build/grouse_mle_eco1/1_synth.v`, its four-state reset check and its bench |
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
| `scripts/` | Floorplan, scan, withdrawn-macro, clock insertion, grid current, outline and GDS antenna checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Block specification, interface specification, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `views/` | Committed LEF abstract and Liberty models of run 18 |
