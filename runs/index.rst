.. ============================================================================
.. index.rst  Table of the implementation runs of grouse_mle
.. ============================================================================

####
Runs
####

Each run below is recorded in the file of its number. Timing is at the
slow corner for setup and at the worse of the slow and fast corners for
hold, in mode func. For runs 1 to 5 it is measured by the flow's own
reports (OpenSTA with 5% derates and the SDC's uncertainty), with ideal
clocks before the clock tree. For run 6 it is the sign-off command's, on
extracted parasitics, and so are those of runs 9 to 11 and 15 to 18, which the flow's
own final report equals within a few ps. Run 8's figures are from
placement parasitics. Overflow is the global router's total, and DRC is the
detailed router's count of markers. ``runs/signoff.csv`` holds the main
figures of the last full sign-off run and is written by ``signoff run
--record``.

===  =======================================  ==================  =======  ======  ======  ========  =====  ==========  ======
Run  Content                                  Stage reached       WNS ns   TNS ns  Hold    Overflow  DRC    Core um2    Cells
===  =======================================  ==================  =======  ======  ======  ========  =====  ==========  ======
1    Trial synthesis, EVENT_DEPTH 16          synthesis           n/a      n/a     n/a     n/a       n/a    n/a         23,764
2    Trial placement, EVENT_DEPTH 16          detailed placement  +0.051   0       -0.441  16,168    n/a    3,535,000   32,518
3    Fenced placement, EVENT_DEPTH 8          detailed placement  -0.241   -0.70   -0.438  38,286    n/a    3,483,000   29,720
4    Clock tree trial on run 2                clock tree          +0.040   0       +0.019  7,780     n/a    3,535,000   35,259
5    Mouth trials on run 3 (best of four)     detailed placement  -0.036   n/a     n/a     37,540    n/a    n/a         n/a
6    Channels of 372 um, full sign-off run    sign-off            -3.701   -488.3  met     0         2      3,484,914   32,611
7    Wire models fitted on run 6              analysis            n/a      n/a     n/a     n/a       n/a    n/a         n/a
8    Clock tree rework on run 6's placement   clock tree          -0.059   -0.36   +0.078  n/a       n/a    3,484,914   n/a
9    Closure run, fitted wire models          sign-off            -1.470   -13.29  met     0         0      3,484,914   32,899
10   ECO stage on run 9's route               sign-off            +0.079   0       met     0         0      3,484,914   32,911
11   Release 1.0 from an empty build          sign-off            +0.079   0       met     0         0      3,484,914   32,911
12   ECO 1, attempt 1, on run 11's database   detailed route      n/a      n/a     n/a     n/a       1,141  3,484,914   n/a
13   ECO 1, attempt 2, on run 11's database   repair round 1      -5.307   -2,136  met     326       533    3,484,914   n/a
14   ECO 1, attempt 3, on run 11's database   detailed route      -27.249  -3,614  n/a     640       869    3,484,914   n/a
15   Release 1.1 from an empty build          sign-off            +0.079   0       met     0         0      3,484,914   32,911
16   Event buffers, new layout and sign-off   sign-off            +0.031   0       met     0         0      3,484,914   34,403
17   Release 1.2 from an empty build          sign-off            +0.031   0       met     0         0      3,484,914   34,403
18   Antenna diodes at the SRAMs, new route   sign-off            +0.172   0       met     0         0      3,484,914   37,609
===  =======================================  ==================  =======  ======  ======  ========  =====  ==========  ======

The overflow of run 2 comes from a 40-iteration trial, that of run 3 from a
40-iteration trial with the router's Metal5 over the macros closed, and
that of run 4 from the best of several three-iteration trials (record 4).
Run 5's trials were judged at 8 iterations, where run 3 itself reads
20,280 (record 5).

Run 12's DRC figure is the detailed router's count after 13 iterations on
its best placement trial (B), which was stopped in iteration 14 (record 12).
Run 13's figures: overflow and DRC of the route of the changed nets with
the other wires held, WNS and TNS from the first repair round's own report,
hold from the same report (record 13). Run 14's are those of the route of
trial 9's changed nets with the other wires held, WNS and TNS on its own
extraction by ``scripts/init_busy_slack.tcl``; its placement estimate
before the route read -3.684 ns and -246.9 ns (record 14).
