.. ============================================================================
.. r16_sweep_pass.rst  Sweep pass at full load: event buffers and new layout
.. ============================================================================

##################################################
Run 16. Sweep Pass at Full Load and a New Layout
##################################################

The requirement bounds a sweep pass at 100 us at full lookup load, and the
Block Specification, section 14.2, derived 72 us for it. The workload run
measured this on a flush of one instance, 60.72 us in run 11, which never
reaches the bound. The new bench run ``sweep_pass`` builds the five worst
passes at full lookup load (7 requests in 20 cycles): a flush and an aging
pass that each remove 8 entries of 8 instances from every row, both again
with bad parity on the 8 count words, and a pass that clears 4,096
parity-bad entries. A flush is timed from its ok reply to the first read of
its slot as free, an aging pass by STATUS bit 2, with a register read every
1.0 to 1.5 us.

Release 1.0's RTL
=================

On release 1.0's RTL the run fails. Its lines::

    sweep pass flush: 72.20 us (between 70.40 and 72.88 us, status read every 1.00 us at most)
    sweep pass aging: 89.68 us (between 85.12 and 92.00 us, status read every 1.52 us at most)
    ERROR 1732992.1 ns, cycle 199194: sweep pass flush, bad count parity took 107.92 us at full lookup load, limit 100 us
    ERROR 2530956.1 ns, cycle 290914: sweep pass aging, bad count parity took 129.20 us at full lookup load, limit 100 us
    sweep pass parity-bad entries: 91.20 us (between 88.16 and 91.88 us, status read every 1.52 us at most)

Two waits added to the time of every row instead of overlapping the next
row. The sweep read its next row only after the last event of the current
row had been selected, so the 8 age or entry parity events of a row, one a
cycle, held up the next read. The count unit started no operation while a
count parity event waited for the arbiter, and the arbiter serves the
sweep's events first, so in an aging pass each row's age events held off
the count parity events and each of those the next decrement.

Fix
===

The sweep now moves a row's events to a second buffer and offers them from
there while it reads the next row. A retired flush's done event still
holds the next read until it is offered, so it stays between the events of
its last row and those of later rows. The count unit holds its count parity
events in a queue of 16 places, with the MAC and id of up to 2 learns in a
store beside it, and starts an operation only when the queue has a place
for it and for the operation ahead of it. Section 8 of the Block
Specification describes both buffers and section 14.2 the bound of 8,192
cycles per pass with its terms.

The review of the change (design review, section 3) simulated the RTL with
behavioural macro models and counted cycles exactly. With 8 places in the
count unit's queue, the aging pass with bad count parity took 8,518 cycles
(74.1 us), because two rows' age events held the arbiter while decrements
filled the queue (finding S2). With 16 places it takes 8,178 cycles
(71.1 us), with at most 9 places in use, and the other passes take 8,180
cycles or less. The first layout of the 8-place version was stopped in
detailed routing when this was found.

Results
=======

The bench on the changed RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passes every run, with line and
branch coverage of 99.42% and 99.40%. The table below
gives the five passes of ``sweep_pass``, read every 1.0 to 1.5 us.

=======================================  ===========  ===========
Pass at full lookup load                 Release 1.0  Run 16
=======================================  ===========  ===========
Flush, 8 entries of 8 instances a row    72.20 us     72.20 us
Aging, the same                          89.68 us     72.96 us
Flush, bad count parity                  107.92 us    72.96 us
Aging, bad count parity                  129.20 us    72.96 us
Clearing 4,096 parity-bad entries        91.20 us     60.80 us
=======================================  ===========  ===========

``bench_sweep_pass_us`` is now the longest of the five, 72.96 us, against
the limit of 100 us. The exact count of 8,178 cycles lies inside every
reading's bracket. PARITY_ERRORS ends at 4,096 in each pass with bad
parity, every event is either delivered or counted in EVENT_LOST, and
lookups keep their latency of 7 cycles.
Mutants: 29 of 30 and 18 of 20 caught in the first run, with survivors 31
(the done event's hold on the next read, slot 1), 90 (the capture of a
row's entries on every cycle) and 105 (known, argued equivalent in run 9's
record).

Not checked: the bench reads the pass time through the ring, so it cannot
tell 8,178 cycles from 8,518, and no test holds a pass to 8,192 cycles.

Layout
======

The RTL change needs a new layout, so the block was built again from
synthesis in the frozen outline with ``make finish THREADS=8`` from an
empty build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed on the same build. The same build also carries the shift
constraints' new timing of ``scan_en`` and the flow's hold repair of it.

Synthesis gives 24,865 cells with 5,626 flip-flops and 129 clock gates,
against 24,028 cells in run 11. Placement holds 30,548 standard cells at
54.5% of the core, against 29,504 and 53.2% in run 9. The routed block has
34,403 standard cells, 1,492 more than run 11, with 1,506 clock buffers and
654 hold and repair buffers. The detailed route reached 0 markers in its
stages (23,136 markers after the first iteration). The stage times were
215 s for global placement, 473 s for global routing with its repair and
1,805 s for the detailed route.

The ECO stage found one long path after the detailed route. A read data
register of the configuration port, ``u_scheduler.cfg_mac_rsp_data[40]``,
drove 0.40 pF and its parity tree's first gate another 0.40 pF, with 2.5 ns
and 5.2 ns slews, so ``u_control.u_config.state[14]`` missed by 5.265 ns
on the extracted wires. The placement and global-route estimates had not
seen it. Round 1 buffered and upsized the two nets and rerouted 174 nets,
leaving -0.020 ns on one endpoint, and round 2 resized one cell and
rerouted 8 nets.

==========================  ==========  ===========
ECO stage, slow setup       WNS ns      TNS ns
==========================  ==========  ===========
Detailed route              -5.265      -30.817
Round 1, rerouted           -0.020      -0.020
Round 2, rerouted           +0.031      0
==========================  ==========  ===========

Sign-off
========

The sign-off command passed 29 checks and failed one, ``rebuilt``, because
the committed Liberty models were still release 1.0's. They were copied
from this build (``make update-views``) and ``runs/signoff.csv`` was
written by the run. Its line::

    SIGNOFF FAIL grouse_mle (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Every project check passed: scan flush, four-state reset check, withdrawn
macro, clock insertion, grid current and outline. The figures below are
the sign-off command's, against run 11.

================================  ===============  ===============
Figure                            Run 11           Run 16
================================  ===============  ===============
Setup, slow / typical / fast      +0.079 / +2.679  +0.031 / +3.043
                                  / +3.409 ns      / +3.669 ns
Worst setup path                  init_busy to     init_busy to
                                  bank A_DIN[21]   bank A_DIN[45]
Hold, fast / slow                 +0.055 / +0.220  +0.058 / +0.219
Shift setup, slow                 +13.035 ns       +9.203 ns
Shift hold, fast                  +0.055 ns        +0.061 ns
Timed endpoints                   24,385           33,686
Power                             14.44 mW         15.43 mW
IR drop, VDD                      0.083%           0.060%
Wire length                       3.995 m          4.165 m
Cell area                         637,952 um2      690,998 um2
bench_sweep_pass_us               60.72            72.96
================================  ===============  ===============

The worst shift setup path is now ``scan_en`` to the SCE pin of a clock
gate (``u_control.u_event_fifo.memory[2][65]``), with 9.203 ns to spare at
the slow corner, and the SE and SCE pins are timed endpoints in shift. The
crossings check passes with ``test_mode`` alone listed as static.
Utilisation as placed rose by 1.3 points in the frozen outline, to 54.5%,
against the specification's 53%.
