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

The picture shows the routed block of run 9: the 2 x 2 way-slice block at
the east edge, with a channel of 372 um between the banks of each row, and
the port table and instance table in the west strip.

**The block is not signed off.** `make signoff` from a clean clone gives
SIGNOFF OPEN for run 9 (28 checks pass, slack and electrical open). Setup at the slow corner misses by 1.470 ns on 99 of
12,110 endpoints, and the electrical check finds 2 pins over the slew limit
and one over its load limit, all on the raw table read from the scheduler
into the upper channel and back. Both stand in `signoff/pending` with
their figures. Every other check of the command passes, recovery, clock-pin
slew and antennas among them, as do the project's own checks in `make
signoff`. The RTL is frozen from run 6 on (Block Specification, section
16).

## Targets and measured results

Figures name the run that made them. Bench, coverage and mutant figures come
from `make test` (`signoff run signoff/grouse_mle.toml --only
lock,design,bench,coverage,mutants`) on a clean clone of commit e8721df.
Layout figures come from the sign-off command in run 9 (extracted
parasitics, slow corner with maximum RC and fast corner with minimum RC,
5% OCV), unless the row says otherwise. The flow's own report on the final
database gives the same setup and hold figures.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, workload | at least 35.7 Mpps | 42.02 Mpps | bench, workload |
| Lookup latency | at most 8 cycles | 7 cycles | bench, workload |
| Sweep pass at full load | at most 100 us | 60.72 us | bench, workload |
| Core clock, slow corner setup | 8.70 ns, WNS at least 0 | WNS -1.470 ns, 99 of 12,110 endpoints, TNS -13.29 ns; recovery +0.548 ns | run 9 |
| Hold, slow and fast corners | WNS at least 0 | +0.222 ns slow, +0.055 ns fast (both modes) | run 9 |
| Shift mode, 40 ns | met | setup +13.03 ns, hold +0.055 ns | run 9 |
| Clock insertion delay | at most 3.0 ns | flops 1.143 to 2.158 ns, gates 0.845 to 1.737 ns, macros 1.695 to 1.881 ns (final database, extracted, `scripts/clock_insertion.tcl`) | run 9 |
| Port registers against the mean clock | within 500 ps | 0.079 ns (req_*), 0.108 ns (res_*) on the final database | run 9 |
| Clock-pin slew, typical corner | at most 150 ps | met, 50.7 ps worst | run 9 |
| Outline and utilisation | 3:2, 53% as placed | die 2,306.88 x 1,546.02 um, 53.2% as placed (55.5% routed) | run 9 |
| Standard cells as placed | about 31,000 | 29,504 placed, 32,899 routed | run 9 |
| Static IR drop per rail | at most 2.5% | 0.08% VDD, 0.05% VSS at 14.4 mW | run 9 |
| Signals on Metal1 to Metal5 | | Metal2 to Metal5, routing check passes | run 9 |
| Antennas | none over the ratio | none | run 9 |
| DRC, LVS | clean | DRC clean (kit deck, density not checked by the command); LVS clean | run 9 |
| Withdrawn 1024x64 macro | absent | absent from the final netlist and the GDS (`scripts/check_withdrawn.py`) | run 9 |
| RTL line and branch coverage | at least 90% | 99.49% and 99.54% | make test |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 95% (30 of 30, 19 of 20) | make test |

## Status

Closed: the specification, the reference model, the full-size RTL (frozen),
the self-checking bench with twelve runs (all pass on the RTL and on the
final netlist), coverage and mutants, the four-state reset check in Icarus
(`make xprop`), the scan flush of all 8 chains (`make scan-shift`), the
constraints of both modes, the frozen outline, placement, the clock tree,
the core reset's recovery, global and detailed routing with antenna
repair, the GDS, LVS, equivalence, crossings, power and IR drop, and the
hand-off views (`make views`, with the LEF abstract and the Liberty models
committed under `views/`).

The flow's wire models and timing views were fitted to the sign-off
extraction (run 7), and its final report now equals the sign-off
command's. Open: setup on the raw table read and a few clock gate enables,
and the slew and load of that net. The ECO stage (`make eco`) repairs
them on the routed block, but its detailed route leaves the clock trunk
nets with the double-spacing rule open, so it is not part of `make
signoff` (run 9 record). The fenced placement pass cannot be timing driven
while its exclusive fences stand (RSZ-2008). Mutant 105 survives and is
argued equivalent at the ports in the run 9 record. The open items are
listed in `signoff/pending`, and the runs in `runs/index.rst`.

## Building and testing

The project needs these tools on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
(`/opt/pdk` by default). Kit files are read where they are installed and
are not part of the repository.

| Command | What it does |
|---|---|
| `make test` | The CI test: model cases, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement with its checks, the checks' bad inputs, and `signoff --early` |
| `make scan-shift`, `make check-sim-cases` | Scan flush of the placed netlist, and the bad inputs of both simulation checks |
| `make synth` | Synthesis to `build/grouse_mle/1_synth.v` |
| `make place reports` | The flow through detailed placement, and timing at both corners in both modes |
| `make cts`, `make route`, `make finish` | Clock tree with its insertion report, global and detailed routing with antenna repair, and the final database, GDS, picture and timing reports |
| `make eco` | ECO stage on the routed database with its report (not part of `make signoff`, see the run 9 record) |
| `make views`, `make update-views` | Hand-off views: GDS, LEF abstract, Liberty for each corner, netlists with and without supplies, SPEF, SDC and pin map; the second copies the LEF and Liberty into `views/` |
| `make signoff` | Every result from a clean checkout to GDS, the sign-off command and the project's own checks, with a summary in `build/grouse_mle/reports/signoff_summary.txt` |
| `make check-signoff-cases` | Bad inputs of the grid current and outline checks |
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
| `tests/cases/` | Generated bench cases and the checks' bad inputs |
| `constraints/` | SDC for modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan, scan, withdrawn-macro, clock insertion, grid current and outline checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Block specification, interface specification, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
