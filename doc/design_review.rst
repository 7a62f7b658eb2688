.. ============================================================================
.. design_review.rst  Review findings on the GROUSE-MLE design
.. ============================================================================

########################
GROUSE-MLE Design Review
########################

=============
1. Findings
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. A second review of the changed design found
the cases C1 to C5. The floorplan change of run 6, which widens the channels,
was reviewed in the same way from the requirements, the plan and the change,
and its findings are F1 to F4. P1 is a change from the plan that the ring
controller must allow for. Every finding and change is listed below. Section
numbers refer to the GROUSE-MLE Block Specification. The last column names
the testbench run that covers the finding, or for DR-10, DR-11 and F1 to F4
the implementation run whose record shows it.

+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| Case   | Severity | Failing case                                 | Fix, or reason for none                      | Status         | Covered by       |
+========+==========+==============================================+==============================================+================+==================+
| DR-1   | Serious  | After an odd number of commands both mailbox | Each mailbox is reset as a whole from both   | Fixed in the   | core_reset,      |
|        |          | toggles are 1. A core reset alone clears the | resets, each seen through a synchroniser,    | specification  | ring_reset       |
|        |          | acknowledge while the request stays 1, so    | and a sender starts only when the other side |                |                  |
|        |          | the held flush or raw write runs again. A    | is up (section 10.3).                        |                |                  |
|        |          | ring reset alone sends the last reply or     |                                              |                |                  |
|        |          | event twice.                                 |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-2   | Serious  | Passes started only at aging intervals, so a | A flush starts the sweep or joins the        | Fixed in the   | aging_flush      |
|        |          | flush accepted just after a pass held its    | running pass and retires after the 512 rows  | specification  |                  |
|        |          | slot and blocked its hosts for most of an    | read after its acceptance. Rows covered only |                |                  |
|        |          | interval, and a fifth flush was busy.        | for flushes are not aged (section 7.1).      |                |                  |
|        |          | Starting a pass for each flush would age     |                                              |                |                  |
|        |          | rows more than once per interval.            |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-3   | Serious  | A ring reset released in mid-packet made the | After a ring reset the node drives idle and  | Fixed in the   | ring_reset       |
|        |          | node take a payload byte as a header. It     | parses nothing until it has seen 13          | specification  |                  |
|        |          | could then run a command with arbitrary      | consecutive idle bytes (section 9.2).        |                |                  |
|        |          | operands or insert its own packet inside     |                                              |                |                  |
|        |          | another.                                     |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-4   | Serious  | Every removal is a read and a write of the   | Removals go before increments during a pass, | Fixed in the   | workload         |
|        |          | single-port instance table. A pass that      | and the removals of one row are merged by    | specification  |                  |
|        |          | removed the whole table took 71 us without   | instance, which bounds a pass within the     |                |                  |
|        |          | learns and 107 to 142 us while hosts         | limit (section 14.2).                        |                |                  |
|        |          | relearned at full load, above the 100 us     |                                              |                |                  |
|        |          | limit.                                       |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-5   | Serious  | A flipped tag bit in the instance field sent | Counts saturate, parity removals are not     | Fixed in the   | counts_parity    |
|        |          | the decrement of a parity removal to another | decremented, a bad count word refuses the    | specification  |                  |
|        |          | instance, which wrapped to 8,191 and refused | learn and is not written back, limit writes  |                |                  |
|        |          | learns for good. Raw writes of dynamic       | are masked and raw writes pass through the   |                |                  |
|        |          | entries, or of limit and count together,     | count unit (section 6).                      |                |                  |
|        |          | moved counts away from the table.            |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-6   | Minor    | A learn decided before a flush was accepted  | A learn is dropped at its write slot when    | Fixed in the   | hazards          |
|        |          | was written after the sweep had passed its   | its id is the id of an active flush (section | specification  |                  |
|        |          | row, so the entry outlived the flush.        | 5.3).                                        |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-7   | Minor    | The flush-done event is lost when the event  | The flush slots can be read over the ring,   | Fixed in the   | aging_flush      |
|        |          | FIFO is full, which is usual while hosts     | so completion does not rest on the event     | specification  |                  |
|        |          | relearn.                                     | (section 7.3).                               |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-8   | Minor    | The learn of frame A was written to way 1    | A learn is dropped when its key matches a    | Fixed in the   | hazards          |
|        |          | just after the source read of frame B, and B | learn in flight or one written just before   | specification  |                  |
|        |          | then inserted the same key into way 0. The   | it entered, or when a position of its key is |                |                  |
|        |          | table held two copies and a count of 2.      | written after its source read (section 5.3). |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-9   | Minor    | A learn counted from 99 to 100 and then      | A dropped learn that was already counted     | Fixed in the   | hazards          |
|        |          | dropped by a row conflict left the instance  | returns a decrement (section 5.3).           | specification  |                  |
|        |          | one below its limit for good.                |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-10  | Minor    | Setting EVENT_DEPTH to come nearest the      | No change. The requirements accept 8 to 24   | No change      | Trial synthesis  |
|        |          | planned size looked like logic added to      | entries after trial synthesis, and a deeper  |                | and placement    |
|        |          | reach a size, since the design is expected   | FIFO loses fewer events in a learn burst.    |                | record           |
|        |          | near 18,000 cells and would always take 24   | The planned size is corrected once the trial |                |                  |
|        |          | entries.                                     | count is known (section 15).                 |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| DR-11  | Minor    | The setup of a scan flop is about 0.31 ns,   | The budgets are corrected (section 14.3).    | Fixed in the   | Trial synthesis  |
|        |          | not 0.10 ns, so the macro read keeps about   |                                              | specification  | and placement    |
|        |          | 1.1 ns. The ring keeps 21 ns inside after    |                                              |                | record           |
|        |          | its uncertainty.                             |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| C1     | Serious  | A frame answered error, or one from a port   | Learning is eligible only for frames that    | Fixed in the   | learn            |
|        |          | with learning off, could move or insert a    | meet the eligibility rule (section 5.1).     | specification  |                  |
|        |          | MAC.                                         |                                              | and design     |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| C2     | Serious  | Repeated moves within one row made the sweep | A row is locked from the sweep read to its   | Fixed in the   | hazards,         |
|        |          | read the row again without end, so a pass    | write-back, so no reread is needed (section  | specification  | row_lock         |
|        |          | and its flushes need not finish.             | 5.3).                                        | and design     |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| C3     | Serious  | A sweep write-back could erase an entry just | A raw write is an atomic read-modify-write   | Fixed in the   | hazards,         |
|        |          | written over the ring and decrement its      | under the row lock and never overlaps a      | specification  | counts_parity,   |
|        |          | count twice.                                 | sweep read-modify-write (section 5.3).       | and design     | row_lock         |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| C4     | Serious  | A ring reset cleared mailbox registers that  | The running side clears its mailbox state    | Fixed in the   | ring_reset,      |
|        |          | fed the running core asynchronously.         | synchronously from a synchronised reset      | specification  | core_reset       |
|        |          |                                              | level, which is held for a minimum time      | and design     |                  |
|        |          |                                              | after release. The toggle synchroniser is    |                |                  |
|        |          |                                              | one stage longer, and held data has no reset |                |                  |
|        |          |                                              | (section 10.3).                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| C5     | Serious  | An instance with a bad count word could      | The limit and the count have separate parity | Fixed in the   | counts_parity    |
|        |          | never learn again, and a change of the limit | bits, and COUNT_WRITE rewrites the count     | specification  | (parity          |
|        |          | broke the parity shared with the count.      | alone. LIMIT_WRITE and COUNT_WRITE can write | and design     | injection,       |
|        |          |                                              | a field with inverted parity for test        |                | COUNT_WRITE      |
|        |          |                                              | (sections 2.5 and 6).                        |                | repair)          |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| F1     | Serious  | With channels of 60 um, 882 nets cross the   | The outer banks stand on the core's edges    | Fixed in the   | Run 6 global     |
|        |          | lower mouth and 901 the upper one, against   | and the inner banks back to back, so each    | specification  | route            |
|        |          | about 286 horizontal tracks. Global routing  | channel is about 372 um high and its mouth   | and floorplan  |                  |
|        |          | overflowed by 16,000 to 38,000 in runs 2 to  | has about 1,770 tracks on Metal3 and Metal5  |                |                  |
|        |          | 5, whatever was done at the mouths.          | (section 11.2).                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| F2     | Serious  | Exclusive fences on the channels keep every  | No lasting fences. The second global         | Fixed in the   | Runs 6 and 9     |
|        |          | cell that the tools add (tree, tie and hold  | placement pass fences each channel for the   | specification  | placement,       |
|        |          | buffers) out of the channels, and the west   | cells that the first pass put there and      | and flow       | floorplan check  |
|        |          | strip overfills. A fenced trial placement    | drops the fences after it, so that cells     |                |                  |
|        |          | missed setup by 12.2 ns on smeared logic.    | added later are legalised in the channels.   |                |                  |
|        |          |                                              | Cells never lie on a bank, which the         |                |                  |
|        |          |                                              | floorplan check holds (section 11.3).        |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| F3     | Minor    | A bank flush with the core edge leaves less  | Every bank keeps a 5 um keep-out in which no | Fixed in the   | Run 6 detailed   |
|        |          | than a row at its pin edge. A strap's via    | row lies, so no rail or via stack comes      | floorplan      | route            |
|        |          | stack landing on the nearest rail could      | nearer its pins than that.                   |                |                  |
|        |          | block the escape of the five control pins    |                                              |                |                  |
|        |          | that lie within 3.6 um.                      |                                              |                |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| F4     | Minor    | The far way's result travels about 2.2 mm to | The figure is corrected (section 14.3).      | Fixed in the   | Run 6 timing     |
|        |          | the hit select, not 1.6 mm.                  |                                              | specification  |                  |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+
| P1     | Serious  | The node forwards a command addressed to it  | The node replaces every byte after the       | Fixed in the   | Every testbench  |
|        |          | with one cycle of delay, like any packet, so | header with idle, which leaves a void packet | specification  | run checks the   |
|        |          | the header has gone on before the            | addressed to 0x00 (section 9.2). The         | and            | void packet of   |
|        |          | destination byte arrives. The node cannot    | controller never sends opcode 11 or 12 to a  | integration    | each command. No |
|        |          | send idle bytes in place of the whole        | node and discards a packet addressed to 0x00 | notes          | test covers the  |
|        |          | command as planned, and a controller built   | whose opcode is not REPLY or EVENT (sections |                | controller's     |
|        |          | to the plan would meet a packet of its own   | 9.1 and 9.2, and the GROUSE-MLE Integration  |                | rules, which are |
|        |          | command coming back.                         | Notes, section 11).                          |                | taken from       |
|        |          |                                              |                                              |                | sections 9.1 and |
|        |          |                                              |                                              |                | 9.2.             |
+--------+----------+----------------------------------------------+----------------------------------------------+----------------+------------------+

The second review's cases change the learn, sweep, count and mailbox rules.
Their outcomes for requests that meet on one address or resource are given
in the GROUSE-MLE Interface Specification, section 4.


====================
2. ECO 1 Findings
====================

The change of ECO 1, the instance flush of the GROUSE-MLE Block
Specification, section 17, was reviewed as a change on top of release 1.0.
Its findings are E-1 to E-5, listed below with the same columns as above.
Section numbers refer to the Block Specification. For E-2 to E-4 the last
column names the check of the ECO runs, whose records are runs 12 and 13.

+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| Case   | Severity | Failing case                                 | Fix, or reason for none                    | Status           | Covered by             |
+========+==========+==============================================+============================================+==================+========================+
| E-1    | Serious  | After a core reset a free slot's instance    | The request stage takes a snapshot of the  | Fixed in the RTL | eco_request_stage      |
|        |          | field is 0. A request for a host of instance | slots that hold an active instance flush   | patch. The reuse | (passes on the patched |
|        |          | 0 on id 5 took its request-stage instance    | of the request's instance and carries it   | window was not   | RTL)                   |
|        |          | match from that free slot, and a             | to both compares. A slot accepted or freed | reached from the |                        |
|        |          | FLUSH_INSTANCE of instance 7 sparing id 3    | since the snapshot masks nothing for that  | ring (run 12     |                        |
|        |          | was accepted into the slot one cycle later.  | lookup (section 17.5).                     | record).         |                        |
|        |          | The host's entry was masked while the learn  |                                            |                  |                        |
|        |          | unit saw no flush of instance 0, so the host |                                            |                  |                        |
|        |          | was inserted again, giving two copies and a  |                                            |                  |                        |
|        |          | count of 2. A retired slot reused between    |                                            |                  |                        |
|        |          | the request stage and the compare did the    |                                            |                  |                        |
|        |          | same.                                        |                                            |                  |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| E-2    | Serious  | Copying fan-in cones from the reference      | A hand-written gate-level patch of the new | Patch v3: 2,514  | Run 12 to 14 records:  |
|        |          | netlist into the released database replaces  | registers and their terms only, proved by  | cells before the | equivalence passes on  |
|        |          | repaired gates up to the release's worst     | equivalence with the reference netlist.    | route. Not met:  | the patched database;  |
|        |          | path from u_scheduler.init_busy, and the     |                                            | ECO 1 missed     | goals on cells and     |
|        |          | patch grows to a few thousand cells.         |                                            | after three      | nets; setup of the     |
|        |          |                                              |                                            | attempts; setup  | init_busy paths before |
|        |          |                                              |                                            | from init_busy   | and after              |
|        |          |                                              |                                            | -2.71 ns routed  |                        |
|        |          |                                              |                                            | (run 14).        |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| E-3    | Serious  | The new flip-flops fall out of scan.         | The new registers are scan flip-flops      | Fixed in the     | Chain report of the    |
|        |          |                                              | stitched into the chain that holds the     | patch stage.     | patch stage (run 14:   |
|        |          |                                              | flush slots.                               | Scan flush not   | 5,067 of 5,067 flops   |
|        |          |                                              |                                            | run: no final    | in chains, chain 1     |
|        |          |                                              |                                            | database (run    | from 649 to 698) and   |
|        |          |                                              |                                            | 14).             | the scan flush of      |
|        |          |                                              |                                            |                  | every chain            |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| E-4    | Serious  | The clock tree cannot stay unchanged. Each   | The clock tree stays frozen in the sign-   | Frozen check     | Frozen check of the    |
|        |          | slot's gate grows from 9 to 19 flops against | off configuration of the ECO level, with   | passes on the    | ECO level, and clock   |
|        |          | the leaf fanout limit of 8, so new leaf      | the new flops and leaf buffers listed as   | patched database | insertion on the ECO   |
|        |          | buffers are needed, and the gate names are   | exceptions with their reason. In the       | with 53 listed   | database (every flop,  |
|        |          | enumerated at synthesis.                     | released netlist the slot ids are not      | changes (run     | gate and macro at most |
|        |          |                                              | gated, so the new flops take new leaf      | 12). Clock       | 3.0 ns)                |
|        |          |                                              | buffers beside the leaves of the slot ids  | insertion not    |                        |
|        |          |                                              | and hold their value in logic.             | run: no final    |                        |
|        |          |                                              |                                            | database (run    |                        |
|        |          |                                              |                                            | 14).             |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| E-5    | Minor    | The flush-done event lost spare_none.        | The event carries spare_none in MAC bit 1  | Fixed in the RTL | eco_events (passes on  |
|        |          |                                              | (section 17.8).                            | patch.           | the patched RTL)       |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+

The review also checked the points below and found them sound.

+----------------------------------------------+----------------------------------------------------------------+
| Point                                        | Result                                                         |
+==============================================+================================================================+
| Merged decrements of an instance flush       | A row still removes at most 8 entries, merged by instance, so  |
|                                              | a pass stays within the bounds of section 14.2.                |
+----------------------------------------------+----------------------------------------------------------------+
| Masking by req_instance                      | Right for hits, because the tag holds the instance. Masked     |
|                                              | entries are valid, so they are never free.                     |
+----------------------------------------------+----------------------------------------------------------------+
| Instance flush and flush by id on one entry  | One removal and one decrement.                                 |
+----------------------------------------------+----------------------------------------------------------------+
| Spared id under a flush by id                | Stays ineligible until the flush by id retires.                |
+----------------------------------------------+----------------------------------------------------------------+
| Two instance flushes of one instance         | They act as their union.                                       |
+----------------------------------------------+----------------------------------------------------------------+
| Learn in its write stage                     | Caught by the write-slot check on the slots of the next cycle  |
|                                              | (section 17.6).                                                |
+----------------------------------------------+----------------------------------------------------------------+
| Raw writes during an instance flush          | They behave as during a FLUSH.                                 |
+----------------------------------------------+----------------------------------------------------------------+
| Resets                                       | A core reset clears the slots, and a ring reset leaves them.   |
+----------------------------------------------+----------------------------------------------------------------+
| Opcode 13 with length 5                      | Fits the ring's framing (section 9.1).                         |
+----------------------------------------------+----------------------------------------------------------------+
| New FLUSH_SLOT fields                        | Fit bits that read 0 in release 1.0 (section 17.3).            |
+----------------------------------------------+----------------------------------------------------------------+

=========================
3. Event Buffer Findings
=========================

The event buffers of the sweep and the count unit (Block Specification,
sections 8 and 14.2) were made after the RTL freeze, because S1 below was
found at full lookup load. The change was reviewed in the same way from the
requirements, the plan and the change, and its findings are S2 and S3. The
review worked its cases in a simulation of the RTL with behavioural macro
models, outside the testbench. S4 was found later, and its pass was worked
in a simulation of the same kind.

+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| Case   | Severity | Failing case                                 | Fix, or reason for none                    | Status           | Covered by             |
+========+==========+==============================================+============================================+==================+========================+
| S1     | Serious  | Every row holds 8 dynamic entries of 8       | The sweep offers a row's events from a     | Fixed in the RTL | sweep_pass             |
|        |          | instances, and the 8 count words have bad    | second buffer while it reads the next row, | (run 16).        |                        |
|        |          | parity. At full lookup load an aging pass    | and the count unit holds the count parity  |                  |                        |
|        |          | took 125 to 129 us and a flush pass 105 to   | events of a whole row (section 8).         |                  |                        |
|        |          | 108 us. The next row was read only after the |                                            |                  |                        |
|        |          | last event of a row was selected, and the    |                                            |                  |                        |
|        |          | count unit started nothing while a count     |                                            |                  |                        |
|        |          | parity event waited behind the sweep's       |                                            |                  |                        |
|        |          | events at the arbiter.                       |                                            |                  |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| S2     | Serious  | With 8 places in the count unit's buffer the | 16 places, of which at most 9 were seen in | Fixed in the RTL | sweep_pass measures    |
|        |          | aging pass of S1 took 8,518 cycles (74.1 us) | use. The same pass then takes 8,178 cycles | (run 16).        | the pass to about      |
|        |          | against the bound of 8,192 cycles, because   | (71.1 us). A learn's MAC and id wait in a  |                  | 1.5 us. No test holds  |
|        |          | the age events of two rows held the arbiter  | store of 2 places beside them.             |                  | the pass to 8,192      |
|        |          | while decrements filled the buffer, and      |                                            |                  | cycles.                |
|        |          | decrements then waited.                      |                                            |                  |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| S3     | Minor    | Section 14.2 gave about 59 us for any pass   | The figure is limited to passes whose rows | Fixed in the     | None, a statement of   |
|        |          | at full lookup load beside its bound of      | remove nothing and post no events.         | specification    | the specification      |
|        |          | 71.2 us.                                     |                                            |                  |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+
| S4     | Minor    | Section 14.2 bounded a pass at 72 us and     | Section 14.2 limits the 72 us to the other | Fixed in the     | None. No bench run     |
|        |          | then said that a pass with bad count parity  | passes and bounds this one at 10,240       | specification    | makes moves during a   |
|        |          | can take longer while learns post events,    | cycles (89.0 us) from the learn writes     |                  | pass with bad count    |
|        |          | with no figure. The aging pass of S1 with    | that the background slots allow in a row.  |                  | parity.                |
|        |          | every lookup a move of one of 64 keys in its |                                            |                  |                        |
|        |          | last rows took 8,879 cycles (77.2 us).       |                                            |                  |                        |
+--------+----------+----------------------------------------------+--------------------------------------------+------------------+------------------------+

The review also checked the points below and found them sound.

+----------------------------------------------+----------------------------------------------------------------+
| Point                                        | Result                                                         |
+==============================================+================================================================+
| Reservation in the count unit                | Operations start on alternate cycles, so at a start only the   |
|                                              | operation in the access stage is not yet counted.              |
+----------------------------------------------+----------------------------------------------------------------+
| Events lost or repeated                      | None. The aging pass of S1 offered exactly 4,096 age and 4,096 |
|                                              | count parity events, and PARITY_ERRORS rose by 4,096.          |
+----------------------------------------------+----------------------------------------------------------------+
| Order of count parity events                 | Kept in the order of their operations, learns and decrements   |
|                                              | alike.                                                         |
+----------------------------------------------+----------------------------------------------------------------+
| Flush-done event                             | Offered after the events of its flush's last row and before    |
|                                              | those of the next, and its slot always frees.                  |
+----------------------------------------------+----------------------------------------------------------------+
| Core reset                                   | Clears the flags, pointers and counts of both buffers.         |
+----------------------------------------------+----------------------------------------------------------------+
