.. ============================================================================
.. r14_eco1.rst  ECO 1, third attempt on run 11's final database (placement)
.. ============================================================================

####################################
Run 14. ECO 1, Attempt 3 (placement)
####################################

Run 13 (attempt 2) routed the changed nets with every other wire held, but
its setup missed by 26.09 ns before repair and 5.31 ns after the first
repair round. This attempt changes what run 13 found to be the cause, the
placement of the new cells, and judges each trial on OpenSTA's placement
estimate before any routing. Trial 9 was then routed with both route
methods. Neither gave a database that the repair rounds could take to
sign-off, and this third attempt is the last that the ECO plan allows.
ECO 1 is therefore not signed off (see Conclusion).

All figures are from this run on this machine with 8 threads, at the slow
corner in mode func. "Estimate" means OpenSTA with the release's extracted
wires (run 11's slow SPEF without the changed nets) on every net that kept
its pins and the placement estimate, raised by 1 / (1 - 0.217) as in
``flow/eco.tcl``, on the changed nets, in a one-corner session.

What changed
============

- ``flow/eco1_common.py`` (new) holds the legaliser of run 13, a filter that
  copies the release's SPEF without the changed nets, and pin timing from
  OpenSTA.
- ``flow/eco1_place.py`` places by timing. OpenSTA times the patched
  netlist with the changed nets bare, which gives each new cell its delay
  and each released pin at the patch's edge its arrival or required time. A
  wire model (0.6 ns per mm of Manhattan distance) then times every path
  through the patch at the cells' places, and each cell moves to the mean
  of its neighbours with edges weighted by their miss (60 passes). The
  legaliser then places the cell most tied to cells already placed first,
  at the mean of its placed neighbours, and three passes place each cell
  again at its neighbours' mean. The global placer is no longer used.
- The clock trunk of the slot leaves takes its clock one level up the tree
  (``clknet_3_2_0_clock_trunk_channel_south_high_0_net``) and is placed
  after its leaves. In run 13's method it hung on the slots' own leaf net,
  and in this run's first trials it landed at (151, 53) um because it was
  placed before the leaves whose centre it takes: the new flip-flops were
  then clocked 3.72 ns after the edge against about 1.8 ns for the released
  ones.
- ``flow/eco1_size.py`` (new stage, ``5_patch_size.odb``) repairs the new
  cells before the route: repair_design and a repair_timing that only
  resizes, three rounds, each followed by the legaliser. Released cells
  keep their masters and places (resizes at the patch's edge are taken
  back), and nets that kept their pins are dont_touch.
- Patch v3 (``eco/eco1_patch.sv``). The release's old register inputs and
  the nets that arrive late (next state of ``flush_active``,
  ``sweep_rd_done``, ``write_fire``, the parity of the read entries) meet
  only the module ``eco1_patch_late``, which synthesis maps on its own and
  flattens afterwards (``flow/eco1_patch_synth.tcl``, ``read_slang
  --keep-hierarchy``). Mapped as one cone, the next state of
  ``flush_active`` went through ten cells of the patch into
  ``u_learn.write_drop_wanted``.
- The learn unit's instance check of the source record is a register
  (``u_learn.lk_instance_flushed``), loaded every cycle from the next state
  of the slots and of the request's E4 copy, in the RTL patch and in the
  gate-level patch alike. Its value in each cycle is the one the
  combinational check gave (same slot state, same record), so the function
  does not change; the bench and the equivalence check below were run on
  it. The new flip-flop takes a leaf of its own beside the leaf of
  ``u_learn.write_drop_wanted`` and joins the scan chain after the slot
  fields (5,067 of 5,067 flip-flops in chains, patch stage report).

Why the learn check became a register
=====================================

After the placement changes the learn unit's endpoints still failed by
about 3 ns (``queue_key``, ``queue_index``, ``queue_id``, the learn queue's
clock gate enables: 558 failing endpoints, TNS -1,110 ns, trial 5 below).
The release's path from ``lk_valid_eligible`` to ``queue_key[115]`` takes
5.74 ns of released logic, so the eligibility must settle about 4.2 ns
after the clock edge, while the slot fields leave their flip-flops at
about 2.8 ns (clock 2.06 ns and clock-to-output). That left 1.4 ns for the
crossing from the sweep to the request stage and a compare of 17 bits for
four slots, which no placement gives. With the check registered, the
same estimate fell to 53.5 ns of TNS (trial 7).

Trials
======

=====  ==============================================  =================  ==================
Trial  Change                                          WNS / TNS ns       Note
=====  ==============================================  =================  ==================
1      Timing places, nearest-site legaliser,          n/a                repair_design stopped
       released cells dont_touch                                          (RSZ-3006)
2      As 1, chain-aware legaliser, no cell            -5.65 / -2,338     after repair and
       dont_touch, repair_timing with buffering                           legalisation
3      Trunk one level up, placed after its leaves     -4.67 / -1,848     28 rebuffer cells on
                                                                          one released path
4      repair_timing resizing only, two rounds,        -3.95 / -1,140     learn endpoints
       released cells off the patch dont_touch
5      Patch v3 (late module)                          -3.29 / -1,110     learn endpoints
6      As 5, global placer spreading the timing        -6.01 / -2,235     rejected
       places (run 13's method)
7      Patch v3 with the registered learn check        -3.80 / -53.5      2 rounds
8      As 7, repair_design in each of three rounds     -2.25 / -49.5      released cells
                                                                          resized and moved
9      As 8, released resizes taken back (committed)   -3.68 / -246.9     -2.67 / -48.4 before
                                                                          they were taken back
=====  ==============================================  =================  ==================

Trials 1 to 4 ran on patch v2, trials 5 and 6 on patch v3 without the
learn register. A side trial on trial 5's netlist with the legaliser's
limits opened (routing cells closed from 55% of their Metal2 and Metal3
tracks instead of 40%, a pin budget of 35% instead of 25%) gave -2.48 /
-730 ns against trial 5's -3.29 / -1,110 ns; it has not been judged at the
global route.

Trial 8 resized 37 released cells at the patch's edge and the legaliser
moved 33 of them, which the route of the changed nets cannot take, since
those cells' other nets keep their wires. Trial 9 takes the resizes back
and checks that no released cell moved or changed master.

.. figure:: r14_eco1_placement.png

   New cells of trial 9 (blue) on run 11's final database (released cells
   grey), from ``5_patch_size.odb`` (``scripts/eco1_placement_image.py``;
   no global route has run, so no overflow is drawn).

Trial 9 in figures
==================

- Patch stage: 2,030 cells (2,013 mapped cells, 49 flip-flops among them,
  and the inverters and copies at the taps), 3 buffers removed.
- Placement stage: 218 nets over the fanout limit, 340 tree buffers, one
  clock leaf and one trunk buffer; 2,373 cells placed, every used pin under
  an open Metal2 track; 2,841 nets change.
- Sizing stage: 142 cells added, 264 new cells resized, 32 released resizes
  taken back; 2,983 nets change; 2,514 cells added in all against the
  release, 3 removed, no released cell resized or moved (count of
  ``5_patch_size.odb`` against run 11's ``6_final.odb``).
- Estimate after the sizing stage: WNS -3.684 ns, TNS -246.9 ns. Before the
  released resizes were taken back: -2.669 / -48.4 ns.
- Worst endpoints (trial 7, before the last change): u_learn's
  write_drop_wanted (-3.80 ns) and lk_instance_flushed (-3.18 ns), both
  through the slot-accept logic in the sweep and weak cells on long nets;
  the sweep's write-back and decrement (-2.25 ns), the configuration's
  reply data (-1.54 ns) and way_hit (-1.15 ns); small misses on released
  paths into the learn queue's clock gates and the macros' A_MEN
  (-0.01 to -0.63 ns).

Checks run on these databases
=============================

- Equivalence against the reference netlist of the patched RTL: PASS, 6 of
  6 items, on the sizing stage's database of trial 7 and again on trial 9's
  (``signoff run --only equiv`` on a copy of the ECO level's configuration
  with this database as files.odb and without goals).
- ``signoff run signoff/grouse_mle_eco1.toml --only
  lock,design,bench,coverage,mutants`` on the RTL patch with the registered
  learn check: bench 16 of 16 (41.73 Mpps, 7 cycles, 60.64 us), lines
  99.51%, branches 99.56%, mutants 29 of 30 (96.7%), control 19 of 20
  (95.0%), survivors 22 and 105 as in run 13.

Route of trial 9
================

**Changed nets only, every other wire held** (``flow/eco1_route.py``, the
committed method, ``make build/grouse_mle_eco1/5_patch.odb``):

- Global route of the 2,983 changed nets: overflow 640 (Metal4 356, Metal5
  165, Metal2 86, Metal3 33) and 2.15 m of wire, against run 13's 326 and
  1.64 m.
- Detailed route: 30,093 markers at iteration 0, 790 at its lowest and 869
  after the 20th and last iteration; every net wired, no held wire moved.
  Of the 869, 295 are on Metal5, 290 on Metal2, 261 on Metal4; 478 lie in
  the band y 570 to 625 um along the lower edge of the middle SRAMs, where
  run 13's were too.
- Setup on its own extraction (``scripts/init_busy_slack.tcl``, slow
  corner): WNS -27.249 ns, TNS -3,613.52 ns; from ``u_scheduler.init_busy``
  -2.712 ns (to ``u_learn.write_drop_wanted``). The estimate of the same
  database had read -3.684 ns. The worst path, from ``u_sweep.flush_id[6]``
  to ``u_sweep.decrement_pending[3]``, has patch nets of 0.74, 0.90, 1.04
  and 0.72 pF where the estimate gave them about 0.1 pF: with the released
  wires held, the global router found room for them only far around (an
  ``o21ai_1`` on 0.90 pF takes 13.7 ns).

**Changed nets with every wire free** (``scripts/eco1_route_free.py``, the
release's ECO route: incremental global route of the changed nets, the
other wires kept as ordinary wiring that the detailed router may rip up):

- Detailed route markers by iteration: 11,472, 3,616, 3,502, 2,547, 2,298,
  2,224, 2,151, 2,122, 2,105, 2,092, 2,054 and 1,969 after iteration 11.
  Iteration 12 had taken 14 minutes to reach 60% and the run was stopped
  there: it was not converging. No database was written, so this route
  has no timing figure.

.. figure:: r14_eco1_route.png

   New cells of trial 9 (blue) on run 11's final database (released cells
   grey) and the routing cells where the global route of the held-wire
   method overflowed (red), from ``5_patch_size.odb`` and
   ``5_patch_congestion.rpt`` (``scripts/eco1_placement_image.py``).

Trial 10 (not routed)
=====================

Trial 10 put the new loads of every released net that the patch taps
behind a ``sg13g2_buf_4`` at the released driver where the loads lay more
than 60 um away (366 nets), so that the released loads keep their load and
each branch of the patch has its own driver. The estimate after the sizing
stage read -2.294 ns and -142.8 ns (2,811 cells added, 3,280 nets
changed). A wire model of 1.5 ns per mm on top of it read -2.515 and
-114.9 ns. Neither was routed: the route of trial 9 showed that the route
methods, not the estimate, decide the result. The committed placement stage
is trial 9's.

Goals
=====

The goals of ``signoff/grouse_mle_eco1.toml`` were recounted from trial 9
before its route: cells_added 2,522 (2,514 and the 8 that run 10's repair
rounds added), cells_removed 3, cells_resized 58 and cells_moved 58 (run
10's repair rounds; the stages before the route resize and move no
released cell) and nets_rerouted 3,187 (2,983 and run 10's 204). Run 13's
goals were counted from patch v2 (2,392 cells, 3,038 nets).

Conclusion
==========

Attempt 3 misses. At the placement estimate setup now misses by 2.3 to
3.7 ns (trials 10 and 9), and the learn unit's eligibility paths, most of
trial 5's 558 failing endpoints, start at a register. But the ECO adds 2,514 cells and changes
2,983 nets in the channels that the release's own route already fills
(the overflow band along the lower edge of the middle SRAMs is the one of
run 13). With the released wires held, the changed nets route only far
around and setup misses by 27.25 ns; with them free, the detailed route
stops near 2,000 markers, as attempt 1's did at 1,141. A metal and
placement ECO of this size on the released layout does not close at
115 MHz. The instance flush needs a new placement and a full route of the
patched netlist, which is a new release of the block rather than an ECO.
The misses stand in ``signoff/pending`` (row eco1-route).

Still open
==========

- ECO 1 as a layout: no final database, views or sign-off of the level
  ``grouse_mle_eco1`` (``signoff/pending``, row eco1-route).
- From earlier records, unchanged: survivor 22 argued, not proved; the
  weaknesses listed in the run 12 record; RSZ-2008, GRT-0703, the fanout
  count difference on 11 drivers and mutant 105 from release 1.0.
