.. ============================================================================
.. integration.rst  GROUSE-MLE integration notes for the chip
.. ============================================================================

##############################
GROUSE-MLE Integration Notes
##############################

==========
1. Block
==========

GROUSE-MLE is the VPLS MAC learning and lookup engine of the carrier access
chip. It is delivered as one hard block, ``grouse_mle``, in IHP SG13G2. The
block contains ten single-port SRAM macros and two clock domains, the core
clock ``clk`` at 115 MHz and the ring clock ``ring_clk`` at 25 MHz. Its
function, ports and registers are given in the GROUSE-MLE Block Specification
and the GROUSE-MLE Interface Specification.

The outline is a rectangle with sides in the ratio 3:2, wider than it is
high, at 53% utilisation. The request and result pins lie on the west edge,
the ring pins on the north edge and the test pins on the south edge (Block
Specification, section 11.4). The die of run 6 is 2,306.88 x 1,546.02 um,
with a core of 2,287.68 x 1,523.34 um and 32,611 standard cells after
routing. Run 6 is not signed off, and its open items are listed in the
sign-off configuration's pending list.

=================
2. Hand-off Views
=================

``make views`` writes the views below to ``build/grouse_mle/views/`` from the
routed database ``build/grouse_mle/6_final.odb``. ``make signoff`` builds the
block from a clean checkout, writes the views and runs the sign-off. Run 6
wrote every view, from a database that is not signed off.

============================================  ==========================================================
File                                          Content
============================================  ==========================================================
``grouse_mle.gds``                            Layout
``grouse_mle.lef``                            Abstract, pins and one obstruction over each used layer
``grouse_mle.v``                              Final netlist, fill cells left out
``grouse_mle.spef``                           Parasitics extracted from the routed layout
``grouse_mle_slow_1p08V_125C.lib``            Timing model, slow corner
``grouse_mle_typ_1p20V_25C.lib``              Timing model, typical corner
``grouse_mle_fast_1p32V_m40C.lib``            Timing model, fast corner
``grouse_mle_func.sdc``                       Constraints, functional mode
``grouse_mle_shift.sdc``                      Constraints, scan shift mode
============================================  ==========================================================

Each timing model is written by an OpenROAD run with only its own corner
loaded, because a run with several corners gives the fast model the slow
clock-to-output and hides hold misses at the chip. The models are written
without the SDC's port driving cell, which would otherwise be counted into
every arc. The kit's flow has one set of extraction rules, so one SPEF
serves every corner. The sign-off run extracts its own parasitics for the
slow corner with maximum RC and the fast corner with minimum RC, and writes
them to ``build/signoff/grouse_mle/parasitics/``.

The SDC files source ``/opt/signoff/sdc.tcl`` for the procedure
``at_mean_arrival``, and read the Tcl variable ``clock_tree_built``, which must
be 1 once the clock tree is built. The obstructions in the abstract cover
Metal1 to TopMetal1 over the whole block, so the chip routes over the block
on TopMetal2 only.

The sign-off record consists of ``build/signoff/grouse_mle/report.json`` and
``build/grouse_mle/reports/signoff_summary.txt``, which lists each step of
``make signoff`` with its result.

=========
3. Clocks
=========

The clocks are listed below. They are asynchronous to each other, and every
crossing between them is made inside the block (Block Specification,
section 10.3), so the chip needs no timing relation between them.

============  =====================  ================  ===================  ===============
Clock         Functional period      Shift period      Setup uncertainty    Pin
============  =====================  ================  ===================  ===============
``clk``       8.70 ns (115 MHz)      40 ns             0.26 ns              West, middle
``ring_clk``  40 ns (25 MHz)         40 ns             1.0 ns               North
============  =====================  ================  ===================  ===============

Hold uncertainty is 0.05 ns for both clocks in both modes.

The clock insertion delay from the ``clk`` pin is at most 3.0 ns at the slow
corner to every flip-flop, clock gate and macro of the block. The parser and
the queue manager beside the block are balanced to the same arrival. The
chip's tree must therefore reach the block's ``clk`` pin early by the block's
own mean insertion delay, so that the registers on both sides of the
request and result ports are clocked together. The mean insertion delay is
written by ``make signoff`` to ``build/grouse_mle/reports/signoff_clock_insertion.txt``,
and the timing models include it in their clock-to-output and setup arcs.

In run 6 the tree reaches the flip-flops in 1.125 to 2.519 ns, the clock
gates in 0.760 to 1.882 ns and the macros in 1.167 to 1.446 ns, at the
slow corner with placement parasitics. The registers of req_* lie 0.098 ns
and those of res_* 0.297 ns from the mean arrival.

===============
4. Port Budgets
===============

The budgets below are the delays outside the block. They are counted from
the mean clock arrival at the block's registers, not from the clock pin, and
the minimum external delay is 0 for every port.

==================  =========  ============  ==============
Ports               Direction  Clock         External delay
==================  =========  ============  ==============
``req_*``           in         ``clk``       3.9 ns
``req_ready``       out        ``clk``       3.9 ns
``res_*``           out        ``clk``       3.5 ns
``ring_in``         in         ``ring_clk``  18 ns
``ring_out``        out        ``ring_clk``  18 ns
==================  =========  ============  ==============

A chip path into the block must reach the input pin within the external
delay after the clock edge at its launching register, and a chip path out of
the block must reach its capturing register within the external delay of the
output, setup included. What is left inside the block is derived in the
Block Specification, section 14.3. Sign-off holds the block's port registers
close to the mean clock arrival, so that the mean stands for every port
register.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each reaches only its
own synchroniser in functional mode and is bounded by one period of its
clock (8.70 ns and 40 ns). The scan ports carry the request and result
budgets in functional mode, and chain 7 the ring budget.

=========
5. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchroniser of its own domain. The resets can be asserted and released in
any order, and either domain can be reset alone while the other runs. Both
clocks must run for the command and response mailboxes to come up after a
reset, because each side holds its down flag for a number of its own clock
cycles and then until the other side has seen it.

The effect of each reset is summarised below. The full rules are in the
Block Specification, section 10.2, and the Interface Specification,
sections 4.9 and 4.10.

================  ============  =====================================  =============================================
Reset             Domain        Cleared                                Kept running
================  ============  =====================================  =============================================
``rst_n``         ``clk``       Pipeline, table, learn queue, flush    Ring node, which answers busy to commands
                                slots, event FIFO, registers
``ring_rst_n``    ``ring_clk``  Ring node, both mailboxes              Lookups, learning, sweep, registers, flush
                                                                       slots, events waiting in the FIFO
================  ============  =====================================  =============================================

After a core reset ``req_ready`` stays 0 through the release synchroniser and
the 512-cycle initialisation, so the chip must hold each request until
``req_ready`` is 1. Requests in flight at the reset give no result. After a
ring reset the node forwards and parses nothing until it has seen the idle
run of the Block Specification, section 9.2, so a command whose header
arrives in the first ring cycle after the release is ignored.

=========
6. Power
=========

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the vertical
TopMetal1 straps, 4.0 um wide at a pitch of 75.6 um. TopMetal2 belongs to the chip, which joins the block by TopVia2
from its own TopMetal2 straps onto these pins. The block grid uses Metal1
rails, Metal5 straps over the macros and the TopMetal1 straps.

The IR-drop limit of a hierarchy is shared out between its levels, because
their drops add. The block's share is 2.5% of the supply on each rail at the
power of the sustained workload, measured from its TopMetal1 pins. The chip
grid must keep its own drop from the bumps to those pins within the chip's
limit less 2.5%. Every strap and via of the block stays within the
DCCURRENTDENSITY limits of the technology LEF, which
``scripts/check_grid_current.py`` checks on the sign-off run's currents.

In run 6 the sign-off command measured 11.2 mW for the sustained workload
at the typical corner, with a static drop of 0.07% on VDD and 0.03% on VSS
from the TopMetal1 pins.

=====================
7. Scan and Test Mode
=====================

Scan is full, with 8 chains that shift at 25 MHz (40 ns). Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``ring_clk``. ``scan_in[i]`` feeds chain i
and ``scan_out[i]`` ends it. The chain lengths are written by the flow to
``build/grouse_mle/reports/scan_chains.txt``. The test pins take the values
below in each mode.

=============  ==========  =====  ===================================================
Pin            Functional  Shift  Effect when 1
=============  ==========  =====  ===================================================
``test_mode``  0           1      Both reset synchronisers bypassed, every macro's
                                  A_MEN held low
``scan_en``    0           1      Scan data selected at every flip-flop, every clock
                                  gate held open
=============  ==========  =====  ===================================================

``test_mode`` and ``scan_en`` are static. They are set before a pattern and
held through it, and must be 0 in functional operation. In shift mode each
reset reaches every flip-flop of its domain directly, so the tester must hold
``rst_n`` and ``ring_rst_n`` inactive through shift. The tester has 16 ns of
the 40 ns shift period on each side of the block for ``scan_in`` and
``scan_out``. The macros are not part of the chains.
