.. ============================================================================
.. r10_eco.rst  ECO stage on run 9's routed database
.. ============================================================================

##################
Run 10. ECO Stage
##################

Run 9 ended SIGNOFF OPEN with setup -1.470 ns at the slow corner on 99
endpoints, two pins over the slew limit and one over the load limit. Its
ECO stage was kept out of ``make signoff``. Run 10 takes run 9's routed
database (``5_route.odb``, unchanged) through the ECO stage, puts the stage
back into the chain ahead of the finish stage and ends in ``make signoff``.
Four trials were made, each from the same routed database with 8 threads.

Trial A: two rounds as in run 9
===============================

The stage was first run as in run 9 with a second round added, which
repairs on the extraction of the first round's routed result. The first
round's repair began from a state much worse than the extraction it had
read.

========================================  ===========  ===========
Repair on the extracted block             WNS ns       Endpoints
========================================  ===========  ===========
Extracted, before repair                  -1.470       99
After ``repair_design``                   -1.973       574
After ``repair_timing`` (estimate)        +0.020       0
Rerouted and extracted                    -0.785       47
========================================  ===========  ===========

``repair_design`` worked to the flow's limits (1.5 ns slew, fanout 8) and
found 25 slew and 10 fanout violations, where sign-off finds 2 and none.
It put 15 buffers on 32 nets. OpenSTA counts up to 15 loads on drivers
that sign-off counts as 8 (``u_control.u_command_rx.receive_data[73]``),
so the fanout repairs split nets that sign-off passes. One of the
drivers over fanout 8 was ``fanout16554`` (11 loads) on the slot decode
into the way 1 banks, and after the round it drove 4 loads beside a new
buffer. Once routed, its net carried 0.58 pF and that of ``fanout17797`` on
the same path 0.28 pF (0.07 pF before), and
``u_way[1].u_bank1.u_macro/A_MEN`` went from -0.072 to -0.785 ns. The
repair had judged those nets on the placement estimate. Which of the two
repair commands made each change was not traced.

The round's detailed route reached 0 markers, but its antenna rounds went
5, 2, 4 and left 2 nets over the ratio, and the round took 3,916 s. The
second round stopped inside ``repair_timing`` with ``GRT-0703 No segment
was found in the routing that connects to the pin position``.

Changes
=======

The repair step was changed as follows.

- It works to the Liberty limits, which sign-off uses (2.507 ns slew,
  300 fF, fanout 8), and not to the flow's tighter ones. The extracted
  wires need no margin for an estimate.
- Nets whose drivers OpenSTA finds over fanout 8 are held out of
  ``repair_design`` (11 nets), because sign-off passes them.
- A driver that ``repair_design`` leaves over its load limit takes the
  next drive strength of its cell. ``repair_design`` buffered nothing on
  ``u_background.u_learn.cnt_learn_key[52]`` (330 fF on a ``sdfrbpq_1``,
  ``RSZ-0075 makeBufferedNet failed`` on other drivers), which becomes a
  ``sdfrbpq_2``.
- The placement estimate of the nets that repair makes or changes is
  raised by 1 / (1 - 0.217), the sum of run 6's long-net estimate against
  the extraction (record 7).
- ``repair_timing`` keeps 0.1 ns of setup margin and makes no buffer
  removal and no gate copy, since these merge or copy nets into long new
  ones.
- The route step allows up to five antenna rounds.

Trial B had all but the third change. Its one round
resized 39 cells, added none, routed 134 nets again (0.4%) and read setup
-0.056 ns on one endpoint (``u_background.u_learn.write_drop_wanted``)
and hold +0.052 ns. Its route took 739 s, and one antenna round took 2
nets to none. The load of ``cnt_learn_key[52]`` (330 fF) was left, which
led to the third change. A second round on its database ran without
``GRT-0703`` and resized 4 cells. It was stopped for trial C.

Trial C had the six changes and two rounds. The first round resized 40
cells and routed 140 nets again, and read setup +0.006 ns. The second
resized 4 and routed 18 nets again, and the finish stage then read setup
+0.023 ns and hold +0.053 ns with no antenna violation and no marker. But
the raw table read was still over the slew limit (2.74 ns at
``_27721_/B1`` against 2.507 ns), because ``repair_design`` had reported
the net and changed nothing on it. A seventh change followed: a net that
``repair_design`` leaves over the slew limit gets a ``buf_8`` beside its
driver by ``insert_buffer``, with names given, since without them the
command stopped with a segmentation fault in odb's name maker.

Trial D: the stage as committed
===============================

Trial D has all seven changes and two rounds. Its report
(``reports/5_eco.txt``) gives the figures below.

========================================  ===========  ===========
Figure                                    Round 1      Round 2
========================================  ===========  ===========
Setup WNS ns, extracted, before repair    -1.470       +0.086
Setup WNS ns, estimate after repair       +0.106       +0.111
Setup WNS ns, rerouted and extracted      +0.086       +0.079
Hold WNS ns, fast, rerouted               +0.052       +0.054
Cells resized                             57           1
Cells added                               8            0
Nets routed again                         200 (0.6%)   4 (0.0%)
Antenna nets after the route, per round   3, 0         0
========================================  ===========  ===========

The first round's route reached 0 markers after 5 iterations (2,132, 308,
232, 6, 0), and one antenna round took 3 nets to none with 0 markers after
4 more. The second round's route went 626, 29, 5 and 0 with no antenna
violation. The first round took about 27 minutes and the second about
9. The slew buffer is ``eco_slew`` on the raw table read's net ``_07040_``
beside ``_27720_``.

The finish stage on the second round's database (``make finish``) gives
the figures below, with run 9's final database beside them.

=================================  ===========  ===========
Final database                     Run 9        Run 10
=================================  ===========  ===========
Setup WNS, func, slow              -1.470 ns    +0.079 ns
Hold WNS, func, fast               +0.050 ns    +0.054 ns
Hold WNS, func, slow               +0.211 ns    +0.215 ns
Setup WNS, shift, slow             +13.074 ns   +13.074 ns
Slew and load violations           2 and 1      none
Standard cells, fill excluded      32,899       32,911
Hold and repair buffers            530          537
Antenna diodes                     186          190
Cell area                          637,613 um2  637,952 um2
Utilisation routed                 55.5%        55.5%
Router markers                     0            0
=================================  ===========  ===========

Sign-off
========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit a380bd0, with the build of this run copied in. Synthesis gave the
same netlist, every stage up to the detailed route was taken from its
content stamp, and the ECO stage's repair steps ran again with the same
databases (below). The sign-off command took 3,319 s and gave SIGNOFF PASS
(30 checks passed; frozen, levels, faults and record not applicable), and
``runs/signoff.csv`` was renewed from it. Its main figures are listed
below.

==============  ======  ===================================================
Check           Result  Figure
==============  ======  ===================================================
slack           pass    setup +0.079 ns (slow), +2.679 ns (typical),
                        +3.409 ns (fast); hold +0.220, +0.116 and
                        +0.055 ns; recovery +0.529 ns; shift setup
                        +13.035 ns at the slow corner
electrical      pass    no pin over its slew, load or fanout limit
clocks          pass    clock-pin slew at most 50.7 ps at the typical
                        corner, port registers at most 0.315 ns off the
                        mean arrival
antenna         pass    no net over the ratio
parasitics      pass    every loaded net annotated at each corner
routing         pass    no marker, no open, no net above Metal5
power, ir       pass    14.44 mW, drop 0.083% (VDD) and 0.049% (VSS)
drc             pass    590 rules of the kit deck, no error, density not
                        checked
lvs             pass    12 of 12, 149,456 instances compared
mutants         pass    30 of 30 and 19 of 20 caught
==============  ======  ===================================================

The project's own checks in ``make signoff`` all passed: the scan flush of
all 8 chains, the four-state reset check, the withdrawn-macro check of the
final netlist and the GDS, the clock insertion (flip-flops 1.143 to
2.162 ns, gates 0.845 to 1.739 ns, macros 1.699 to 1.857 ns, at most
3.0 ns), the grid current (513,545 segments and vias, none over its limit)
and the outline (53.2% as placed, 55.5% routed).

A first release check on the same build at commit 0879de2 failed slack and
electrical only on their stale rows in ``signoff/pending`` ("nothing fails
under the pending row grouse_mle:slack: remove the row") and was stopped
there. The rows were removed in commit a380bd0. A second release check on
the clean clone of a380bd0, before ``runs/signoff.csv`` was renewed, passed
every check but record, which still held run 9's setup slack (-1.4702 ns
recorded against +0.0791 ns measured).

``signoff run signoff/grouse_mle.toml --release -j 12`` on the results of
the sign-off run, with its renewed ``runs/signoff.csv``, gave SIGNOFF PASS
(31 checks passed, record among them; frozen, levels and faults not
applicable) in about 26 minutes.


Not done
========

- The fenced placement pass is still not timing driven (RSZ-2008 with the
  exclusive fences, record 9).
- The cause of ``GRT-0703`` in trial A's second round was not found. It
  did not recur on the first-round databases of trials B, C and D.
- Each extraction writes its date into the SPEF, so the repair steps'
  content stamps change in every fresh build, and in the clean clone both
  repair steps ran again (about 3 minutes). They gave the same databases,
  byte for byte, so the routes and every later stage were kept.
- OpenSTA's fanout count differs from sign-off's on 11 drivers. The stage
  holds those nets, and the difference itself was not traced.
