.. ============================================================================
.. r06_wide_channels.rst  Channels widened to the core height
.. ============================================================================

#####################################
Run 6. Channels Widened, Tree Rebuilt
#####################################

Runs 2 to 5 could not route globally, whatever was done at the channel
mouths. On run 3's placed database 882 signal nets cross the lower mouth and
901 the upper one, and a 60 um channel has about 286 horizontal tracks on
Metal3 and Metal5, so the channels were short of capacity by a factor of
three. Run 6 changes the floorplan, the placement and the clock tree. The
change of the floorplan was reviewed as findings F1 to F4 of the GROUSE-MLE
Design Review before the run.

Floorplan
=========

The outer banks now stand on the core's south and north edges and the inner
banks back to back about the middle, 20 um apart, so each channel is
371.9 um high (``flow/floorplan.tcl`` prints ``channels 371.88 um, block
1609.44 x 1521.90 um``). The core is 2,287.68 x 1,523.34 um and the die
2,306.88 x 1,546.02 um. Nothing else of the floorplan moved.

Placement
=========

Three placements were tried on that floorplan, each judged by a global
route of a few iterations with the adjustments of ``flow/route.tcl``.

=================================  ==========  =========  ===========  =========
Placement                          Setup ns    Overflow   Wire um      Way cells
                                   (placed)                            astray
=================================  ==========  =========  ===========  =========
A. Exclusive fence per channel     -12.175     39,866     9,117,669    0
B. No fence                        not run     685        3,796,984    439
C. Two passes, adopted             +0.011      0          4,797,662    0
=================================  ==========  =========  ===========  =========

In A the fences kept 25,378 cells in the west strip and 5,872 in the
channels. The placer inflated cells by 30% for routability, the strip
overfilled, and each unit was smeared along the west edge. The worst path,
in the sweep's merged decrement, ran through 40 cells spread from y = 15 um
to y = 1,523 um. In B the placer put 11,739 cells of other units in the
channels, but also 209 cells of way 1 and 230 of way 3 in the lower
channel, where a shared input net made both channels equal in wire length
and only a route round the banks could reach their macros. C places once
without fences, then fences each channel with its own ways and every other
cell that the first pass put there and places again from that start. The
second pass is not timing driven, because the resizer stopped in it with
RSZ-2008 (``buffering pin _32819_/Y: wire step options empty``). The
fences are then dropped. C gave 29,085 cells at 52.9%, 0 overflow after 50
iterations of a trial global route (2 min 40 s) and setup +0.011 ns with
ideal clocks.

Clock tree
==========

The first tree on C reached 3.204 ns (sweep registers under one gate whose
tree crossed from the upper to the lower channel), and the next 2.596 ns,
once a group of registers on the other side of the banks always got its own
gate copy. The port registers then lay 0.71 ns from the mean clock
arrival, against the 500 ps that sign-off allows with macros, because the
mean is set by the gated registers and the ungated port registers hung
straight on a tap. Ungated registers now hang on a buffer of their own per
16, and a gate is cloned for every 16 registers of a tap area. The
insertion report (``make cts``, placement parasitics, slow corner) is below.

===========  =====  ======  ======  ========
Sinks        Count  Min ns  Max ns  Limit ns
===========  =====  ======  ======  ========
Flip-flops   5,018  1.125   2.519   3.000
Clock gates  371    0.760   1.882   3.000
Macros       10     1.167   1.446   3.000
===========  =====  ======  ======  ========

=========  ======  ======  ======  ===========
Ports      Min ns  Max ns  Skew    Off mean ns
=========  ======  ======  ======  ===========
req_*      2.079   2.109   0.029   0.098
req_ready  2.068   2.068   0       0.109
res_*      1.880   1.900   0.020   0.297
ring_in*   1.125   1.254   0.129   0.097
ring_out*  1.141   1.148   0.006   0.081
=========  ======  ======  ======  ===========

After repair on placement parasitics, setup was +0.038 ns and hold +0.070
(slow) and +0.069 ns (fast). On the final database with its extracted
parasitics the same report gives 1.119 to 2.593 ns to flip-flops, 0.698
to 1.723 ns to clock gates and 1.168 to 1.250 ns to macros, with the port
registers 0.036 ns (req_*) and 0.154 ns (res_*) off the mean.

Global route
============

The global route of ``flow/route.tcl`` on the tree database ended with no
overflow in 9 min 27 s (5,320,605 um of wire). Repair on global-route
parasitics left setup at -0.391 ns at the slow corner, with hold +0.191
(slow) and +0.081 ns (fast). The worst path before that repair was the slot
decode from ``u_request.lookup_stage[1]`` to ``A_MEN`` of way 3's bank 0,
about 2 mm east, on a gate that drove 0.534 pF (-7.38 ns before repair).
The tree also clocks that register 1.06 ns after the macro, which the
plan's early macro clock costs every path into a macro.

Detailed route
==============

The first detailed route was stopped at its 16th iteration, with two
Metal2 spacing markers left since the 12th and its stubborn-tile passes
taking 4 to 5 minutes each out of 64. The route is now split at the saved
global route (``5_1_grt.odb``), and the detailed router stops after 16
iterations. It took 52 minutes on 8 threads and left the same two markers,
between the trunk net ``clock_trunk_west_north_west_net`` with its double
spacing rule and ``net12182``. The final database has 4,517,920 um of
signal wire and 293,738 vias.

=================================  ===========
Final database (``make finish``)   Run 6
=================================  ===========
Standard cells, fill excluded      32,611
Clock buffers                      1,906
Hold and repair buffers            755
Antenna diodes                     205
Cell area                          629,003 um2
Utilisation (cells and macros)     55.2%
Router markers                     2
=================================  ===========

Sign-off
========

``make signoff`` ran from a clean clone. It was restarted twice at the
route stage, after the DRT-0509 fault and after the router's limit above,
with the earlier stages taken from their content stamps, and it reached
the sign-off command with commit eacdf37. The flow's own timing with the
extracted parasitics (``reports/6_final_func_timing.txt``) read setup
-2.850 ns (TNS -194.0 ns) at the slow corner, hold +0.052 ns slow and
-0.000 ns fast. The shift mode met setup by 15.0 ns.

The sign-off command's results are listed below.

==============  ======  ===================================================
Check           Result  Figure
==============  ======  ===================================================
slack           fail    setup -3.701 ns at the slow corner, 817 of 11,606
                        endpoints; recovery -1.253 ns, 4 endpoints; hold met
electrical      fail    slew 6.28 ns against 2.507 ns (363 pins), load
                        835 fF against 600 fF (155 pins) at the slow corner
clocks          fail    clock-pin slew 326 ps against 150 ps at the typical
                        corner, 26 of 5,018 pins
antenna         fail    62 nets, worst ratio 334.9 against 200
lvs             pass    12 of 12
routing         pass    no marker by the checker's own run
power, ir       pass    11.2 mW, drop 0.07% (VDD) and 0.03% (VSS)
crossings       pass    8 of 8
equiv, gatesim  pass    final netlist, all 12 bench runs
==============  ======  ===================================================

The worst setup paths are long nets from the west strip into the upper
channel, driven by small cells that repair sized on estimated wire: the
raw table-read path from ``u_scheduler.raw_way[0]`` to
``u_scheduler.cfg_mac_rsp_data`` has an ``o21ai_1`` on 0.380 pF (2.70 ns),
and the slot decode reaches the macros' enables late. The recovery misses
are the core reset's fan-out from ``u_core_reset_sync.stage2`` to the way
registers. Extracted wire load is about twice what placement and global
routing estimated on these nets. The antenna misses appeared in detailed
routing, after the 179 diodes of the global-route repair.

The macro read paths (DR-11) have margin at the slow corner. The worst
path from each macro's clock to its capture register, with the flow's
extracted parasitics and 5% derates, is given below. The early macro clock
adds about 0.8 ns to each.

==================================  ===================================  ============
Macro                               Capture register                     Slack ns
==================================  ===================================  ============
u_way[0].u_bank0, u_bank1           u_way[0].entry[0], entry[113]        1.806, 2.024
u_way[1].u_bank0, u_bank1           u_way[1].entry[56], entry[64]        2.023, 1.767
u_way[2].u_bank0, u_bank1           u_way[2].entry[63], entry[119]       1.670, 1.677
u_way[3].u_bank0, u_bank1           u_way[3].entry[61], entry[106]       1.815, 1.681
u_forward.u_port_table              u_forward.port_word[10]              2.428
u_background.u_count                u_background.u_count.read_word[29]   3.350
==================================  ===================================  ============

DRC (the kit's deck, every rule set) found no error, and LVS matched.
The verdict was SIGNOFF FAIL, with antenna, slack, clocks and electrical
failing and the record check failing because ``runs/signoff.csv`` had no
row yet. Of the project's own checks in ``make signoff``, the scan flush of
all 8 chains, the four-state reset check, the withdrawn-macro check of the
final netlist and the GDS, and the clock insertion (at most 3.0 ns) passed.
The grid current check found no segment or via over its limit among
507,891 (worst Metal1 at 0.149 of its limit) but failed on two Via4 rows of
``ir/VDD.current.csv`` that it could not match to the database, and the
outline check failed on a routed utilisation of 55.2% against 53% +- 2.

With the misses listed in ``signoff/pending``, ``make signoff`` ran again
in the same clone at commit da48506, with ``SIGNOFF_FLAGS=--record``. The
build was up to date, so only the sign-off command and the project's
checks ran. It gave SIGNOFF OPEN (25 passed, open: antenna, slack, clocks,
electrical) and wrote ``runs/signoff.csv``. Its slack per mode and corner
is given below. DRC ran 862 rules with the macros as black boxes and did
not check density.

=====  =======================  ==========  =========  ==========
Mode   Corner                   Setup ns    Hold ns    Recovery ns
=====  =======================  ==========  =========  ==========
func   slow (1.08 V, 125 C)     -3.701      +0.102     -1.253
func   typical (1.20 V, 25 C)   +1.382      +0.053     +2.664
func   fast (1.32 V, -40 C)     +3.420      +0.015     +4.906
shift  slow                     +14.777     +0.102     +30.126
shift  typical                  +17.340     +0.053     +34.125
shift  fast                     +18.778     +0.015     +36.429
=====  =======================  ==========  =========  ==========

A repair on the routed database was tried outside the flow. With the
extracted SPEF, ``repair_design`` and ``repair_timing`` took the slow-corner
setup from -2.850 to -0.676 ns (estimated on the new nets), but the detailed
route of the 1,748 nets that it touched started as a nearly full reroute
(36,475 markers after the first iteration) and was stopped. That repair is
the next step, and it is not in the flow yet.
