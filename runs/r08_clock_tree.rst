.. ============================================================================
.. r08_clock_tree.rst  Clock tree rebuilt below the taps
.. ============================================================================

########################
Run 8. Clock Tree Rework
########################

Run 6 failed the clock-pin slew check on 26 registers, used 1,930 clock
buffers for about 5,400 sinks and clocked the macros 0.6 to 1.0 ns before
their registers. Run 8 keeps the trunk and rebuilds everything below the
taps in ``flow/cts.tcl``. Only the clock tree stage was run, on run 6's
placed database (``3_3_place.odb``, commit da48506), with the flow's setup
as it stands after Run 7. Parasitic Correlation (Liberty of the installed
flow, wire values of ``flow/wire_rc.tcl``). Routing, extraction and the
sign-off command were not run. Figures of run 8 are therefore from
placement parasitics at the slow corner with 5% derates, unless a line
says otherwise. Run 6's tree database (``4_cts.odb``) was timed again in
the same way, so that both columns of each table use the same wire values.

Cause of the clock-pin slew
===========================

The 26 registers lie on six leaf nets, each of which the tree builder
made under one copy of a clock gate. On the final database of run 6, with
the sign-off command's extraction of the typical corner and the typical
Liberty, the worst pin reads 327.6 ps (the sign-off command gave 326.35 ps).
Its net is given below, as ``report_net`` prints it.

.. code-block:: text

   Net clknet_2_0_0__14616_
    Wire capacitance: 0.363
    Total capacitance: 0.381-0.385
    Number of loads: 7
   Driver pins
    clkbuf_2_0_0__14616_/X output (sg13g2_buf_16) (537, 739)
   Load pins
    u_background.u_learn.queue_id[1]$_DFFE_PP_/CLK input (sg13g2_sdfrbpq_1) 0.003-0.003 (492, 494)
    u_background.u_learn.queue_key[22]$_DFFE_PP_/CLK input (sg13g2_sdfrbpq_1) 0.003-0.003 (428, 1000)
    u_background.u_learn.queue_kind[1]$_DFFE_PP_/CLK input (sg13g2_sdfrbpq_1) 0.003-0.003 (515, 516)

The buffer is strong enough, but the net spans 630 um of half perimeter
and its wire resistance sets the slew at the far pins. Run 6 cloned a gate
for every 16 registers of a tap area, sorted only from west to east, so a
copy could take registers from the whole height of an area (about 380 um),
and small groups of a neighbouring area joined it. The tree builder then
drove each group from an H-tree whose leaves were not held to the cluster
diameter of 60 um. Run 6's tree database holds 70 leaf nets over 200 um and
28 over 300 um, up to 739 um. Placement parasitics did not show the fault.
With the installed flow's wire values they gave every pin of that net
77 ps or less at the typical corner, so a slew margin on placement
parasitics alone does not protect the routed tree.

Structure below the taps
========================

Each gate's registers are grouped by their nearest tap and then halved
across the longer side of the group until a group has at most 8 registers
within 150 um of half perimeter. Every group gets its own copy of the gate
and one ``sg13g2_buf_8`` leaf buffer at its middle, and the copy is placed
on its leaf buffer. The gate cell never drives a register, because
``sg13g2_slgcp_1`` has 167 ps of output slew at 39 fF at the typical corner.
Ungated registers of both clocks are grouped the same way under leaf
buffers, and up to 4 leaf buffers hang on one ``sg13g2_buf_4`` rank buffer.
A gated register thus sees a gate and a leaf buffer, and an ungated one a
rank buffer and a leaf buffer. The tree builder only builds the trees
below the 23 logic taps and ``ring_clk``, whose sinks are the gates, rank
buffers and ring leaf buffers, with a cluster diameter of 100 um.

Two other groupings were tried first, with the installed flow's wire
values. With up to 32 registers under a gate copy and four leaf buffers
behind it, the gate's delay to its registers ranged from 0.29 to 0.95 ns,
because the weak gate drove up to four leaf inputs and 240 um of wire. The
flip-flops of ``clk`` then spread from 1.64 to 2.78 ns. With one leaf buffer
per gate copy the same delay was 0.30 to 0.36 ns. Groups of 16 within
120 um made more copies and leaf buffers (747 and 1,001) than the groups
of 8 below (732 and 916).

The flow prints the structure as follows.

.. code-block:: text

   capture registers: 661 placed at their macro pins
   clock gates: 732 clones
   gated registers: 841 leaf buffers
   ungated registers: 37 rank buffers, 916 leaf buffers in all
   clock trunk: 23 logic taps, 10 macro taps
   clock buffers added for fanout: 0

Results
=======

The size of the tree is compared below. Clock buffers are the trunk, the
macro taps and their delay cells, the tree builder's buffers, and the rank
and leaf buffers. The finish stage's size report counts only names that
begin with ``clock_trunk_``, ``clkbuf_`` or ``clkload``, so its 1,906 for
run 6 leave out the 24 rank buffers, and it does not count the leaf and
rank buffers of run 8 yet.

=================================  ==========  ==========
Tree database                      Run 6       Run 8
=================================  ==========  ==========
Trunk buffers                      37          38
Macro taps and delay cells         10          20
Tree builder's buffers             1,859       300
Rank buffers                       24          37
Leaf buffers                       0           916
Clock buffers in all               1,930       1,311
Clock gates with their copies      371         841
Leaf nets over 200 um              70          0
Longest leaf net                   739 um      149 um
Hold buffers of the tree stage     518         313
=================================  ==========  ==========

The insertion delay per sink kind is given below, from
``scripts/clock_insertion.tcl`` on each tree database. Run 6's record gave
1.125 to 2.519 ns for its flip-flops with the earlier wire values.

=============================  =============  =============  ========
Sinks (slow corner)            Run 6 ns       Run 8 ns       Limit ns
=============================  =============  =============  ========
Flip-flops, both clocks        1.225 - 2.800  1.318 - 2.616  3.000
Flip-flops of ``clk``          1.782 - 2.800  1.881 - 2.616  3.000
Flip-flops of ``ring_clk``     1.225 - 1.505  1.318 - 1.426  3.000
Clock gates                    0.872 - 2.146  1.015 - 2.251  3.000
Macros                         1.317 - 1.691  1.991 - 2.352  3.000
=============================  =============  =============  ========

The spread of the ``clk`` flip-flops falls from 1.018 to 0.735 ns, and that
of all flip-flops from 1.575 to 1.298 ns. The latest sink is 0.384 ns inside
the limit. Part of the remaining spread is the trunk. With placement
parasitics the channel taps of run 8 arrive at 1.61 to 1.70 ns and the west
taps at 1.26 to 1.34 ns, while the sign-off extraction of run 6 put the
channel taps in its reports 0.06 to 0.09 ns before the west tap there,
probably because the estimate does not know the trunk's double-width rule.
The trunk was therefore not rebalanced on placement parasitics.

The port registers' offsets from the mean arrival of their clock are given
below (sign-off allows 500 ps with macros).

=========  ============  ============
Ports      Run 6 ns      Run 8 ns
=========  ============  ============
req_*      0.162         0.177
req_ready  0.152         0.199
res_*      0.343         0.058
ring_in*   0.111         0.053
ring_out*  0.091         0.029
=========  ============  ============

The clock-pin slew at the typical corner was read on every register and
gate clock pin of the tree database, with the typical Liberty and the
flow's slow-corner wire values, which are 12% above the typical ones.

==================================  ==========  ==========
Typical corner, placement           Run 6       Run 8
==================================  ==========  ==========
Largest clock-pin slew              101 ps      65 ps
Pins over 100 ps                    3           0
==================================  ==========  ==========

The tree is held to 100 ps at the typical corner on placement parasitics
and to 150 um of half perimeter on every leaf net. The second limit is the
one that addresses the fault of run 6. Whether extraction keeps every pin
under 150 ps has not been checked, because the tree was not routed.

After repair on the tree, the flow reports setup -0.059 ns at the slow
corner (11 endpoints, TNS -0.36 ns) and hold +0.117 ns (slow) and
+0.078 ns (fast). Eight of the misses are clock-gating checks on copies of
``clock_gate_68``, whose enable now fans out to many copies. The others
are ``A_MEN`` of way 0's bank 1, ``A_DIN[19]`` of way 2's bank 0 and one
scheduler register. Run 6's tree database reads -0.78 ns under the same
wire values, but it was repaired against the earlier ones, so the figures
are not comparable.

Macro clock arrival
===================

The worst slack of the paths into each macro's input pins and out of its
``A_DOUT`` pins was measured on run 6's final database with the sign-off
command's extraction, libraries and constraints of the slow corner. The
change of the clock was measured on the tree databases as the macro's
advance on the mean clock arrival at its capture registers (the loads of
``A_DOUT``) and at its launch registers (the start points into its inputs).
The expected figures below are run 6's slack with the change of that advance
applied. The data paths are taken as they were in run 6.

===============================  =========  =========  ============  ============
Macro                            Advance    Advance    Read slack    Write slack
                                 ns, run 6  ns, run 8  ns, run 6     ns, run 6
                                                       (expected)    (expected)
===============================  =========  =========  ============  ============
u_way[0].u_bank0                 0.75       0.02       1.835         -1.735
                                                       (1.101)       (-1.018)
u_way[0].u_bank1                 0.81       0.07       2.050         -1.700
                                                       (1.305)       (-0.992)
u_way[1].u_bank0                 0.82       0.11       2.051         -1.369
                                                       (1.342)       (-0.646)
u_way[1].u_bank1                 0.77       0.08       1.792         -1.393
                                                       (1.099)       (-0.677)
u_way[2].u_bank0                 0.70       -0.06      1.688         -2.162
                                                       (0.928)       (-1.444)
u_way[2].u_bank1                 0.73       -0.05      1.695         -1.724
                                                       (0.915)       (-1.007)
u_way[3].u_bank0                 0.72       -0.06      1.835         -1.880
                                                       (1.050)       (-1.164)
u_way[3].u_bank1                 0.70       -0.09      1.700         -2.753
                                                       (0.909)       (-2.036)
u_forward.u_port_table           1.04       0.25       2.463         0.276
                                                       (1.673)       (0.995)
u_background.u_count             0.95       0.04       3.374         2.951
                                                       (2.467)       (3.619)
===============================  =========  =========  ============  ============

The advance in the table is the one on the capture registers. On the
launch registers it falls from 0.61 to 1.02 ns in run 6 to -0.11 to
+0.30 ns in run 8. The write slack of the way banks comes from ``A_DIN``,
``A_ADDR`` and ``A_MEN`` on the long nets from the west strip. On four
banks the read and write slack of run 6 add up to less than zero, so no
clock arrival can make both sides positive there. The arrival was
therefore set from the read side, which is a local path of about 20 um
and already extracted.

Each macro clock pin now has an ``sg13g2_dlygate4sd3_1`` delay cell ahead
of its tap buffer, which still hangs on the nearest rib or quarter buffer.
This puts the macros level with their registers, 0.65 to 0.67 ns later
than run 6 at the slow corner, and leaves an expected read slack of at
least 0.909 ns at sign-off. The write side gains 0.67 to 0.72 ns. The port
table and the count macro are then expected to be positive on both sides
(1.673 and 0.995 ns, 2.467 and 3.619 ns), while the way banks stay between
-0.646 and -2.036 ns on the write side until those nets are repaired. The
later macro clock also takes margin from the macros' input hold, which the
hold repair of the tree stage covered here at both corners.

Not run or not checked
======================

The tree was not routed or extracted, and the sign-off command was not
run, so the clock-pin slew of extracted wire, the insertion on the final
database and the expected macro figures are not measured. The hold of the
macro inputs at sign-off was not estimated. ``scripts/clock_insertion.tcl``
was not extended, and the typical-corner slew and the buffer counts above
were read by a separate OpenROAD run on the tree databases.
