.. ============================================================================
.. r18_antenna_diodes.rst  Antenna diodes at the SRAMs, new route and sign-off
.. ============================================================================

##############################################################
Run 18. Antenna Diodes at the SRAMs, a New Route and Sign-off
##############################################################

The sign-off command's antenna check runs ``check_antennas`` on the routed
database. It does not see the metal and the gates inside an SRAM, and the
kit's own antenna deck lets a diffusion protect a net's gates once any layer
joins it. A copy of the kit's deck that counts a diffusion only from the
layer that joins it, run on the whole GDS, therefore finds antenna faults
that neither shows. Run 18 adds that check to the project, puts a diode
beside every SRAM input and every gate that an SRAM output drives, routes
the block again from the clock tree's database and signs it off.

The check
=========

``scripts/antenna_gds.py`` makes the stricter copy of the kit's
``antenna.drc`` at run time by three textual changes, each of which must
apply exactly once: the diode flag is 0 for every gate, so every gate is
held to the limit for unprotected gates (Ant.b, 200; Ant.d, 20 for vias),
and each layer's ratio is taken as 0 where a diffusion is joined by that
layer. It runs the copy with KLayout on the GDS, fails on any item of an
antenna rule, on a missing rule category, on a KLayout error or time-out and
on a report that cannot be read, and prints each gate over the limit with
its lowest failing layer and cumulative ratio. ``make signoff`` runs it as
the step ``antenna_gds``, and ``make check-antenna-cases`` (part of ``make
test``) runs it on three small layouts of an inverter whose input carries a
Metal2 plate of 1,200 um2 (``tests/cases/flow/antenna_cases.py``):

=========================================  ========  =========================
Layout                                     Expected  Result
=========================================  ========  =========================
No diode on the net                        fail      fail, ratio 4,963.2
Diode joined to the plate only on Metal3   fail      fail, ratio 4,963.2
Diode joined on Metal2                     pass      pass
=========================================  ========  =========================

On release 1.2's layout
=======================

Commit 28087e0 was cloned beside the working checkout and its flow run
from the same clock-tree database with ``THREADS=8``. Its final timing
equals run 16's (+0.031 ns setup at the slow corner, +0.219 ns and
+0.058 ns hold at the slow and fast corners, flow report). The check on its
GDS fails with 8 gates on 3 nets over the limit:

========================================================  ======  =====  ==============
Gates                                                     Layer   Ratio  Most from
========================================================  ======  =====  ==============
Two in each SRAM of way 3                                 Metal2  244.9  Metal2, 244.0
Two in ``u_way[0].u_bank0``                               Metal2  205.0  Metal2, 204.1
Input of ``wire16500``, ``u_way[3].bank_write_data[88]``  Metal2  200.2  Metal2, 199.5
========================================================  ======  =====  ==============

The gates of the first two rows lie inside the SRAMs, which only the GDS
shows. The four gates in way 3 have the same ratio, as gates of one net
do; net16032 joins A_ADDR[4] of both SRAMs of way 3. The flow's last
``check_antennas`` on that database found no net over the ratio.

Changes
=======

- ``flow/diodes.tcl`` puts an sg13g2_antennanp beside each of the 2,518
  SRAM inputs that are on a signal net and each of the 560 gates that an
  SRAM output drives, after the repair at global route and before the
  repaired nets are routed again. It comes after that repair because the
  repair limits count a diode as a load of fanout 1, where the Liberty limit
  that sign-off holds leaves antenna diodes aside: on the clock tree's
  database, with a diode at each SRAM pin, 68 nets read a fanout of 10 to
  16. Each ECO round adds a diode for a pin that its repair moved to a net
  without one within 60 um.
- After each detailed route, ``repair_antennas`` runs with a margin of 20%
  whether or not ``check_antennas`` finds a net over the ratio, and only the
  nets that got a diode are routed again.
- The ECO's slew step buffered a net without its loads on bracketed
  instance names, such as the SRAM's bus pins, since the pin names that it
  passed to ``get_pins`` matched nothing; it now passes the database's names
  and stops when a load is not found.
- A third ECO round repairs on the extraction of the second round's nets.

Three routes
============

The global route and the first detailed route were the same in all three.

=============================================  ==========  ==============  ===============
Route                                          ECO rounds  Slow setup, ns  GDS check
=============================================  ==========  ==============  ===============
Diodes only                                    2           -0.456          4 gates, 2 nets
Slew step corrected                            2           -0.185          not run
Antenna rounds after every route, final        3           +0.172          4 gates, 2 nets
=============================================  ==========  ==============  ===============

In the first, the SRAMs' byte-mask nets, which ``repair_design`` leaves
alone for the fanout that their diodes add, missed the SRAM pins' slew
limit, and the slew step buffered each of them without its SRAM pins. In
the second, 6 endpoints missed by up to 0.185 ns on paths that the last
ECO round had rerouted. Setup is from the flow's final report.

In the final route, ``repair_antennas`` added 62 and then 3 diodes after
the first detailed route and 12, 1 and 0 in the three ECO rounds. The two
nets over the limit in the GDS are the same in the first and the final
route: the input of the hold buffer ``hold21054`` (net
``slot_write_data[22]``), 202.3 at Metal3, of which 178.6 from Metal2, and
the input of ``fanout20364`` (net ``net20327``), 200.1 at Metal4.
``check_antennas`` reads the first at 198.5 of 200 at Metal3, since it
leaves out the Metal1 inside the cell, and ``repair_antennas`` with a
margin of 20% or 50% on the final database gave it no diode. No gate
inside an SRAM and no gate that an SRAM drives is over the limit. The
check's lines on the final GDS (``build/grouse_mle/logs/antenna_gds.log``)::

    strict antenna deck on build/grouse_mle/6_final.gds, top grouse_mle: 31 categories, 18 items
      FAIL gate at (329.23, 1048.07) um: Ant.b_Metal4 (Metal4), ratio 200.1, most from m2_ratio 77.9
      FAIL gate at (329.23, 1049.69) um: Ant.b_Metal4 (Metal4), ratio 200.1, most from m2_ratio 77.9
      FAIL gate at (658.77, 843.74) um: Ant.b_Metal3 (Metal3), ratio 202.3, most from m2_ratio 178.6
      FAIL gate at (658.77, 845.70) um: Ant.b_Metal3 (Metal3), ratio 202.3, most from m2_ratio 178.6
    FAIL 4 gates over the limit (18 items)

The ratio printed is the cumulative one at the top layer, which equals
that at the lowest failing layer when no higher layer adds metal.

Diodes
======

``build/grouse_mle/reports/5_1_macro_diodes.txt`` and the ECO rounds'
reports give the diodes that ``flow/diodes.tcl`` placed:

===============================  =====  =====  ========  ===========
Stage                            Pins   Added  Mean, um  Largest, um
===============================  =====  =====  ========  ===========
Global route, SRAM inputs        2,518  2,518  22.87     75.31
Global route, driven gates       560    560    12.03     53.16
ECO round 1, SRAM inputs                34     59.44     79.61
ECO round 1, driven gates               1      49.80     49.80
ECO round 2, SRAM inputs                24     75.62     92.30
ECO round 3, SRAM inputs                24     78.69     95.18
===============================  =====  =====  ========  ===========

The distance runs from the pin's centre to the diode's. On the final
database the nearest diode of an SRAM input's net lies within 10 um for 90
inputs, 10 to 20 um for 1,248, 20 to 40 um for 979, 40 to 60 um for 180
and 60 to 75 um for 21. Those 21, at the west ends of the bank-1 SRAMs of
ways 0 and 1, get another diode in each ECO round, since the radius that
stands for a pin's own diode is 60 um, and their nets carry up to 3 diodes
more than SRAM pins. The block holds 3,387 antenna diodes.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit 1165b90
from an empty ``build/``. Its summary::

    step               result    time  log
    signoff_build      pass     103 s
    signoff_views      pass     115 s
    signoff_run        FAIL    1732 s
        SIGNOFF FAIL grouse_mle (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    scan_shift         pass      66 s
    xprop              pass       0 s
    withdrawn          pass       2 s
    clock_insertion    pass      14 s
    grid_current       pass      23 s
    outline            pass       2 s
    antenna_gds        FAIL     599 s

The build step's time counts only the stages left after the flow had been
run to the final database in the same folder; the whole build from
synthesis took about 3 hours, with the three routes above. ``rebuilt``
failed because the committed timing models were release 1.2's: 435 to 525
entries of each differed. Commit 2b2a064 holds the new models, and
``signoff run --only rebuilt`` then passes 4 of 4. The run wrote
``runs/signoff.csv``. Commit 2b2a064 also changed comments in
``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/diodes.tcl``, whose content
the route's stamps hold, so ``make`` on this build redoes the route from
the global route; the scripts differ from 1165b90's in comments and one
log message only.

========================================  ========================  ========================
Figure (sign-off command)                 Run 16                    Run 18
========================================  ========================  ========================
Setup, slow / typical / fast, ns          +0.031 / +3.043 / +3.669  +0.172 / +3.034 / +3.658
Hold, slow / typical / fast, ns           +0.219 / +0.129 / +0.058  +0.250 / +0.146 / +0.056
Shift setup, slow, ns                     +9.203                    +9.076
Shift hold, fast, ns                      +0.061                    +0.076
Recovery, slow, ns                        +0.200                    +0.378
Worst slew, slow, ns (limit 0.595)        0.504                     0.592
Cells, routed                             34,403                    37,609
Utilisation, routed                       57.0%                     57.5%
Wire, m                                   4.165                     4.210
Power, mW                                 15.43                     15.45
IR drop, VDD / VSS                        0.060% / 0.040%           0.060% / 0.040%
Coverage, lines / branches                99.42% / 99.40%           99.42% / 99.40%
Mutants, all / control                    100% / 95%                100% / 95%
========================================  ========================  ========================

The worst setup path is now ``u_background.u_sweep.ev_sweep_valid`` to the
GATE pin of ``clock_gate_95``. Every bench figure is unchanged, since the
RTL is.

On commit 2b2a064 in the same checkout, with run 18's build, ``signoff run
signoff/grouse_mle.toml --release`` gave::

    SIGNOFF PASS grouse_mle: 31 passed; not applicable: frozen, levels, faults

with the record check among the 31 (18 of 18 figures equal to
``runs/signoff.csv``). Not run here: the kit's density rules, which the
sign-off command does not check, and a second build from an empty folder.
