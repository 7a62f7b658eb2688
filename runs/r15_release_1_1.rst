.. ============================================================================
.. r15_release_1_1.rst  Release 1.1: sign-off from an empty build folder
.. ============================================================================

###########################################
Run 15. Release 1.1 from an Empty Build
###########################################

ECO 1 missed after its third attempt (run 14 record, Conclusion), so
release 1.1 carries release 1.0's layout and the ECO's patches, record
and open items, and ``grouse_mle_eco1`` is not signed off. Run 15 signs off
``grouse_mle`` again from nothing, as run 11 did, on commit 819f457, whose
release flow, RTL, constraints and sign-off configuration of
``grouse_mle`` are release 1.0's. A clean clone was made under
``/var/cache``, its ``build/`` was left empty and ``HOME`` pointed at an
empty folder. ``make signoff THREADS=8`` then ran every stage from
synthesis to GDS, the views, the sign-off command and the project's own
checks. The clone had no lock folder beside it, so the lock check was not
applicable. An ECO route trial ran beside it on the same machine for its
first 30 minutes.

Result
======

The summary that ``make signoff`` wrote is given below.

==================  ======  =========
Step                Result  Time, s
==================  ======  =========
signoff_build       pass    2,714
signoff_views       pass    87
signoff_run         pass    1,357
scan_shift          pass    49
xprop               pass    1
withdrawn           pass    1
clock_insertion     pass    13
grid_current        pass    21
outline             pass    1
==================  ======  =========

The whole command took 4,245 s (70 min 45 s). The sign-off command's last
line was::

    SIGNOFF PASS grouse_mle: 30 passed; not applicable: lock, frozen, levels, faults

The record check passed all 18 of its items against ``runs/signoff.csv``.

``signoff run signoff/grouse_mle.toml --release`` on the same results (in
the clone, 8 cores, after the make command) gave::

    SIGNOFF PASS grouse_mle: 30 passed; not applicable: lock, frozen, levels, faults

with the record check again 18 of 18. The sign-off command refuses
``--release`` and ``--record`` in one run, and run 15's figures equal those
in ``runs/signoff.csv`` (record check), so the file was not written again.

Figures against run 11
======================

Of the 93 figures in the sign-off report, 92 equal run 11's; the one that
differs is the wall time of the RTL simulation (10.7 s in run 11, 7.6 s
here). The flow repeats exactly at a fixed thread count.

==========================================  ==========  ==========
Figure                                      Run 11      Run 15
==========================================  ==========  ==========
Setup WNS, func, slow corner, ns            +0.079      +0.079
Setup WNS, func, typical corner, ns         +2.679      +2.679
Setup WNS, func, fast corner, ns            +3.409      +3.409
Setup WNS, shift, slow corner, ns           +13.035     +13.035
Hold WNS, fast corner, ns                   +0.055      +0.055
Hold WNS, slow corner, ns                   +0.220      +0.220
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
Line and branch coverage, %                 99.49 and   99.49 and
                                            99.54       99.54
Mutants caught, all and control, %          100 and 95  100 and 95
==========================================  ==========  ==========

ECO 1 in release 1.1
====================

``make signoff`` signs off ``grouse_mle`` only. ``grouse_mle_eco1`` has no
final database, so ``make signoff-eco1`` and ``signoff run
signoff/grouse_mle_eco1.toml`` (with or without ``--release``) were not
run, and ``runs/signoff.csv`` holds no row of it. What was run on the ECO
level is in the records of runs 12 to 14; the misses stand in
``signoff/pending`` (row eco1-route).
