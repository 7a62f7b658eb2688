.. ============================================================================
.. r17_release_1_2.rst  Release 1.2: sign-off from an empty build folder
.. ============================================================================

###########################################
Run 17. Release 1.2 from an Empty Build
###########################################

Run 17 signs off the event-buffer RTL, the shift mode's timing of
``scan_en`` and run 16's committed views from nothing. A clean clone of
commit 79f0823 was made under ``/var/cache``, its ``build/`` was left
empty, ``HOME`` pointed at an empty folder and the lock folder stood beside
it. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran every stage
from synthesis to GDS, the views, the sign-off command and the project's
own checks.

Result
======

The summary that ``make signoff`` wrote is given below.

==================  ======  =========
Step                Result  Time, s
==================  ======  =========
signoff_build       pass    3,212
signoff_views       pass    100
signoff_run         pass    1,429
scan_shift          pass    55
xprop               pass    1
withdrawn           pass    1
clock_insertion     pass    13
grid_current        pass    22
outline             pass    2
==================  ======  =========

The whole command took 4,835 s. The sign-off command's last line was::

    SIGNOFF PASS grouse_mle: 30 passed; not applicable: frozen, levels, faults, record

The run rewrote ``runs/signoff.csv`` with the same values that run 16 had
written. Of the 93 figures in the sign-off report, 92 equal run 16's. The
other is the RTL simulation's wall time (10.8 s against 17.1 s, with
another run beside run 16 on the machine). Every figure of the README's
table and of the integration notes is therefore the same in both runs.

Final commit
============

Commit b63f393 adds two checks to the bench's ``sweep`` run, which catch
mutants 31 and 90 of run 16, the interface's statement of the sweep's
event order and documents. No input of the layout changed. In the working
checkout at b63f393 with run 16's build,
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` passed
(16 of 16 bench items, 24 of 24 gate-level items, lines 99.42% and
branches 99.40%, mutants 100% and 95% with 105 the only survivor). In the
clone, updated to b63f393 with run 17's build, ``signoff run
signoff/grouse_mle.toml --release`` gave::

    SIGNOFF PASS grouse_mle: 31 passed; not applicable: frozen, levels, faults

with the record check among the 31.

Not run here: the stricter antenna deck of the kit notes, which the
sign-off command does not use, and the kit's density rules, which the
command does not check.
