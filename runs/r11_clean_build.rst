.. ============================================================================
.. r11_clean_build.rst  Sign-off of release 1.0 from an empty build folder
.. ============================================================================

#######################################
Run 11. Release 1.0 from an Empty Build
#######################################

Run 10 signed off release 1.0, but its ``make signoff`` took every stage up
to the detailed route from run 9's build folder by content stamp. Run 11
builds the same commit (8dd6426) from nothing. A clean clone was made
under ``/var/cache``, its ``build/`` was left empty and ``HOME`` pointed at
an empty folder. ``make signoff THREADS=8`` then ran every stage from
synthesis to GDS, the views, the sign-off command and the project's own
checks. The clone had no lock folder beside it, so the lock check was not
applicable.

Result
======

The summary that ``make signoff`` wrote is given below.

==================  ======  =========
Step                Result  Time, s
==================  ======  =========
signoff_build       pass    2,904
signoff_views       pass    100
signoff_run         pass    1,507
scan_shift          pass    54
xprop               pass    0
withdrawn           pass    2
clock_insertion     pass    15
grid_current        pass    29
outline             pass    2
==================  ======  =========

The whole command took 4,613 s. The sign-off command's last line was::

    SIGNOFF PASS grouse_mle: 30 passed; not applicable: lock, frozen, levels, faults

The record check passed all 18 of its items against ``runs/signoff.csv``
as written by run 10.

Figures against run 10
======================

The 16 figures of ``runs/signoff.csv`` equal run 10's to the precision
written there, and the table below compares the main figures of the
sign-off report with run 10's record. The flow repeats exactly at a fixed thread count,
so the stages that run 10 took from run 9's build give the same databases
when they are run afresh. The ECO stage's report is also the same: the
first round resized 57 cells, added 8 and routed 200 nets again, and the
second resized 1 and routed 4 again.

==========================================  ==========  ==========
Figure                                      Run 10      Run 11
==========================================  ==========  ==========
Setup WNS, func, slow corner, ns            +0.079      +0.079
Setup WNS, func, typical corner, ns         +2.679      +2.679
Setup WNS, func, fast corner, ns            +3.409      +3.409
Setup WNS, shift, slow corner, ns           +13.035     +13.035
Hold WNS, fast corner, ns                   +0.055      +0.055
Hold WNS, slow corner, ns                   +0.220      +0.220
Clock latency, slow corner, ns              1.864       1.864
Clock skew, ns                              0.514       0.514
Port skew, ns                               0.315       0.315
Cells as routed                             32,911      32,911
Synthesis cells                             24,028      24,028
Utilisation, %                              55.5        55.5
Power, mW                                   14.44       14.44
IR drop, %                                  0.083       0.083
DRC violations                              0           0
Wire length, m                              3.995       3.995
Lookup rate, Mpps                           42.02       42.02
Latency, cycles                             7           7
Sweep pass, us                              60.72       60.72
==========================================  ==========  ==========

Run 11's final database is the start database of ECO 1 (run 12).

Not checked
===========

The ``--release`` bars were not run on run 11, because its figures are
those of run 10, which passed them.
