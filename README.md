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

![Placed block](doc/images/grouse_mle_placed.png)

The picture shows the placed block of run 3 (before the clock tree): the
2 x 2 way-slice block at the east edge with each way's cells in its channel,
the port table and instance table in the west strip. No routed layout exists
yet.

**The block is not signed off.** It has been placed, and the flow from the
clock tree to the GDS is in development (see Status).

## Targets and measured results

Figures name the run that made them. Bench, coverage and mutant figures
come from `make test` (`signoff run signoff/grouse_mle.toml --only
lock,design,bench,coverage,mutants`) on a clean clone of commit 6912354,
whose RTL and bench equal those of 0431393. Layout figures are from the placed
database with ideal clocks and no extracted parasitics, so they are
estimates of what routing will give.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, workload | at least 35.7 Mpps | 42.02 Mpps | bench, workload |
| Lookup latency | at most 8 cycles | 7 cycles | bench, workload |
| Sweep pass at full load | at most 100 us | 60.72 us | bench, workload |
| Core clock, slow corner setup | 8.70 ns, WNS at least 0 | WNS -0.241 ns, TNS -0.70 ns (placed, ideal clocks) | run 3 |
| Hold, slow and fast corners | WNS at least 0 | -0.438 / -0.191 ns, not yet repaired | run 3 |
| Shift mode, 40 ns | met | setup +13.675 ns, hold +0.089 ns (placed) | run 3 |
| Clock insertion delay | at most 3.0 ns | 0.92 to 2.59 ns to flops, gates and macros (trial tree on run 2's placement) | run 4 |
| Outline and utilisation | 3:2, 53% | 2,304.0 x 1,534.7 um core, 53.2% | run 3 |
| Standard cells as placed | about 31,000 | 29,720 before the clock tree | run 3 |
| Static IR drop per rail | at most 2.5% | not measured yet | |
| Signals on Metal1 to Metal5 | | Metal2 to Metal5 set for signals; no routing yet | run 3 |
| Withdrawn 1024x64 macro | absent | absent from the netlist; no GDS yet | run 3 |
| RTL line and branch coverage | at least 90% | 99.3% and 99.4% | make test |
| Mutants caught | 85% of 30, 70% of 20 | 93% and 85% (28 of 30, 17 of 20; 29 of 30 in the run at 0431393) | make test |

## Status

Closed: the specification, the reference model, the full-size RTL, the
self-checking bench with twelve runs (all pass, and all pass on the
synthesised netlist from random starts and from all ones in
`signoff --only gatesim`, whose final-netlist half waits for a routed
database), coverage and mutants, the four-state reset check in Icarus
(`make xprop`), the scan flush of all 8 chains of the placed netlist
(`make scan-shift`), the
constraints of both modes, and the flow through detailed placement on the
designed floorplan, with `signoff run --early` reaching SIGNOFF PARTIAL.

Open: global routing of the placed design still overflows (38,286 in
run 3, where the channel mouths and the outer banks run out of vertical
capacity), so detailed routing, the GDS, power and IR drop, DRC and LVS have
not been run, and no sign-off verdict exists. The clock tree script with the
designed trunk has only been tried on run 2's placement (run 4). The open
items are listed in `signoff/pending`, and the runs in `runs/index.rst`.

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
| `scripts/` | Floorplan, scan and withdrawn-macro checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Block specification, interface specification, review table |
| `runs/` | Table of runs and a record of each run that decided something |
