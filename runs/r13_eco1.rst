.. ============================================================================
.. r13_eco1.rst  ECO 1, second attempt on run 11's final database
.. ============================================================================

########################
Run 13. ECO 1, Attempt 2
########################

Run 12 (attempt 1) proved the gate-level patch but its detailed route did
not converge. This attempt started from the causes found in run 12's
database and changed the patch, the placement of the new cells and the
route of the changed nets, each a stage of its own:

- ``flow/eco1_patch.tcl`` applies the patch and writes the netlist
  database ``5_patch_net.odb`` (no placement or routing any more);
- ``flow/eco1_place.py`` builds the fanout trees and places the new cells
  (``5_patch_place.odb``);
- ``flow/eco1_route.py`` routes the changed nets with every other wire held
  (``5_patch.odb``);
- the release's repair rounds, final database, GDS and views follow, as in
  run 12's plan (``make eco1-layout``).

All figures below are from this run on this machine, with 8 threads.

Causes found in run 12's database
=================================

Three probes were run on run 12's placed database (trial H) before any
change was made.

- **New pins under released wires.** For each signal pin of a new cell, a
  script looked for a Metal2 track over the pin that no kept wire covers:
  2,101 of the 7,418 pins (on 1,278 of the 1,996 cells) had none, so the
  detailed router could reach them only by ripping up released wires,
  which then had to be routed again. This is why run 12's iteration 0 met
  31,860 to 43,263 markers for 2,441 nets.
- **Fanout.** The patched netlist had 229 nets above the fanout limit of 8
  (antenna diodes aside): the patch's own broadcasts of the slot fields
  (up to 36 loads), the released nets that it taps (the slot ids, the
  entry registers' outputs, up to 22 loads), ``scan_en`` (49) and the
  reset leaf net that the new flip-flops share (48), and the four new slot
  clock leaves (10 each). Left to the repair rounds these would have added
  several hundred buffers; sign-off's electrical check fails on each.
- **The flush-done event.** Run 12's setup estimate of -5.53 ns ran from
  ``u_scheduler.init_busy`` through the old D net of
  ``flush_done_pending`` into the patch. The release loads the done event
  when ``event_done_load`` holds, and the event FIFO's ready input is tied
  to 1, so the same decision can be taken from registers alone.

Patch, second version
=====================

- ``eco/eco1_patch.sv`` takes the done event from ``select_valid``,
  ``event_pending`` and ``flush_done_pending`` (the release's
  ``event_done_load`` with its ready input at 1) and the first pending
  slot, as the RTL patch does. Yosys maps it to 2,000 cells.
- ``flow/eco1_place.py`` gives each net over the fanout limit a buffer tree
  (``sg13g2_buf_2``, recursive bisection of the loads by place): 232 nets,
  366 buffers; a released net keeps its released loads, and where they
  already fill it the ones nearest the new loads go behind the first
  buffer (11 loads). The 40 slot flip-flops share six clock leaves of at
  most 8 flops on a new trunk buffer, because their clock source would
  otherwise drive nine.
- Equivalence against the reference netlist: PASS (6 of 6 items) on the
  placed database of trial 5 below (``signoff run --only equiv``).

With this patch the stage adds 2,384 cells (2,000 mapped cells, 366 tree
buffers, six leaf buffers, one trunk buffer and 11 inverters and copies at
the taps), removes 3 buffers and changes 2,834 nets. The goals in
``signoff/grouse_mle_eco1.toml`` were set from these counts before the
layout ran.

Placement and routing trials
============================

Each trial was judged at the global route and in the detailed route's
first iterations. Trials 1 to 4 were stopped or failed; trial 5 is the
committed method, and make then ran it again with the same figures.

=====  ==================================================  ==================================================
Trial  Change                                              Result
=====  ==================================================  ==================================================
1      Global placement of the new cells (released cells   Global route: overflow 0, but the special wires
       locked, density 0.6), then a legaliser that puts    took only 2% of the Metal2 capacity where they use
       every used pin under an open Metal2 track; the      14%. Detailed route: 80,535 markers at iteration
       other nets' wires held as special wiring            0 against the held wires; stopped
2      Held wires also given to the global router as       Global route only: overflow 1,081 (2,219 with the
       obstructions; adjustments 0.15 / 0.10 / 0.05 /      release's adjustments), all where the new cells
       0.05 (Metal2 to Metal5) in place of the release's   packed into the lower channel. Not routed
       0.40 / 0.30 / 0.10 / 0.10
3      Routing cells whose kept wires use more than 40%    Global route overflow 258; detailed route 22,757
       of the Metal2 and Metal3 tracks closed to the       markers at iteration 0, 997 at 6 and 830 at 12;
       placer and the legaliser, and a pin budget per      stopped
       cell (a quarter of its free tracks)
4      As 3, with the new flip-flops anchored at the       Global route overflow 251; 791 markers after 8
       released flip-flops of their clock source           iterations, then the router stopped with a
                                                           segmentation fault writing the access points of
                                                           pins on special nets
5      As 4, with each used pin needing an open track      Global route overflow 326; detailed route 24,060
       over the whole row and as many open tracks as       markers at iteration 0, 749 at 4, 456 at 16 and
       pins, and the held nets' pins disconnected for the  533 at 20 (the last), in 27.6 min; no net left
       detailed route                                      without a wire
=====  ==================================================  ==================================================

Trial 5 placed the 2,384 new cells with a mean move of 22.9 um (largest
250 um) from their global placement, with every used pin under an open
Metal2 track by the stage's own check, and closed 9,954 crowded routing
cells to them. The global route of the 2,834 changed nets ended with an
overflow of 326 and 1.64 m of wire, against 0.61 m in trial 1, where the
global router did not see the held wires (on another placement): the held
wires force long detours.

.. figure:: r13_eco1_placement.png

   New cells of trial 5 (blue) on run 11's final database (released cells
   grey), with the routing cells where the global route overflowed (red).
   Written by ``scripts/eco1_placement_image.py`` from
   ``5_patch_place.odb`` and ``reports/5_patch_congestion.rpt``.

The overflow lies in one band along the lower edge of the middle SRAMs and
over the 256x32 SRAM, where the changed nets from the request stage and the
learn unit in the west cross to the new logic in the lower channel on
Metal4 and Metal5. Of the 533 markers left after the detailed route, 268
are Metal2 shorts or spacing between new wires and held wires near new
pins, 3 are between new wires alone, and 262 lie on Metal4, Via4 and
Metal5 along the lower edge of the middle SRAMs (y 578 to 620 um), against
the SRAMs' supply pins and straps, held wires and other new wires. The
held wires could not give way.

Coverage and mutants
====================

``eco/tb.patch`` gained a case in ``eco_resets``: a core reset swept
through 20 phases while hosts relearn on the spared id of an instance
flush, with the learn queue full. ``signoff run
signoff/grouse_mle_eco1.toml --only lock,design,bench,coverage,mutants``
then gave: bench 16 of 16 runs (workload 41.73 Mpps, 7 cycles, 60.64 us),
line coverage 99.50%, branch coverage 99.56%, 29 of 30 mutants (96.7%) and
19 of 20 control mutants (95.0%). Mutant 91 (``head_counted`` never reset),
a survivor of run 12, is now caught. Survivors: 22 (the instance-flush
write-slot id compare stuck at 0, argued in the run 12 record) and 105
(release 1.0's, argued in the run 9 record).

Repair round and timing
=======================

``make eco1-layout`` then ran the release's repair rounds on trial 5's
database (``5_patch.odb``) with the SPEF of its own extraction.

==================================================  ===========  =============
Setup, slow corner, OpenSTA on extracted wires      Release 1.0  ECO 1, run 13
==================================================  ===========  =============
Worst from ``u_scheduler.init_busy``, ns             +0.079       -3.495
Worst, clk group, routed, before repair, ns          +0.079       -26.092
Worst after repair round 1 (its own report), ns      n/a          -5.307
TNS after repair round 1 (its own report), ns        n/a          -2,135.6
==================================================  ===========  =============

Both columns are read by ``scripts/init_busy_slack.tcl`` (OpenSTA, the
flow's SDC, each database's own SPEF). The release's figure is run 11's
final database; its worst path is the one from ``init_busy`` to
``u_way[1].u_bank1.u_macro/A_DIN[21]``, as sign-off found. The ECO's
``init_busy`` figure is ``5_patch.odb`` before repair, whose worst path from
``init_busy`` now ends at ``u_background.u_learn.write_drop_wanted``. The
figures after repair are the repair step's own (``reports/5_eco_1_repair.txt``),
with the placement estimate on the nets that it changed. Before
repair the worst path runs from ``flush_active[2]`` through ten new cells
to ``write_drop_wanted``: a ``nor4_1`` drives 0.56 pF (14.4 ns of slew)
because its load sits across the die. Repair round 1 resized 298 cells and
added 301 buffers (repair_design 149 on 251 nets, repair_timing 141) and
left 764 endpoints failing, most of them in the learn unit (``queue_key``,
``queue_index``, ``refused_pending``), the ring node's buffer and the
configuration's reply: the endpoints of the patch's learn checks and of
the opcode decode that the patch now feeds.

The detailed route of repair round 1 (the release's route step, with every
wire free to move, 1,161 nets to route again) went from 30,745 markers at
iteration 0 to 2,733 at iteration 10, and iteration 11 took 6 minutes to
reach 2,554. It was stopped there: it was not converging, and the antenna
rounds and repair round 2 that follow would each run the detailed router
again on a database that misses setup by more than 5 ns.

Findings for the next attempt
=============================

- The routing method works: with held wires the 2,834 changed nets route
  to 533 markers, and no released wire moves until the repair round.
- The placement does not serve timing. The global placer minimises wire
  length over all new cells at once, so the cells that sit on released
  paths (the opcode decode of the configuration sequence, the learn unit's
  eligibility and write-slot drop, the way hits and the sweep's write-back)
  land with the rest of the patch in the lower channel, hundreds of
  microns from the learn unit in the west strip and from the configuration
  sequence. The held wires then add detours: the changed nets' global
  route needs 1.64 m of wire, against 0.61 m in trial 1 with the held wires
  unseen.
- ``scripts/eco1_cell_homes.py`` on ``5_patch_place.odb`` shows it: 366
  new cells feed only the learn unit, whose flip-flops lie around x 284,
  y 975 um (medians), but they were placed around x 594, y 359 um; 59 feed
  only the configuration sequence (its flip-flops around x 703, y 1,153 um)
  and sit around x 593, y 726 um. The 690 cells that feed only the sweep
  and the 553 that feed the sweep and the ways are where they belong, in
  the lower channel (medians of the same probe run).
- The next attempt places the patch by function: each group of new cells
  near the released registers that it feeds (learn checks at the learn
  queue, request-stage snapshot at the request stage, lookup masks at each
  way's compare, sweep rule at the sweep, opcode decode at the
  configuration sequence), with the slot fields carried to each group by
  the fanout trees, and it judges each trial on OpenSTA's estimate before
  it routes.

Goals
=====

Not measured: the run stopped before a final database, so no frozen check
or goals figures exist for attempt 2. The goals of
``signoff/grouse_mle_eco1.toml`` now follow patch v2: cells_added 2,392,
cells_removed 3, cells_resized 58, cells_moved 58 and nets_rerouted 3,038.
Repair round 1 alone resized 298 cells and added 301, so a database like
this one would miss cells_added, cells_resized and nets_rerouted.

Still open
==========

- A routed, timing-clean ECO database: its final database, the init_busy
  figure after repair, clock insertion, the scan flush, grid current, the
  views and the ECO level's sign-off run (``signoff/pending``, eco1-route).
- Release 1.1 (``make signoff`` of both levels from an empty build).
- From earlier records, unchanged: survivor 22 argued, not proved; the
  weaknesses listed in the run 12 record; RSZ-2008, GRT-0703, the fanout
  count difference on 11 drivers and mutant 105 from release 1.0.
