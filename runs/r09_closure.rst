.. ============================================================================
.. r09_closure.rst  Closure run on fitted wire models
.. ============================================================================

#################
Run 9. Closure Run
#################

Run 6 ended SIGNOFF OPEN with setup -3.701 ns at the slow corner, recovery
-1.253 ns, slew and load misses on long nets, 26 clock pins over 150 ps at
the typical corner and 62 antenna nets. Run 9 takes the same RTL and
outline through the whole flow with the wire models of run 7, the clock
tree of run 8 and the changes below, and ends in ``make signoff``.

Changes
=======

Outline. The floorplan takes the die (2,306.88 x 1,546.02 um) and core
(2,287.68 x 1,523.34 um) of run 6 as fixed figures. The placed database
of run 9 has 29,504 cells at 53.2% as placed.

Wire models and timing views. The flow reads the wire values fitted in
run 7, scales their capacitance by 1.12 at the slow and 0.88 at the fast
corner as sign-off does, and reads the cell Liberty that sign-off reads.
The finish stage writes a SPEF of each corner. On run 6's route this
made the flow's last report equal to sign-off's (record 7).

Electrical limits. Repair works to a maximum transition of 1.5 ns (60% of
the Liberty's 2.507 ns), a fanout of 8 and 20% capacitance margin, at
placement, after the tree and at global route.

Placement. The first, unfenced pass is timing driven, and its repair
inserted 3,426 buffers wherever the cells lay. Their chains ran from one
channel into the other, so that 429 nets of a trial placement drove loads
in the other channel from a buffer in the first (run 6: 278). The
buffers are now removed before the fences are drawn, and the nets that
have loads in both channels are split at the two mouths before the fenced
pass (275 nets). The fenced pass still cannot be timing driven. On the
same database, the timing-driven pass stops with RSZ-2008 (``buffering pin
_32819_/Y: wire step options empty``, the lookup slot net that reaches all
four ways) while the exclusive fences stand, and completes once they are
removed, so the fences are the cause. The resizer's long-wire buffering
finds no buffer position along a wire that crosses a fenced channel and
the banks. The pass stays routability driven only.

Core reset. The reset net is driven by a ``buf_16`` beside the bypass mux,
and the two buffers that split it at the channel mouths are ``buf_16``
(68 loads in the upper and 143 in the lower channel). Repair builds the
tree below them.

Clock tree. The tree of run 8: leaf nets of at most 8 sinks within
150 um, a gate copy for each leaf group, rank and leaf buffers for the
ungated registers, and a delay cell ahead of each macro's tap, so that the
macros are clocked level with their registers.

Antennas. The global route's repair keeps a 40% margin (20% in run 6), and
after the detailed route ``repair_antennas`` and an incremental detailed
route run until no net breaks the ratio, up to three rounds. On run 6's
routed database one round took 62 nets to none with 90 diodes and
3 jumpers, and the router's markers went 1,285, 417, 376, 30, 18, 14, 14
and 0 over 8 iterations (2,994 s on 4 threads).

ECO stage. ``flow/eco.tcl`` repairs the routed block on its extracted
parasitics and routes again only the nets whose pins changed. Its trial on
run 6's route found the cause of the earlier near-full reroute:
``global_route -end_incremental`` deleted the wires of every net that
repair had tried, and ripped up and rerouted every net through an
overflowed cell, the clock trunks among them. The stage keeps the wires of
unchanged nets across that step and passes ``-allow_congestion``. On run
6's route it rerouted 607 of 33,185 nets (1.8%), the markers went from
11,746 after the first iteration to 10 after the sixteenth, and setup
improved from -2.756 to -2.090 ns on the flow's own extraction of that
time. The repair's estimate had been -0.705 ns, since the placement
estimate of the new nets is optimistic.

Placement and clock tree
========================

Placement repair left setup at -0.022 ns with ideal clocks on the
placement estimate, which stays about 20% low on long nets (record 7).
The tree stage gave the insertion below (``make cts``, placement
parasitics, slow corner), and repair after the tree left setup at
+0.050 ns, with 322 hold buffers, most of them on the macros' data inputs,
which the later macro clock brings closer to hold.

===========  =====  ======  ======  ========
Sinks        Count  Min ns  Max ns  Limit ns
===========  =====  ======  ======  ========
Flip-flops   5,018  1.262   2.616   3.000
Clock gates  875    0.950   2.260   3.000
Macros       10     1.991   2.363   3.000
===========  =====  ======  ======  ========

Global and detailed route
=========================

The global route ended with no overflow (4,754,224 um) in 9 min 7 s. On
the fitted wire models, repair found 148 slew and 26 load violations and
784 setup endpoints (worst -1.426 ns), and left setup at +0.009 ns at the
slow corner, with hold +0.249 ns (slow) and +0.059 ns (fast). The
antenna repair at 40% margin added 23 diodes.

The detailed route reached 0 markers after 12 iterations (22,395, 7,929,
7,913, 603, 79, 16, 10, 9, 9, 2, 1, 0). The antenna check then found 35
nets, and two rounds of diodes (52, then 2 nets) and incremental routes
left none, with 0 markers. The whole step took 3,972 s on 8 threads.

Extracted, the routed block misses setup by 1.470 ns (TNS -13.3 ns) at the
slow corner, on one path, and the enable checks of a few clock gate copies
by up to 0.327 ns. The worst path is the raw table read from
``u_scheduler.raw_index[9]`` into the upper channel and back to
``u_scheduler.cfg_mac_rsp_data[35]``, where an ``a21oi_2`` drives 0.402 pF
with a slew of 2.60 ns. Recovery now passes with +0.548 ns, on the core
reset's path to ``u_control.u_config.event_lost[1]``. The slew class has
shrunk to 2 pins (2.67 ns against 2.507 ns, on the net above), load to one
pin (0.32 pF against 0.30 pF) and fanout to 9 pins (up to 15 against 8).

ECO stage
=========

The stage's repair on the extracted block added 22 cells and resized 34,
left 166 of 33,436 nets (0.5%) to route again, and estimated setup at
+0.020 ns and hold at +0.050 ns. Its first detailed route went 34, 2, 2
and 0 markers, and one antenna round (7 nets) left none. The extraction of
that result gave the ``clk`` port net an empty connection section, and
OpenSTA stopped on it (``STA-1670 5_eco_slow.spef line 719215, syntax
error``). The router rewrites every net with the trunks' double-spacing
rule when it reads a routed block. In a trial the same route with the wire
of ``clk`` destroyed beforehand gave a clean extraction, so the stage was
changed to route such a net afresh where it reaches a block pin. The
markers then went 2,322, 455, 430, 34, 2, 2 and 0, one antenna round took
7 nets to none, and the flow's extraction read setup -0.696 ns (TNS
-6.787 ns) and hold +0.069 ns at the fast corner.

``make signoff`` on that database then failed the sign-off command's
parasitics check at every corner: ``6 of 33436 loaded nets have no or
partial parasitics (unrouted or open?): clock_trunk_channel_north_low_net,
clock_trunk_channel_south_high_net, clock_trunk_west_north_east_net,
clock_trunk_west_north_net, ...``. The rewritten trunk nets are open, and
their missing wire also made the clock arrive up to 0.3 ns earlier in the
flow's insertion report (flip-flops 1.143 to 1.852 ns). That run was
stopped after the parasitics, slack, electrical and clocks checks. The
ECO stage is therefore out of ``make signoff`` and stays as ``make eco``.
The figures below are those of the detailed route.

In a last trial the wires of all 59 nets with a non-default rule were
destroyed before the same route, so that the router took them from their
guides as in the first detailed route. It reached 0 markers after five
iterations (2,657, 243, 206, 7, 0) in 10 minutes on 5 threads, OpenSTA's
``report_parasitic_annotation`` found no driver without or with partial
parasitics (against 6 on the database above), and the flow's timing read
setup -0.777 ns (TNS -8.92 ns) at the slow corner and hold +0.050 ns at
the fast corner, with 5 nets over the antenna ratio before the stage's
antenna round. ``flow/eco.tcl`` now does this. ``make signoff`` was not
run on that result, so the stage is still out of it.

Final database
==============

The finish stage's figures (``make finish``) are listed below, with run 6
beside them.

=================================  ===========  ===========
Final database                     Run 6        Run 9
=================================  ===========  ===========
Standard cells, fill excluded      32,611       32,899
Clock buffers                      1,906        1,348
Hold and repair buffers            755          530
Antenna diodes                     205          186
Cell area                          629,003 um2  637,613 um2
Utilisation as placed              52.9%        53.2%
Utilisation routed                 55.2%        55.5%
Router markers                     2            0
=================================  ===========  ===========

The flow's timing on the extracted block (``reports/6_final_*_timing.txt``)
is given next.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup WNS ns     Setup TNS ns     Hold WNS ns      Hold TNS ns
=====  ======  ===============  ===============  ===============  ===============
func   slow    -1.470           -13.287          +0.211           0
func   fast    +3.414           0                +0.050           0
shift  slow    +13.074          0                +0.211           0
shift  fast    +18.167          0                +0.050           0
=====  ======  ===============  ===============  ===============  ===============

Clock insertion on the final database (``scripts/clock_insertion.tcl``,
extracted, slow corner) is 1.143 to 2.158 ns for flip-flops, 0.845 to
1.737 ns for clock gates and 1.695 to 1.881 ns for macros, with the port
registers 0.079 ns (req_*) and 0.108 ns (res_*) off the mean arrival.

Sign-off
========

``make signoff`` ran in a clean clone of commit 173dfd8, with the build of
this run copied in. Only synthesis ran again, whose netlist was the same,
so every later stage was taken from its content stamp, and the sign-off
command ran with ``--record``. Its results are listed below.

==============  ======  ===================================================
Check           Result  Figure
==============  ======  ===================================================
slack           open    setup -1.470 ns at the slow corner, 99 of 12,110
                        endpoints (TNS -13.29 ns); hold +0.222 ns (slow)
                        and +0.055 ns (fast) in both modes
electrical      open    slew 2.667 ns against 2.507 ns on 2 pins, load
                        324 fF against 300 fF on 1 pin, slow corner
clocks          pass    clock-pin slew at most 50.7 ps at the typical
                        corner, port registers against the mean arrival
antenna         pass    no net over the ratio
parasitics      pass    every loaded net annotated at each corner
lvs             pass    12 of 12
routing         pass    no marker by the checker's own run
power, ir       pass    14.4 mW, drop 0.08% (VDD) and 0.05% (VSS)
crossings       pass    8 of 8
equiv, gatesim  pass    final netlist, all 12 bench runs
drc             pass    no error, macros as black boxes, density not
                        checked
==============  ======  ===================================================

The verdict is SIGNOFF OPEN (28 passed, open: slack and electrical), and
``runs/signoff.csv`` was renewed from it. The project's own checks in
``make signoff`` all passed: the scan flush of all 8 chains, the
four-state reset check, the withdrawn-macro check of the final netlist and
the GDS, the clock insertion (at most 3.0 ns), the grid current (every row
of both rails matched, none over its limit) and the outline (53.2% as
placed). The flow's own report gave the same setup slack, and hold 5 ps
lower at the fast corner. The sign-off command took 4,177 s.

Mutants
=======

A new part of the bench's sweep run places a learn at offsets around the
first read of an aging pass and reads back the age that the pass leaves on
it, after a sweep write-back and after a MAC read, and checks the order of
sweep and learn in free background slots that the GROUSE-MLE Interface
Specification gives. It catches control mutants 107 and 109, so the sweep
catches 30 of 30 mutants and 19 of 20 control mutants. Mutant 105 (``rtl/
mle_learn.sv:126``, the compare of the oldest broadcast row with way 2's
row stuck at 0, in ``entry_position_marked``) survives and is equivalent
at the ports, for these reasons.

- A request accepted at edge E0 has its source read at E2, and the learn
  unit's ``lk_valid`` is high in the cycle (E5, E6).
- ``history_valid[2]`` in that cycle stands for a table write at edge E2.
- A write at E2 needs a free slot in the cycle (E1, E2), but that slot is
  the request's own source read, so no sweep write-back, learn or raw write
  can take it, and no grant was registered for it. Initialisation writes
  do not broadcast.
- So ``history_valid[2]`` is 0 whenever ``lk_valid`` is 1, and the mutated
  term is 0 in the design too. Every use of ``entry_position_marked`` is
  gated by ``lk_valid``.

A probe in a scratch build of the RTL saw ``history_valid[2]`` high in
about 37,000 cycles over the twelve bench runs and never together with
``lk_valid``. The sign-off command lists it as a survivor.

Not done
========

- The fenced placement pass is not timing driven (RSZ-2008 with the
  exclusive fences, above).
- The ECO stage is out of ``make signoff`` (above). Its estimate of its
  new nets was also about 0.7 ns optimistic on the worst path.
