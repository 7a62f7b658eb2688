.. ============================================================================
.. r07_parasitic_correlation.rst  Flow wire estimates against sign-off extraction
.. ============================================================================

############################
Run 7. Parasitic Correlation
############################

On run 6 the extracted wire load of the worst nets was about twice what
placement and global routing had estimated, so repair sized their drivers
for too little wire. Run 7 compares the flow's estimates of every net of
run 6 with the sign-off extraction, fits new wire and via values to the
routed wires and writes them to ``flow/wire_rc.tcl``. No stage of the flow
was run again. Every figure below was measured in this run on run 6's
databases (``5_1_grt.odb`` and ``6_final.odb``, commit da48506) and on the
sign-off command's extraction of the slow corner from the same clone.

Cause
=====

The flow took the installed OpenROAD flow's values for the kit, which were
fitted on other designs. Their Metal5 capacitance is 0.086 fF/um, while
the extraction gives 0.224 fF/um, and run 6 carries about 30% of its signal
wire on Metal5, including the long nets from the west strip into the
channels. Their cuts are 2 ohm each, against 20 ohm in the technology LEF
(Via1 to Via4). Because ``set_layer_rc -via`` also writes the value into the
database's technology, the finish stage extracted ``6_final.spef`` with
2 ohm cuts as well, while the sign-off command sets the LEF's values
before it extracts.

The sign-off SPEF of the slow corner holds the typical values under
``*C_UNIT 1.12 PF`` (the fast corner under 0.88 PF). Capacitance is
compared and fitted here after that scaling, so the new values are those
of the slow corner with maximum RC.

Method
======

The estimates were written by OpenROAD itself with
``estimate_parasitics -placement -spef_file`` on ``6_final.odb`` and
``estimate_parasitics -global_routing -spef_file`` on ``5_1_grt.odb``,
after the slow Liberty and the func SDC were read. For each net the total
capacitance of its ``*D_NET`` line and the sum of its resistors are taken,
from this SPEF and from the sign-off SPEF alike. ``report_net -digits 5``
gives the same wire capacitance (1.09333 pF for ``net14946``, 0.01890 pF
for ``_00000_`` on global-route parasitics). ``5_1_grt.odb`` holds the
global router's 360,946 guides, and the global-route estimate is built from
them. On ``4_cts.odb``, which has none, the same command stops with
EST-0005. Clock nets are the 2,304 nets that the timer finds in the clock
network, and long nets are those with more than 50 um of routed wire.

The routed wire of every net was read from ``6_final.odb`` with the
database's wire decoder, as length per layer and cuts per cut layer. Its
totals, 4,517,920 um and 293,738 cuts, equal those of run 6. The share of
each layer is given below.

=========  ============  ========  ==========  =======
Layer      Signal um     Signal    Clock um    Clock
=========  ============  ========  ==========  =======
Metal2     819,367       19.0%     82,821      40.6%
Metal3     1,336,724     31.0%     100,783     49.4%
Metal4     855,097       19.8%     13,041      6.4%
Metal5     1,302,741     30.2%     7,346       3.6%
Cuts       272,224                 21,514
=========  ============  ========  ==========  =======

Capacitance and resistance per layer were fitted by non-negative least
squares over the 10,787 long signal nets, the resistance after the cuts
were taken off at the LEF's values. Fitted freely, the cuts came out at
20.1 ohm each, and the layers at 0.44 ohm/um, which is the kit's extraction
rule, so the resistance of the extraction is reproduced within 0.4% on 90%
of the long nets. The capacitance fit leaves a median of -8.5% and 21.7%
at the 90th percentile, from coupling that a length per layer cannot
describe. Metal1 carries no routed wire. Its capacitance is kept at
1e-7 fF/um and its resistance is the LEF's sheet resistance at minimum
width.

The values for wire without a layer, used by the placement estimate and
the clock tree, are the fitted layers weighted by the routed mix above.
The placement estimate has no vias, while cuts carry about three quarters
of a routed net's resistance, so the resistance of the routed cuts per
micron of wire (1.262 ohm/um for signals and 2.109 ohm/um for clocks) is
added. Without it the placement estimate of resistance was 50% low at the
median of long nets.

The old and new values are listed below. The new ones are in
``flow/wire_rc.tcl``.

=============  ==========  =========  ==========  =========
Layer          C before    C after    R before    R after
               fF/um       fF/um      ohm/um      ohm/um
=============  ==========  =========  ==========  =========
Metal1         1e-7        1e-7       8.546       0.844
Metal2         0.169       0.175      2.535       0.446
Metal3         0.183       0.205      1.543       0.443
Metal4         0.166       0.225      0.631       0.441
Metal5         0.086       0.224      0.684       0.442
Signal wire    0.173       0.209      2.073       1.705
Clock wire     0.145       0.195      2.486       2.553
Via1 to Via4   n/a         n/a        2.0         20.0
TopVia1        n/a         n/a        0.40        4.0
TopVia2        n/a         n/a        0.22        2.2
Cont           n/a         n/a        not set     22.0
=============  ==========  =========  ==========  =========

The tables were printed by the commands below, with ``RUN`` the build
folder of run 6 and ``SPEF`` the sign-off command's extraction of the slow
corner from it. The estimates use the slow Liberty of the cells and the
macros and the func SDC, and the fit takes the cuts from the technology LEF.

.. code-block:: text

   LIBS="--liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
         --macros $RUN/macros.tcl --sdc constraints/grouse_mle_func.sdc"
   VALUES="--rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl --rc flow/wire_rc.tcl"

   openroad -python -exit scripts/correlate_parasitics.py fit $RUN/6_final.odb $SPEF $LIBS \
       --tech-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
   openroad -python -exit scripts/correlate_parasitics.py compare $RUN/6_final.odb $SPEF $LIBS \
       --kind placement $VALUES --worst 8
   openroad -python -exit scripts/correlate_parasitics.py compare $RUN/5_1_grt.odb $SPEF $LIBS \
       --kind global_routing --routed $RUN/6_final.odb $VALUES --worst 8

Results
=======

Each error below is (estimate - extracted) / extracted per net. The median
is taken of the signed error, the 90th percentile of its magnitude, and
the sum is the error of the values summed over the nets. The global-route
estimate is given first.

==========  ============  =====  ========  =======  =======  ========  =======  =======
Values      Nets          Count  C median  C p90    C sum    R median  R p90    R sum
==========  ============  =====  ========  =======  =======  ========  =======  =======
Before      signal        30806  +11.6%    157.2%   -25.5%   -21.6%    67.3%    -3.8%
Before      signal long   10787  -13.6%    49.5%    -29.5%   -5.4%     58.9%    +4.6%
Before      clock         2304   +6.3%     58.6%    -1.8%    -12.7%    47.8%    -1.3%
Before      clock long    1262   -2.5%     25.7%    -5.8%    +1.6%     45.5%    +8.1%
After       signal        30806  +20.2%    170.8%   +3.2%    +30.1%    97.1%    +11.9%
After       signal long   10787  -0.8%     26.5%    +0.7%    +9.5%     36.1%    +4.1%
After       clock         2304   +14.2%    68.9%    +9.4%    +32.9%    53.7%    +27.3%
After       clock long    1262   +5.4%     31.4%    +5.9%    +26.4%    45.0%    +23.2%
==========  ============  =====  ========  =======  =======  ========  =======  =======

The placement estimate is given next.

==========  ============  =====  ========  =======  =======  ========  =======  =======
Values      Nets          Count  C median  C p90    C sum    R median  R p90    R sum
==========  ============  =====  ========  =======  =======  ========  =======  =======
Before      signal        30806  -20.9%    43.2%    -34.0%   -51.3%    86.7%    +2.6%
Before      signal long   10787  -24.7%    39.4%    -35.1%   +1.4%     118.0%   +23.3%
Before      clock         2304   -22.9%    39.7%    -27.0%   -37.5%    65.1%    -13.1%
Before      clock long    1262   -23.1%    38.5%    -28.0%   -11.4%    55.8%    +2.0%
After       signal        30806  -4.4%     49.3%    -20.3%   -10.9%    68.6%    +9.3%
After       signal long   10787  -9.1%     34.3%    -21.7%   +7.0%     94.6%    +18.8%
After       clock         2304   -4.0%     27.7%    -7.9%    -4.9%     60.3%    +13.7%
After       clock long    1262   -5.1%     23.9%    -8.9%    +11.8%    78.4%    +24.4%
==========  ============  =====  ========  =======  =======  ========  =======  =======

On long signal nets the global-route estimate now matches the extraction
in the median and in the sum. Short nets are overestimated by it, before
and after, because a guide is measured in whole routing cells. The
placement estimate stays 22% low in the sum, and the largest nets explain
why. Their Steiner trees cross the way banks, while the routes go round
them, as the nets of largest extracted load show below (first 4 of 8
printed by ``--worst 8``).

==========================  ========  =========  =========  =========  =========
Net                         Wire um   Extracted  Global     Global     Placement
                                      pF         before pF  after pF   after pF
==========================  ========  =========  =========  =========  =========
net14946                    4,938     1.0570     0.5967     1.0933     0.1911
row_split_0_71_upper_net    4,413     0.9148     0.5749     0.9840     0.3142
net14973                    3,646     0.8556     0.5189     0.7763     0.1702
net11370                    3,806     0.8289     0.5125     0.8219     0.4295
==========================  ========  =========  =========  =========  =========

Scaling the signal wire's capacitance by the summed shortfall (to
0.267 fF/um) brought the placement sum to 0.0% but moved the median of
long nets to +16.1% and the 90th percentile to 50.0%, so it was not
adopted.

The effect on timing was checked in one OpenROAD session on
``5_1_grt.odb`` with the slow Liberty and the func SDC. The worst slack of
paths checked at the late edge (setup and recovery) is given below.

============================  ===========  ========  ===========
Parasitics                    Setup ns     TNS ns    Hold ns
============================  ===========  ========  ===========
Placement, before             -0.071       -0.1      +0.200
Placement, after              -0.934       -28.5     +0.244
Global route, before          -0.460       -1.8      +0.176
Global route, after           -3.492       -659.2    +0.059
Sign-off SPEF, slow corner    -3.794       -628.9    +0.065
============================  ===========  ========  ===========

The sign-off SPEF gives -3.794 ns in that session, against the sign-off
command's -3.701 ns on ``6_final.odb``. The 0.093 ns come from the cell
Liberty. Sign-off reads the installed flow's copy of the kit's cell
Liberty (revision 0.1.3), and the flow read the kit's own (revision
0.1.4). On run 6's final database with its SPEF, the first gives -2.756 ns
and the second -2.850 ns.

Flow changes
============

The fitted values and the two findings above were put into the flow.

- ``flow/setup.tcl`` takes its wire models from ``flow/wire_rc.tcl``. A
  stage with both corners loaded scales the capacitance by 0.88/1.12 at
  the fast corner, and a stage with one corner times it as the slow one.
- Synthesis and every OpenROAD stage read the cell Liberty that sign-off
  reads.
- The finish stage sets the cut resistances back to the LEF's, extracts
  with the kit's rules, and writes a SPEF of each corner with C_UNIT 1.12,
  1.00 and 0.88 PF. Its timing report reads the slow and fast ones.

The finish stage was run again on run 6's ``5_route.odb`` with these
changes. Its report gives setup -3.701 ns at the slow corner and hold
+0.102 ns (slow) and +0.015 ns (fast), the same as the sign-off command's
figures for run 6 to the picosecond. Before, it gave -2.850, +0.052 and
-0.000 ns. The cut resistances written into the database do not change
the extraction: the SPEF with 20 ohm cuts equals the one with 2 ohm cuts,
since the rules file carries its own via resistance.

Not run
=======

The values were fitted on run 6 alone and at the slow corner only. No fit
was made for the fast corner, for nets shorter than 50 um or for the shift
mode. The placement estimate stays about 22% low in the sum on long nets,
because its Steiner trees cross the banks while the routes go round them.
