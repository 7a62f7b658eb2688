.. ============================================================================
.. r12_eco1.rst  ECO 1, first attempt on run 11's final database
.. ============================================================================

########################
Run 12. ECO 1, Attempt 1
########################

ECO 1 adds the instance flush (Block Specification, section 17) to release
1.0 as an ECO. Its RTL, model and bench changes are patches in ``eco/``,
which make applies to a copy of the frozen sources, and its layout change is
a gate-level patch applied to run 11's final database (``make eco1-patch``).
This first attempt wrote the patch stage and proved its logic, but the
detailed route of the changed nets did not converge, so the ECO level has
no final database yet and is not signed off.

Patched copy and reference netlist
==================================

With ``eco/model.patch``, ``eco/rtl.patch`` and ``eco/tb.patch`` applied,
``signoff run signoff/grouse_mle_eco1.toml --only lock,design,bench`` passes
(bench 16 of 16 runs, 92 s). The workload prints ``FIGURE mpps 41.73``,
``FIGURE latency_cycles 7`` and ``FIGURE sweep_pass_us 60.64`` against 35.7,
8 and 100. The copy's four-state reset check passes. Its synthesis with the
release's script is the reference netlist, compared below with release 1.0's.

======================  ===========  ==========
Synthesis               Release 1.0  ECO 1
======================  ===========  ==========
Cells, macros included  24,038       25,253
Flip-flops              5,018        5,066
Clock gates             109          110
Area, um2               1,724,029    1,739,851
======================  ===========  ==========

``signoff run signoff/grouse_mle_eco1.toml --only coverage,mutants`` on
the copy gives line coverage 99.50% and branch coverage 99.56%, and catches
29 of 30 mutants (96.7%, 3 others proved equivalent) and 18 of 20 control
mutants (90%), against the release's bars of 90%, 85% and 70%. The
survivors are 22 (``ids[slot] != id`` stuck at 0 in the learn unit's
write-slot check of an instance flush), 91 (``head_counted`` never reset)
and 105 (release 1.0's survivor, argued equivalent in the run 9 record).

The 48 new flip-flops are ``flush_kind``, ``flush_instance`` and
``flush_spare_none`` of the four slots in ``u_background.u_sweep`` and the
request-stage snapshot ``instance_snapshot`` and ``compare_snapshot`` in
``u_request``. The bench cases were written from the specification's ECO 1
section by another author than the RTL patch's. Each new case was seen to
fail once on a wrong expectation planted in a scratch copy.

Gate-level patch
================

``eco/eco1_patch.sv`` holds only the new registers and the new terms, and
Yosys maps it to 1,980 cells with the area script (the delay script gave
2,838). ``flow/eco1_patch.tcl`` adds the cells to the released database and
joins them at the taps listed in ``eco/eco1_taps.tcl``.

- Inputs read register outputs, named nets and the old D nets of the
  registers whose next state changes.
- Outputs replace the D inputs of those registers: the slot ids, way_hit of
  each way, the sweep's write-back enable, clear, decrement and event bits,
  the flush-done event fields, the learn unit's write-slot drop and the
  FLUSH_SLOT bits of the reply.
- The release's id compares must see only id flushes. The flush_active,
  flush_active_next and row_flush signals are replaced by their id-flush
  part only on the cells where they meet logic of the slot ids on the way
  to way_hit, the learn unit and the sweep's write-back (9, 2 and 8 cells
  per slot).
- The release's decode reads the opcode and length through the patch,
  which runs FLUSH_INSTANCE as a FLUSH in the configuration sequence.
- The new flip-flops are scan flops named as in the reference netlist,
  placed in chain 1 after ``flush_active[3]`` (649 to 697 flops; 5,066 of
  5,066 flip-flops in chains, by the stage's own trace), and clocked by five
  new leaf buffers beside the leaves of the slot ids and of
  ``lookup_stage[1]``. The slot ids of the released netlist are not behind a
  clock gate, so the new slot fields hold their value in logic.

On run 11's final database the stage adds 1,996 cells, removes 3 buffers
that were left without loads and changes 2,441 nets.

Equivalence trials
==================

The equivalence check compares every register's next state from matching
states, reachable or not, so each tap had to give the reference netlist's
function exactly. The trials, each checked with ``signoff run --only
equiv`` on a patched database, are listed below.

=====================================================  ============================
Patch                                                  Registers that differ
=====================================================  ============================
First version, on run 11's clock-tree database         106 of 5,066
Accept taken from the slot's own next state, the       10 (FLUSH_SLOT bits of the
configuration sequence patched at its state bits       reply)
Exact accept, opcode and length read through the       0, pass
patch, reply bits as the release's reply mux
Same on run 11's final database                        450 (learn queue)
Antenna diodes left out of the cones                   0, pass
=====================================================  ============================

The first version took a slot's accept from its next state, which equals
the reference's accept only in reachable states, and patched the one-hot
state bits of the configuration sequence, which an unreachable state with
two bits set tells apart. The synthesis log lists the one-hot codes most
significant bit first, so states 3, 4 and 5 are COUNT_WAIT, MAC_WAIT and
PORT_WAIT, which select the reply data before the register read. On the
final database the antenna diodes beside the learn unit's eligibility
compare were counted as registers of another unit, so that compare was left
ungated. The frozen check of the ECO level passes on the same database with
the 53 listed clock-tree changes and the figures cells_added 1,996,
cells_removed 3, cells_resized 0 and cells_moved 0.

Placement and routing trials
============================

Every trial below starts from run 11's final database with the same patch
and differs only in how the new cells are placed before legalisation. No
trial reached a final database.
Times are with 3 or 4 threads beside other runs.

=====  =================================================  ==============================================
Trial  Placement of the new cells                         Result
=====  =================================================  ==============================================
A      Mean place of the released cells on their nets     Incremental global route not ended after 25 min
B      Global placement, routability driven, density 0.6  Global route ended; detailed route 31,860
                                                          markers at iteration 0, 1,141 at iteration 13
                                                          after 70 min, stopped in iteration 14
C      As B, on the final patch                           ``GPL-0305`` (placement diverged)
D      Weighted mean places (1 / (pins - 1) a net)        Incremental global route not ended after 10 min
E      As B, inflation limited to 2                       ``GPL-0305``
F      Global placement, density 0.6                      Global route ended in about 3 min
G      Global placement, density 0.45                     Global route ended; detailed route 35,249
                                                          markers at iteration 0, 3,251 at iteration 4,
                                                          stopped
H      D, then F with two sites of padding a cell         Global route ended in about 8 min; detailed
                                                          route 43,263 markers at iteration 0, stopped
I      H, with the new cells fenced by the row of the     Incremental global route not ended after
       entry registers that they read, the others into    16 min
       the west strip
J      H, with every new cell fenced into the west strip  ``GPL-0304`` (placement diverged)
=====  =================================================  ==============================================

Most new cells sit in the lower channel, where the learn unit, the sweep
and ways 0 and 2 meet, at up to 445 cells in a 200 um square in trial G. Trial B's
router log reads 1,836 overflowed global-route edges for the changed nets,
most on Metal4 (1,088). The changed nets' global routes total 1.36 m, 0.55 mm
a net, because the compares of each way read entry registers in its channel
and slot registers in the west strip. Run 10's ECO stage routed 200 nets
again and reached 0 markers at iteration 8, and the router has to fit ten
times as many nets here between wires that it keeps.

H is the method of ``flow/eco1_patch.tcl`` as committed. ``make
eco1-layout`` ran it (8 threads) and was stopped in the detailed route's
first iteration after 43,263 markers at iteration 0, more than trial B's.
Trial I follows the release's own finding that no signal crosses a bank
north-south (run 6 record), but it made the global route slower, not
faster. The release places the sweep's capture registers and write-back
in the lower channel (``entry_id`` at x 858 to 1,019 um, y 321 to 480 um)
and the learn queue in the west strip, so that each way's compares, the
sweep rule and the learn checks pull the same new cells towards three
different places. The next attempt starts from a congestion map of the
changed nets' global routes, to find which mouths and layers overflow
before the placement is changed again.

Timing before repair
====================

No trial reached extracted parasitics. On the placement estimate (OpenSTA,
slow corner, the flow's wire models), trial H's patched database before any
repair reads as below, against release 1.0's final database read the same
way.

==============================================  ===========  ==============
Setup slack, placement estimate, slow corner    Release 1.0  Trial H, patch
==============================================  ===========  ==============
Worst, clk group, ns                            +0.49        -5.53
Worst from ``u_scheduler.init_busy``, ns        +0.69        -5.53
Worst recovery, ns                              +0.81        -1.96
==============================================  ===========  ==============

The worst path runs from ``init_busy`` through the release's logic to the
D net of ``flush_done_pending``, which the patch reads to find the slot
whose flush-done event loads, at 5.39 ns, and then through four new cells
into ``ev_sweep_data[64]``. Two of them, a ``nor3_1`` on 0.13 pF and an
``o21ai_1`` on 0.23 pF, take 2.18 and 3.08 ns, because no repair has
buffered the new nets yet. Reading an old D net puts the new logic behind
the release's worst path, as review finding E-2 warned, so the next attempt
takes that slot from registers where the reference netlist allows it. The
recovery misses are on the reset pins of the 40 new slot registers, which
the patch hangs on the reset net of ``flush_active[0]``, a leaf of the
reset tree. The next attempt gives them a reset leaf of their own, as it
does for their clock.

Still open
==========

- The detailed route of the changed nets, so the ECO's final database, its
  timing before and after on the init_busy paths, clock insertion, the scan
  flush, grid current, the views and the ECO level's sign-off run.
- Whether a slot can be freed and taken again between a request stage and
  its compares (E-1). The bench never reached that window from the ring,
  and retire, free and accept seem to take at least two edges.
- The bench saw a request whose destination compare was masked and whose
  source compare was not, when an id flush retired between the two
  compares. Release 1.0 does the same. The Interface Specification,
  section 4, says that the outcome of a free order is never a mixture, and
  does not say whether the two compares of one request count as one
  access.
- The sweep's row pointer moves by overlapping coverage and when a FLUSH is
  answered busy, which the documents do not describe.
