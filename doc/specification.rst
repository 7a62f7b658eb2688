.. ============================================================================
.. specification.rst  GROUSE-MLE block specification
.. ============================================================================

##############################
GROUSE-MLE Block Specification
##############################

===========
1. Function
===========

GROUSE-MLE is the VPLS MAC learning and lookup engine of the carrier access
chip, which has one such engine. For every frame it accepts one request that
carries the service instance, the source and destination MAC addresses, the
ingress port or pseudowire id and an 8-bit tag. It looks up both addresses in
a four-way hashed table of 4,096 entries and returns one 24-bit forwarding
result at a fixed latency, whatever the load. The source lookup then
learns, moves or refreshes the source. A sweep ages entries and flushes
pseudowires in the table slots that lookups leave free. A ring node on its
own 25 MHz clock carries configuration, flush commands and a stream of learn
and age events.

The block is one flat level, ``grouse_mle``, built in IHP SG13G2 from the
kit's standard cells and ten single-port SRAM macros. The core clock runs at
115 MHz (8.70 ns). The chip serves two 10G uplinks and four 1G ports, which at
minimum frame size is 35.7 Mpps, or 71.4 M lookups/s. The table performs one
access per cycle, so 115 M accesses/s are available. Ports, registers, ring
packets, events and the ordering of concurrent requests are defined in the
GROUSE-MLE Interface Specification.

The block contains the units below. The top level instantiates the table
core modules directly, the learn, count and sweep units inside
``mle_background`` (``u_background``), and the configuration, event and ring
units inside ``mle_control`` (``u_control``).

==================  ==========================================  ==============================================
Unit                Modules                                     Function
==================  ==========================================  ==============================================
Request and hash    ``mle_request``, ``mle_hash``               Request register, hash of both keys per way
Scheduler           ``mle_scheduler``                           Slot wheel, table access, initialisation, write broadcast, row lock
Way slices          ``mle_way_slice`` (4)                       Two bank macros per way, capture registers, tag compare, masks
Hit select          ``mle_hit_select``                          Way selection for both lookups
Forwarding          ``mle_forward``                             Port table, split-horizon check, result register
Learning            ``mle_learn``                               Learn decision, learn queue, hazard checks
Count               ``mle_count``                               Instance table, MAC limits and counts
Sweep               ``mle_sweep``                               Aging, flush, inverse hash
Events              ``mle_event_fifo``                          Event arbiter and FIFO
Configuration       ``mle_config``                              Registers, execution of ring commands
Mailboxes           ``mle_mailbox_tx``, ``mle_mailbox_rx``      Clock domain crossing of commands, replies and events
Ring node           ``mle_ring_node``                           Ring framing, forwarding and insertion
Synchronisers       ``mle_sync``, ``mle_reset_sync``            Two-flop data and reset synchronisers
SRAM wrappers       ``mle_sram_512x64``, ``mle_sram_512x16``,   Macro pin handling
                    ``mle_sram_256x32``
==================  ==========================================  ==============================================

===================
2. Table and Memory
===================

2.1 Key and Hash
----------------

The key is the 56-bit value {instance[7:0], mac[47:0]}. Its upper 46 bits
form the tag (tag = key[55:10]), so tag[45:38] is the instance. Each way w
has its own reversible hash, and the index of a key in way w is

    index_w[9:0] = key[9:0] XOR H_w(tag)

where bit r of H_w(tag) is the parity of (G_w[r] AND tag). The hash only adds
a function of the tag to the low key bits, so a stored tag and its position
give back the key as {tag, index_w XOR H_w(tag)}. Index bit 9 selects the
bank macro and bits 8:0 select the row. An entry stores the tag and never the
low 10 key bits.

The matrices G_w are given below as 46-bit hexadecimal constants, one per
index bit r. Bit 0 of each constant multiplies tag[0].

===  ============  ============  ============  ============  ============  ============  ============  ============  ============  ============
w    r = 0         r = 1         r = 2         r = 3         r = 4         r = 5         r = 6         r = 7         r = 8         r = 9
===  ============  ============  ============  ============  ============  ============  ============  ============  ============  ============
0    303b83d097b2  0ed096722966  1c8a76952526  04fb38a585b0  3d3f396428ca  1b6826c8186f  1a424e1b06fd  213a69e2ebe8  2f08ad7b8b06  07957c9a9818
1    05af67289aa4  1cd9aa190a1b  0606925daadb  2ce0a6394c23  1c624db4d318  2e23c9a3213c  11205fa693c5  1df48ac128c1  230f83caeac2  30d993e65754
2    2cc48b6da0f1  28c0bdcd1797  2c46b11fc4a6  332cabb8209e  33e5850f5a4e  3f5f861a2a59  1ce82117cfac  3a59fd0588fb  2d699eea8b5c  34d496ed7204
3    159b307f7448  31523ca3e35e  3596f700cc4c  1553d72e4408  197fd91e1b62  2c3c540f17af  2fa26229ad3a  0efe970669d4  1ca17ab654d8  313948477e12
===  ============  ============  ============  ============  ============  ============  ============  ============  ============  ============

The keys below, with their tags and indices in hexadecimal, can be used to
check a hash implementation.

========  ============  ============  =======  =======  =======  =======
Instance  MAC           Tag           Way 0    Way 1    Way 2    Way 3
========  ============  ============  =======  =======  =======  =======
01        001122334455  004004488cd1  3fe      236      029      033
2a        02000000abcd  0a808000002a  1fc      267      2dd      0c9
ff        ffffffffffff  3fffffffffff  0d1      38d      39f      03e
========  ============  ============  =======  =======  =======  =======

2.2 Memories
------------

The ten macros are listed below. Access times are the largest clock-to-output
delays of the kit's slow-corner Liberty (1.08 V, 125 C). The withdrawn
RM_IHPSG13_1P_1024x64_c2_bm_bist is never instantiated, and the flow builds
its macro list from the installed kit without that shape.

==================================  ================================  ======  ==============  ===========
Instance                            Macro                             Number  Content         Access, ns
==================================  ================================  ======  ==============  ===========
``u_way[w].u_bank0``, ``u_bank1``   RM_IHPSG13_1P_512x64_c2_bm_bist   8       MAC table       6.73
``u_forward.u_port_table``          RM_IHPSG13_1P_512x16_c2_bm_bist   1       Port table      6.56
``u_count.u_instance_table``        RM_IHPSG13_1P_256x32_c2_bm_bist   1       Instance table  5.44
==================================  ================================  ======  ==============  ===========

Every macro sits behind a wrapper (``mle_sram_512x64``, ``mle_sram_512x16``,
``mle_sram_256x32``) with the ports ``clk``, ``test_mode``, ``enable``,
``write``, ``address``, ``write_data``, ``write_mask`` and ``read_data``. A set
bit of ``write_mask`` writes that bit. The wrapper drives A_MEN with
``enable`` and not ``test_mode``, A_WEN with ``write``, A_REN with its
inverse, A_BM with ``write_mask`` and A_DLY with 1, and it ties every A_BIST
input to 0. Read data appears after the edge at which ``enable`` was sampled
with ``write`` low and holds until the next read. No logic sits between a
macro output and its capture register, and both banks of a way are captured
in the cycle their data appears.

2.3 MAC-Table Entry
-------------------

A MAC-table entry is 64 bits wide, with the fields below.

=======  ==============================================================================
Bits     Field
=======  ==============================================================================
45:0     Tag
54:46    Id of the port or pseudowire behind which the MAC was seen
55       Valid
56       Static
58:57    Age
62:59    Spare, written 0 by every learn write and left unchanged by a sweep age change
63       Parity, even over all 64 bits (the XOR of bits 63:0 is 0)
=======  ==============================================================================

For example, tag 004004488cd1 learned on id 5 is stored as
0x0681_4040_0448_8CD1 (valid, dynamic, age 3, parity bit 0).

The following terms are used throughout. An entry is parity-bad when the XOR
of its 64 bits is 1. A parity-bad entry reads as a miss and is not free. An
entry is free when its valid bit is 0 and its parity is good. A dynamic entry
is valid with static 0. An entry is flush-masked when it is valid, dynamic
and parity-good and its id equals the id of an active flush slot. A
flush-masked entry reads as a miss and is not free. A lookup hits in way w
when the entry at index_w is valid, parity-good and not flush-masked, and its
tag equals the tag of the key. If several ways hit, the lowest way wins,
which cannot happen in normal use.

2.4 Port-Table Word
-------------------

The port table holds one 16-bit word per port or pseudowire, addressed by the
9-bit id, with the fields below.

=======  ====================================
Bits     Field
=======  ====================================
3:0      Mesh group, 0 for none
11:4     Instance
12       Learn enable
13       Enabled
14       Spare, 0
15       Parity, even over all 16 bits
=======  ====================================

2.5 Instance-Table Word
-----------------------

The instance table holds one 32-bit word per instance, addressed by the
8-bit instance. The limit and the count carry separate parity bits, so that
either can be rewritten alone.

=======  ====================================================
Bits     Field
=======  ====================================================
12:0     MAC limit
25:13    MAC count
26       Limit parity, even over bits 12:0 and 26
27       Count parity, even over bits 25:13 and 27
31:28    Spare, 0
=======  ====================================================

For test, LIMIT_WRITE and COUNT_WRITE can write their field with the parity
bit inverted. The inject bit that selects this is defined with the commands
in the GROUSE-MLE Interface Specification, section 3.1. It lets the
bad-parity handling of the count unit (section 6) be exercised from the
ring.

2.6 Initialisation
------------------

After a core reset the scheduler writes 0 to every row of all ten macros,
which takes 512 cycles. The instance table is cleared in the first 256 of
them. An all-zero word has good parity in every format. A cleared port is
therefore disabled and a cleared instance has limit 0, so nothing is learned
until the ports and limits have been written over the ring.

======================
3. Pipeline and Slots
======================

3.1 Slot Wheel
--------------

The MAC table performs one operation per cycle across all eight macros. The
operation can be a lookup read, a sweep row read, a sweep write-back, a learn
write or a configuration access. After initialisation a free-running phase
bit divides time into cycle pairs. A pair starts at an even edge P0 and owns
the two table slots at edges P1 and P2, where P2 is also the P0 of the next
pair. ``req_ready`` can be high only in a cycle that ends at an even edge, and
a request accepted at edge E0 uses slot E1 for its destination read and E2
for its source read.

A wheel of 10 pairs gives pairs 2, 5 and 8 to background work and the other
7 to requests. In a request pair ``req_ready`` is high, and if no request is
accepted the two slots become background slots. In a background pair
``req_ready`` is high exactly when no background work is pending, a decision
that is registered. When the sweep and other background work (learn writes and
configuration access) are both pending, background slots alternate between
them, sweep first. Learn writes and configuration access alternate between
themselves, configuration first. A slot that its owner does not use goes to
whoever is waiting.

3.2 Lookup Pipeline
-------------------

The stages of one request are given below. En is the clock edge n cycles
after the acceptance edge E0.

====  ==============================================================  ===========================================
Edge  Destination                                                     Source
====  ==============================================================  ===========================================
E0    Request registered at the west edge
E1    Hash computed from the request register, address latched by
      the four way macros (only the addressed bank enabled), port
      table latches the ingress id
E2    Entries captured at the macro pins (both banks), ingress        Hash, address latched
      port word captured
E3    Tag compare, valid, parity, flush mask and free per way,        Entries captured
      registered in the channel
E4    Hit select drives the port-table address, latched at E4 for     Per-way compare registered
      the egress read, destination hit and id registered
E5    Egress port word captured                                       Hit select registered
E6    Split-horizon check, result registered                          Learn decision registered into the learn unit
====  ==============================================================  ===========================================

``res_valid`` rises in the cycle after E6, 7 cycles after the acceptance
cycle, at any load. The port table serves ingress reads on odd edges (E1)
and egress reads on even edges (E4), so the two never collide. Configuration
access to the port table uses an odd edge P1 that has no ingress read,
because no request was accepted at the P0 before it.

==============
4. Forwarding
==============

The result is decided from the lookup's own reads of the MAC table and the
port table. The checks are applied in the order of the table below, and the
first that matches gives the result.

===  ===========================================================  ========  =============  ================
No.  Condition                                                    Action    res_id         res_group
===  ===========================================================  ========  =============  ================
1    Ingress port word parity-bad, or not enabled, or its         Error     Ingress id     0
     instance differs from ``req_instance``
2    Destination hits and the egress port word is parity-bad      Error     Ingress id     0
3    Destination hits on egress id e, and e equals the ingress    Drop      Ingress id     0
     id, or the ingress group is not 0 and equals the egress
     group
4    Destination hits on egress id e otherwise                    Forward   e              0
5    Destination misses                                           Flood     Ingress id     Ingress group
===  ===========================================================  ========  =============  ================

``res_src_known`` is 1 when the source hits, with the definition of a hit in
section 2.3, and it is given for every action including error. A flush-masked
destination reads as a miss and is therefore flooded.

============
5. Learning
============

5.1 Eligibility
---------------

Learning is eligible only when all of the following hold:

* the result of the frame is not error, which also excludes a frame whose
  destination hits an egress port word with bad parity,
* the ingress port is enabled, its instance equals ``req_instance`` and its
  learn enable is 1,
* the ingress id is not the id of an active flush.

The table core evaluates the first two conditions, and the learn unit checks
the flush condition when the learn enters it. A frame that is not eligible
changes nothing in the table, so it neither refreshes, moves nor inserts its
source.

5.2 Outcomes
------------

An eligible frame has one of the outcomes below, decided from its source
read.

=======================================  =====================================================================
Source lookup                            Outcome
=======================================  =====================================================================
Hit, same id                             Refresh. Age is written to 3 only if it is below 3. Static entries are never written.
Hit, other id, dynamic                   Move. The entry is rewritten in place with the new id and age 3, and a move event is posted.
Hit, other id, static                    Nothing.
Miss, a way free                         Insert into the lowest free way as {tag, id, valid 1, static 0, age 3}, once the count unit grants an increment. A learn event is posted after the write.
Miss, no way free                        Refused.
=======================================  =====================================================================

Free ways are judged at the source read. Only a refresh of an age below 3,
a move and an insert write the table, and only these pass through the learn
queue. The queue holds 4 learns, and one more can be in the write stage that
follows it. An insert asks the count unit for its increment when it reaches
the head of the queue and keeps its place until the answer. It is refused
when the count unit refuses the increment (section 6). The time from E6 to
the write of a learn is not bounded.

A learn entering the learn unit is checked in the order below, and the first
check that applies gives the result.

===  =================================================  ==========================
No.  Condition                                          Result
===  =================================================  ==========================
1    Not eligible                                       Nothing done, not counted
2    Miss with no way free                              Refused
3    Needs a write and meets a hazard (section 5.3)     Dropped
4    Needs a write and finds 4 learns in the queue      Refused
===  =================================================  ==========================

A learn that needs no write (a refresh at age 3, or a hit on a static entry)
is neither dropped nor refused. Refused learns increment LEARN_REFUSED, and
dropped learns increment LEARN_DROPPED.

5.3 Hazards
-----------

Every table write is broadcast by the scheduler in the cycle after its edge,
as a row number and an 8-bit mask with bit (2 x way + bank) set for each
position whose content changed meaningfully. Learn writes and raw ring writes
mark their position. Sweep write-backs mark only the entries that they
clear, and age-only write-backs mark nothing. A learn is dropped in the
following cases:

* on entry, when its key equals the key of a learn in the queue or in the
  write stage, or of a learn written at one of the 6 edges before its entry,
* when any of the four positions of its key (way w, index_w) is marked by a
  write at or after its source read edge (E2 of its request) and before its
  own write,
* at its write slot, when its id is the id of an active flush.

A learn written at the entry edge itself is still in the write stage when
the keys are compared, so the key check covers 7 edges in all. The flush
check is made once on entry, as part of eligibility, and again at the write
slot.

A dropped insert that has already been counted returns a decrement of 1 to
the count unit. Two frames from one new source therefore learn it once, and
the next frame from a dropped source learns it.

From a sweep row read until that row's write-back, and from the read of the
old entry of a raw ring write until that write, no other write to the row is
granted and learn writes wait. A sweep read-modify-write and a raw
read-modify-write are never open at the same time. Because nothing can write
a row between its read and its write-back, the sweep never needs to read a
row again.

=========
6. Counts
=========

One count unit owns the instance table. An operation can start every second
cycle as a read followed by a write, and a word that is still in flight is
forwarded to a following operation on the same instance. Requests are served
in fixed priority, sweep first, then configuration, then learn. Its
operations are listed below.

=====================  =============================  ===================================================================
Operation              Source                         Effect
=====================  =============================  ===================================================================
INC_LIMITED(inst)      Learn insert                   Refused if count >= limit, or if the limit or count parity is bad. Otherwise count + 1.
INC(inst)              Raw write adding an entry      Count + 1, saturating at 8,191.
DEC(inst, n)           Sweep, dropped learn, raw      Count - n (n = 1 to 8), saturating at 0.
                       write removing an entry
WRITE_LIMIT(inst, v)   LIMIT_WRITE command            Masked write of bits 12:0 and 26.
WRITE_COUNT(inst, v)   COUNT_WRITE command            Masked write of bits 25:13 and 27.
READ(inst)             INST_READ command              Returns the 32-bit word.
=====================  =============================  ===================================================================

A word with bad limit or count parity refuses an INC_LIMITED, and a word with
bad count parity is not written back by an INC or a DEC from any source. In
every such case the word stays as it is and a count parity event is posted,
with the fields given in the GROUSE-MLE Interface Specification, section
3.3. A sweep merges the removals of one row by instance, so n is the
number of that instance's entries removed from the row. A dropped counted
learn returns n = 1. A raw write that adds a valid, parity-good dynamic entry
increments the instance of the new entry, and one that removes or overwrites
a valid, parity-good dynamic entry decrements the instance of the old one
(tag[45:38]) by 1.

The count of every instance equals the number of its valid, parity-good,
dynamic entries, flush-masked entries included until the sweep removes them.
A parity-bad entry that the sweep removes is never decremented, because its
instance field cannot be trusted. LIMIT_WRITE and COUNT_WRITE each rewrite one
field with its own parity bit, so a count word with bad parity is repaired by
COUNT_WRITE without touching the limit.

=========================
7. Sweep, Aging and Flush
=========================

7.1 Rows and Coverage
---------------------

A sweep row r is the 8 entries at index r and r + 512 of the four ways. The
sweep reads a row in one slot from all eight macros and writes it back in a
later slot. The write-back touches only the entries that change. An age change
writes the age and parity bits under the bit mask, and a removal writes the
whole entry as 0. A write-back with no entry to change still releases the
row lock.

The sweep keeps one aging coverage and up to 4 flush coverages, each holding
the number of rows it still has to cover. The sweep runs while any coverage is
active, with its row pointer counting modulo 512. The coverages that apply to
a row are fixed when the row is read, and the row's write-back decrements
each of them. A flush therefore counts only rows read after it was accepted.
A row that is in flight when a flush is accepted is not counted for it, and
that row is covered again as the flush's 512th row. A flush starts the sweep
at once if it is idle, or joins the pass that is running, and it retires
after 512 rows. Rows that the sweep covers only for flushes are not aged.

The aging timer counts in steps of 1,024 cycles. When it reaches the value of
AGE_INTERVAL it starts an aging pass and counts again from 0, and if an
aging pass is still running then, the next pass starts when it ends. An
aging pass that comes due while only flushes run joins their pass at once.
The timer is held at 0 while AGE_INTERVAL is 0 and during initialisation,
with its count of cycles within a step, so the first pass starts
AGE_INTERVAL x 1,024 cycles after the write that turns aging on. Apart from
that, a write of AGE_INTERVAL changes only the value that the timer is
compared with. It does not restart the timer, and a running pass completes.
A write of 0 lets a pass that has already come due run after the running
one. If the timer has already passed the new value, the next pass starts at
the end of the current step.

7.2 Entry Rules
---------------

Each entry of a sweep row is handled by the first rule below that applies.

===  ==========================================================  ============================================
No.  Entry                                                       Action
===  ==========================================================  ============================================
1    Parity-bad, valid or not                                    Cleared, entry parity event, no count update
2    Static                                                      Unchanged
3    Valid, dynamic, id of an active flush whose coverage        Removed, count decremented
     includes this row
4    Valid, dynamic, aging pass covers the row, age 0            Removed, count decremented, age event
5    Valid, dynamic, aging pass covers the row, age above 0      Age decremented
===  ==========================================================  ============================================

The entry parity event carries the instance as tag[45:38], the MAC recovered
by the inverse hash, and the id field as read. An entry inserted with age 3
and never refreshed is removed by the fourth aging pass that covers its row,
which is 3 to 4 aging intervals after its last refresh, give or take the
time of one pass.

7.3 Flush
---------

A flush command names a port or pseudowire id. It is accepted when a flush
slot is free and answered busy otherwise. From the first lookup after
acceptance, dynamic entries with that id are flush-masked, so they read as
misses, are not free and are not learned again on that id. The sweep removes
them and decrements their counts. A retired flush is no longer active and
stops masking its id, but its slot stays occupied until its flush-done event
has been offered to the event FIFO, and only then is the slot free. The
FLUSH_SLOT registers show every slot as active or not, so completion is
still seen when the flush-done event is lost to a full event FIFO. A flush
of an id that is already active takes a second slot.

=========
8. Events
=========

The learn unit, the sweep and the count unit post events of 68 bits
(type[2:0], instance[7:0], mac[47:0], id[8:0]) through one arbiter with fixed
priority, sweep first, then learn, then count. The arbiter takes one event
in each cycle. The event types are learn, move, age, flush-done, entry parity
and count parity, and their fields are defined in the GROUSE-MLE Interface
Specification, together with the effect of EVENT_ENABLE.

The sweep holds the events of two rows. The events of one row are offered
while those of the row after it wait, so the sweep reads a row while the
events of the row before it are offered. A row is read only when the events
of the row before it have moved up to be offered. A retired flush's
flush-done event is offered after the events of its last row and before
those of any later row, and the next row is read after it. The count unit
holds up to 16 count parity events, and the MAC and id of up to 2 of them
that come from learns. It starts an operation only when it has a place for
the event of that operation and for those of the operations ahead of it, and
a learn's operation only when it also has a place for the learn's MAC and
id.

Events are stored in a FIFO in the clk domain of EVENT_DEPTH entries. The
parameter is 8, chosen after the trial synthesis (section 15), and any depth
from 8 to 24 is accepted. Up to two events more than EVENT_DEPTH can wait in
the response mailbox and the node. When the FIFO is full an event is still
taken from the arbiter, then dropped, and EVENT_LOST increments. Learning
and the sweep therefore never wait on the ring. The ring drains at most one
12-byte event packet every 12 ring cycles (about 2.1 M events/s), so a learn
burst at table rate fills the FIFO and events are lost until it drains.

================
9. Ring Protocol
================

9.1 Framing
-----------

The ring carries one byte per ``ring_clk`` cycle in each direction, and the
byte 0x00 is idle. A packet is a header byte followed by ``length`` bytes. The
header is {opcode[3:0], length[3:0]} with a non-zero opcode, so a header is
never idle. The first byte after the header is the
destination address and the second is a sequence number, which a reply
echoes. The node address is the parameter NODE_ADDRESS, 0x4D, and the node
sends its replies and events to address 0x00. A ring controller must not send
packets with a length below 2, and it never sends opcode 11 or 12 to a node,
because the void packet left by a consumed one would look like a reply
(section 9.2).

The opcodes are listed below. The longest packet is a MAC_WRITE of 13 bytes.

======  ============  =========  ======  ==========================================
Opcode  Name          Direction  Length  Purpose
======  ============  =========  ======  ==========================================
1       REG_WRITE     In         7       Write a register
2       REG_READ      In         3       Read a register
3       MAC_WRITE     In         12      Write a MAC-table entry as given
4       MAC_READ      In         4       Read a MAC-table entry
5       PORT_WRITE    In         6       Write a port-table word as given
6       PORT_READ     In         4       Read a port-table word
7       LIMIT_WRITE   In         5       Write the MAC limit of an instance
8       COUNT_WRITE   In         5       Write the MAC count of an instance
9       INST_READ     In         3       Read an instance-table word
10      FLUSH         In         4       Start a flush of one id
11      REPLY         Out        3 + n   Status and n data bytes of a command
12      EVENT         Out        11      One event
======  ============  =========  ======  ==========================================

9.2 Node Behaviour
------------------

The node forwards the bytes of a packet that is not addressed to it with a
delay of exactly one cycle, because ``ring_out`` is registered. The delay
stays at one cycle for a packet addressed to NODE_ADDRESS as well, so when
its destination byte arrives its header has already gone on. The node
consumes such a packet by replacing every byte after the header with idle.
Downstream this leaves a void packet, which is the command's header
followed by ``length`` zero bytes, with destination 0x00 and sequence
number 0. The ring controller discards a packet addressed to 0x00 whose
opcode is not REPLY or EVENT, and no node acts on one.

The node starts an insertion of its own packet (a reply or an event) only on
an idle input byte, never on a header byte, and only when its bypass buffer
is empty. Packet bytes that arrive during an insertion enter a 13-byte
buffer and are forwarded after it. Idle bytes are never buffered, so the
added delay drains away in later idle bytes.

The node keeps one command outstanding, and a command is outstanding until
its reply starts to leave the node. A command that arrives while another is
outstanding, or while the node sees the core side down, is answered busy by
the node itself. One such busy reply can be pending. Further commands that
would be answered busy meanwhile are dropped without a reply and are not
carried out, and a command that arrives when none is outstanding and the
core side is up is carried out. When a busy reply and the outstanding
command's reply both wait, the busy reply is sent first. The node gives up
its outstanding command when it sees the core side go down. A reply from the
core that does not match the sequence number of an outstanding command is
dropped, for example one that crossed while the core was being reset.

After a ring reset the node drives idle on ``ring_out`` and parses nothing
until it has seen 13 consecutive idle bytes, the length of the longest
packet. No packet contains such a run, because every header is non-zero, so
the node resumes on a packet boundary. The ring controller must leave this
gap after a ring reset, and a packet sent before the gap ends is lost.

===================================
10. Clocks, Resets and Crossings
===================================

10.1 Clocks and Modes
---------------------

The clocks are given below for each mode, with their setup uncertainty. Hold
uncertainty is 0.05 ns for both clocks in both modes.

=========  ====================  ============  ====================
Clock      Functional            Shift         Setup uncertainty
=========  ====================  ============  ====================
clk        8.70 ns               40 ns         0.26 ns
ring_clk   40 ns, asynchronous   40 ns         1.0 ns
=========  ====================  ============  ====================

The functional mode has ``test_mode`` and ``scan_en`` at 0, and the shift mode
has both at 1. Scan is full, with 8 chains. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``ring_clk``, and no chain ends on the first stage of a
synchroniser. ``scan_out`` is tied to 0 in the RTL and stitched in the flow.
In test mode the reset synchronisers are bypassed and every macro's A_MEN is
held low.

Clock gates are latch-based integrated cells (sg13g2_slgcp_1) that synthesis
inserts on register groups of 4 bits or more sharing an enable. They are not
instantiated in the RTL, and macro clocks are never gated. The enable is
subject to a clock-gating check against the gate's clock, as described in
section 3 of "ICG insertion: clock gating at synthesis, enable timing and
latch-based gating verification". The check is made with the arcs of the
cell's Liberty, which give setup and hold at the rising edge of CLK and none
at the falling edge. The latch holds the enable through the high phase. The
check counts at both the slow and the fast corner. The test enable of every
gate (SCE) is tied to ``scan_en``, so the gate is held open in shift and
every flop behind it stays in its chain, following section 5 of the same
article.

10.2 Resets
-----------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. ``rst_n`` passes through
``u_core_reset_sync`` in ``clk`` and ``ring_rst_n`` through
``u_ring_reset_sync`` in ``ring_clk``.

The released core reset reaches 544 flip-flops, a third of them in the
channels, and its release is timed as a recovery check in one cycle. A
``buf_16`` drives it beside the test-mode bypass mux, and one ``buf_16`` at
each channel's mouth drives that channel's share. The flow's repair builds
the tree below them. Run 6, without this trunk, missed recovery by
1.253 ns, and run 9 meets it with 0.548 ns to spare.

A core reset alone empties the pipeline, the learn queue and the event FIFO,
returns the registers to their reset values and holds ``req_ready`` low
through the reset and the 512-cycle initialisation of section 2.6. Results
of requests in flight are lost. The ring node answers busy to commands while
the core side of the command mailbox is down.

A ring reset alone resets the ring node and both mailboxes. Lookups, learning
and the sweep continue. Events wait in the FIFO, or are dropped when it is
full.

10.3 Mailboxes
--------------

Commands cross from ``ring_clk`` to ``clk`` through a command mailbox, and
replies and events cross back through a response mailbox. Each mailbox holds
its data in registers and signals a transfer by toggling a request bit, which
passes through a three-stage synchroniser, and the receiver returns a
toggled acknowledge the same way. The held data registers have no reset,
because they are read only after a toggle has been seen.

Each side raises a down flag while its domain is in reset, and the other
side sees the flag as a level through a two-stage ``mle_sync``. After the
reset is released the flag is held for at least HOLD_CYCLES cycles of its
own clock (32 on the core side and 4 on the ring side), and then until the
other side acknowledges that it has seen it. The minimum hold makes a very
short reset visible, and it keeps an acknowledge left from an earlier reset
from being taken for the current one. The hold values rest on the assumption
that the clocks run at 115 MHz and 25 MHz, a ratio at which 32 core cycles
last about 7 ring cycles and 4 ring cycles about 18 core cycles. The side
that keeps running clears its mailbox state synchronously when it sees the
other side go down, and never by an asynchronous clear. A sender starts a
transfer only when it sees the other side up. The toggle path is one stage
longer than the reset level path, so the level of a reset arrives before any
toggle that the reset could have disturbed. A transfer cut by either reset
is abandoned on both sides, and nothing is executed or delivered twice. What
this means for commands, replies and events is given in the GROUSE-MLE
Interface Specification, sections 4.9 and 4.10.

=============
11. Floorplan
=============

11.1 Outline
------------

The core outline is a rectangle with sides in the ratio 3:2 at 53%
utilisation as placed. Utilisation is the area of the standard cells and
macros over the core area, measured on the placed database before the clock
tree is built, with fill and decap cells left out. It must lie within 2
points of 53%, and the die and core aspects within 2% of 3:2. The die must
match the outline frozen in section 16. The clock tree, hold buffers and
antenna diodes add cells after placement, so the utilisation of the routed
database is reported beside the placed figure and is not held to the limit.
Run 6 gave 52.9% as placed and 55.2% routed.

The macro area is derived below from the kit's LEF sizes.

==========================  ================================  ============
Macros                      Derivation                        Area, mm2
==========================  ================================  ============
8 x 512x64                  8 x 784.48 x 191.34 um            1.201
1 x 512x16                  236.8 x 191.34 um                 0.045
1 x 256x32                  416.64 x 118.78 um                0.049
Total                                                         1.296
==========================  ================================  ============

With 0.43 to 0.60 mm2 of standard cells as placed, the core is
(1.296 + 0.43) / 0.53 = 3.26 mm2 to (1.296 + 0.60) / 0.53 = 3.58 mm2, which
gives an outline of about 2,210 x 1,475 um to 2,320 x 1,545 um. The trial
placement fixes the cell area and therefore the outline.

11.2 Macro Block
----------------

Each way is a slice of two macros facing each other across a channel. Bank 0
lies below in orientation MX with its pins up, and bank 1 lies above in R0
with its pins down. The channel holds the capture registers of both banks
along the pin edges, the bank select, the tag compare, the masks and the
write data registers.

The four slices form a 2 x 2 block at the east edge. Ways 0 and 2 form the
lower row and ways 1 and 3 the upper row, and the two columns are 40 um
apart. The outer banks stand on the core's south and north edges, and the
inner banks lie back to back about the middle with a gap of 20 um. The block
is therefore 2 x 784.48 + 40 = 1,609 um wide and as high as the core, and
each channel takes half of what the four banks and the gap leave, about
(1,523 - 4 x 191.34 - 20) / 2 = 372 um. The channels of a row line up, so
each row has one east-west channel across the whole block that opens onto
the west strip. Metal1 to Metal4 are blocked over the macros, so signals
cross a macro only east-west on Metal5, and no signal crosses a macro
north-south.

The channel height is set by the nets that enter a row's channel from the
west. About 900 nets cross each mouth, which at 0.42 um per track needs
about 190 um of one horizontal layer. Metal3 and Metal5 together give about
1,770 tracks across a 372 um mouth, which leaves room for the wiring inside
the channel.

11.3 West Strip
---------------

The strip west of the macro block is about 600 um wide. It holds the request
register and hash beside the request pins, the scheduler, the hit select, the
port table macro with its pins facing the result logic, and the result
register beside the result pins. The learn unit, the count unit and the
instance table lie in the south-west. The ring node, the mailboxes, the event
FIFO and the configuration registers lie in the north-west under the ring
pins.

East of the strip, rows exist only inside the channels. The placer is free
to put any cell in a channel, and cells never lie on a bank, so the cells of
a way lie in the channel of their row or in the west strip. The second
global placement pass holds the cells that the first pass put in a channel
inside a fence of that channel, and the fences are dropped after that pass,
so that cells added by repair and the clock tree are legalised freely. A
net with loads in both channels gets one buffer at each channel's mouth, so
that each row is reached east-west from the strip. Tie cells are shared by
up to 8 nearby flip-flops.

11.4 Pins
---------

The pins are placed on the edges below.

==================================  ======================
Pins                                Edge
==================================  ======================
``req_*``                           West, upper half
``res_*``                           West, lower half
``clk``, ``rst_n``                  West, middle
``ring_*``, ``ring_clk``,           North, west third
``ring_rst_n``
``scan_*``, ``test_mode``           South, west third
==================================  ======================

===============
12. Power Grid
===============

Standard-cell rails are on Metal1, with straps on Metal5 (horizontal) and
TopMetal1 (vertical). The TopMetal1 straps are the VDD and VSS pins of the
block, and TopMetal2 is left to the chip. The Metal5 straps cross every macro
and connect to its Metal4 VDD!, VDDARRAY! and VSS! pins. Static IR drop must
stay within 2.5% of the supply on each rail at the power of the sustained
workload, and every strap and via must stay within the DCCURRENTDENSITY
limits of the technology LEF.

===================
13. Clock Structure
===================

Clock insertion delay is at most 3.0 ns at the slow corner to every flop,
clock gate and macro, so that the block balances with its neighbours on the
chip. ``clk`` enters at the middle of the west edge. A buffered trunk with a
non-default rule runs to a short north-south spine at the west edge of the
macro block and then east along two ribs in each channel, with taps into the
west strip on the way. Macro clock pins hang on taps of their own that are
never gated, and the capture registers on taps beside their macro. A leaf
net has at most 8 sinks, the fanout limit of the Liberty, within 150 um,
and every register sees a leaf buffer below its gate or rank buffer. The
insertion delay is estimated at 1.7 to 2.0 ns at the slow corner.

The macros' clock arrival was first planned early. Run 6 measured, at the
slow corner with extracted parasitics, 1.69 to 2.05 ns of slack from the
way banks' outputs to their capture registers, while the paths into the
banks (A_DIN, A_ADDR and A_MEN from the west strip) missed by 1.37 to
2.75 ns, with the macros clocked 0.70 to 1.04 ns before their registers.
A delay cell (sg13g2_dlygate4sd3_1) ahead of each macro's tap therefore
makes the macro clock level with its registers, which moves about 0.67 ns
from the read side to the write side and keeps at least 0.9 ns on every
read. In run 9 the macros are clocked at 1.695 to 1.881 ns and the
flip-flops at 1.143 to 2.158 ns (final database, slow corner).

``ring_clk`` enters on the north edge and drives only the ring node and the
ring side of the mailboxes in the north-west.

=====================
14. Sizes and Margins
=====================

The figures in this section are calculated from the design above and from
the kit's slow-corner Liberty and LEF data. None of them has yet been
measured on a placed or routed design.

14.1 Throughput
---------------

The wheel repeats every 20 cycles and gives 7 requests to each turn, so at
saturation it accepts 115 MHz x 7 / 20 = 40.25 Mpps, which is 12.7% above the
demand of 35.7 Mpps. The 3 background pairs give 6 slots per turn, or
34.5 M slots/s. When both are pending, the sweep and the other background
work each receive half, 17.25 M slots/s. Request pairs without a request add
their slots to these figures. The fixed latency of section 3.2 is one cycle
inside the limit of 8 cycles.

14.2 Sweep Pass
---------------

A pass covers 512 rows at two table slots each, 1,024 slots, which take
1,024 / 17.25 M = 59.4 us at saturation. Two more terms bound the time of a
row. In the worst case a row removes 8 entries of 8 different instances,
which is 8 count operations of 2 cycles, or 16 cycles. A row also posts at
most 8 sweep events (age or entry parity) and, when its count words have bad
parity, 8 count parity events, which the arbiter takes in 16 cycles. The
sweep reads the next row while a row's events are offered, and the count
unit has a place for the count parity events of a whole row (section 8), so
these terms overlap and a row needs at most 16 cycles. A pass therefore
needs 512 x 16 = 8,192 cycles, or 71.2 us, and a few cycles more to start
and end. Removals are served before increments during a pass, so learn
increments do not stretch it. Unless its count words have bad parity while
learns post events, a pass therefore ends within 72 us at full lookup load,
measured per coverage from its start to its end. Learn and move events go
ahead of count parity events at the arbiter, one for each learn write, and
in a row of T cycles the learn writes have at most the 6 x T / 20 background
slots less the sweep's 2. Such a row therefore needs at most
T = 16 + 6 x T / 20 - 2, or 20 cycles, and such a pass 512 x 20 = 10,240
cycles, or 89.0 us, and a few cycles more. Both bounds are within the limit
of 100 us.

The sweep has one row open at a time, from its read to its write-back, and
takes no more slots when nothing else waits for them. A pass whose rows
remove nothing and post no events therefore takes about 3,100 cycles at idle
and about 59 us at full lookup load, whether or not other background work is
pending. The bounds above apply to every pass.

14.3 Timing Budgets
-------------------

The budgets below are taken inside the block from the mean clock arrival at
the registers. External delays are 3.9 ns for ``req_*`` in both directions,
3.5 ns for ``res_*`` and 18 ns for ``ring_in`` and ``ring_out``.

============================  ===================================  ==========
Path                          Derivation                           Inside
============================  ===================================  ==========
Macro read to capture flop    8.70 - 7.07 - 0.26 - 0.31            1.1 ns
Request inputs, req_ready     8.70 - 3.9 - 0.26                    4.54 ns
Result outputs                8.70 - 3.5 - 0.26                    4.94 ns
Ring input and output         40 - 18 - 1.0                        21 ns
============================  ===================================  ==========

The macro read is the binding path. The 6.73 ns access of the 512x64 at its
largest load, with a 5% late derate, is 7.07 ns. The clock uncertainty and
the setup of a scan flop (about 0.31 ns) leave about 1.1 ns for skew and for
the wire from pin to flop, so capture flops stand within about 20 um of their
macro pins. A macro clock that arrives before its capture registers' clock
adds to this margin and also covers the macros' input hold, which reaches
1.05 ns at the slow corner. The hit select crosses up to 2.2 mm from the far
channel in one cycle.

========
15. Size
========

The specification's figure for the size is 31,000 standard cells as placed,
with the ten macros. The plan's estimate below is for the synthesised
netlist, before scan insertion, the clock tree and repair.

=====================================  ======  ======
Unit                                   Flops   Cells
=====================================  ======  ======
Request, hash, scheduler                  600   2,200
Way slices (4)                          1,600   3,900
Hit select, result                        100     400
Learn and count units                     500   1,400
Sweep, inverse hash                       350   1,600
Event FIFO (16 entries, as planned)     1,100   2,300
Ring node, mailboxes, configuration       650   1,700
Total                                   4,900  13,500
=====================================  ======  ======

Scan, the clock tree, ties and repair were expected to add 25 to 40%, which
gives 17,000 to 19,000 cells as placed. Trial synthesis counts the cells, and
EVENT_DEPTH is then set within its accepted range (section 8) to come
nearest the planned figure. No other logic is added to reach a size.

The estimate was low. With EVENT_DEPTH at 16 the trial synthesis gave
23,764 standard cells with 5,488 flip-flops, and the trial placement gave
32,518 cells, of which 6,163 are tie cells and 4,690 are buffers. Every
flip-flop of the kit has a reset pin, so each one without a reset needs a
tie cell, which the estimate did not count. Since the block lies above the
planned figure before the clock tree is built, EVENT_DEPTH is set to 8, the
end of the accepted range nearest to it. After the timing fixes of the trial
placement the synthesised netlist has 23,905 standard cells at a depth of 8,
against 25,026 at 16. The planned figure is not changed, because the design
is not short of it. The count at each stage of the flow is kept in the run
records. Run 6 placed 29,085 cells before the clock tree and has 32,611
after routing, fill excluded.

The sign-off command's size check has its own base of 62,000 cells, twice
the specification's figure, because synthesis settings alone move the count
by about half. The 31,000 cells as placed is the flow's own count, and the
README gives it beside the measured figure of each run.

==============
16. RTL Freeze
==============

The RTL is frozen from run 6 on, whose placement, routing and sign-off
figures are kept in the run records. The die outline that the 53%
utilisation gave in run 6 is listed below. Since then the floorplan takes
it as fixed figures, and the sign-off limits hold the die area to at most
3,567,000 um2.

=======================  ==================
Figure                   Value
=======================  ==================
Die width                2,306.88 um
Die height               1,546.02 um
Die area (die_area_um2)  3,566,483 um2
Core                     2,287.68 x 1,523.34 um
=======================  ==================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the reason is given in the commit and the run record. The
event buffers of the sweep and the count unit (section 8) are such a change,
made for the pass time of section 14.2, and the block was placed and routed
again from it inside the frozen outline (run 16's record).

==========================
17. ECO 1: Instance Flush
==========================

17.1 Change
-----------

A VPLS MAC withdraw with an empty address list removes every address that
one instance has learned, except those learned over the pseudowire that sent
the withdraw. Release 1.0 can only flush by id, so the controller sends one
FLUSH for each other id of the instance, four slots at a time and one sweep
pass for each group of four. An instance with 20 pseudowires takes 5 passes,
about 360 us at full load by section 14.2. ECO 1 adds the command
FLUSH_INSTANCE, which does the same in one flush slot and one pass.

Everything not described in this section is as in release 1.0. FLUSH is
unchanged, the latency stays 7 cycles (section 3.2) and the ports are those
of the GROUSE-MLE Interface Specification, section 1.1. The packet, the
register bits, the event and the ordering rules of the change are given in
its section 5.

17.2 Command
------------

FLUSH_INSTANCE names an instance, an id and the flag spare_none. It removes
the dynamic entries of the instance except those on the named id, which is
called the spared id. With spare_none set it removes the entries on that id
as well. The command joins the opcodes of section 9.1 as listed below.

======  ===============  =========  ======  ==========================================
Opcode  Name             Direction  Length  Purpose
======  ===============  =========  ======  ==========================================
13      FLUSH_INSTANCE   In         5       Start a flush of one instance
======  ===============  =========  ======  ==========================================

The reply follows FLUSH. Status ok is sent once a slot has taken the flush,
before any row is swept. Busy is sent when no slot is free, and while the
table is initialising, because FLUSH_INSTANCE is a table command. A length
other than 5 gives bad command. A bad command is now an opcode other than 1
to 10 and 13, or a length that does not match the opcode.

17.3 Flush Slots
----------------

Both kinds of flush share the four slots of section 7.3, and a command of
either kind takes the free slot with the lowest index. Each slot gains the
fields below, which are loaded with the id when the slot accepts a command.

============  =====  ==========================================================
Field         Bits   Content
============  =====  ==========================================================
kind          1      0 for a flush by id, 1 for an instance flush
instance      8      Instance of an instance flush
spare_none    1      1 when an instance flush spares no id
id            9      Flushed id of a flush by id, spared id of an instance flush
============  =====  ==========================================================

The life of a slot is that of the release. It joins the running pass or
starts the sweep, retires after 512 rows counted from its own first row, and
is free once its flush-done event has been offered to the event FIFO. A core
reset clears every slot with its new fields, and a ring reset leaves them.

The FLUSH_SLOT0 to FLUSH_SLOT3 registers show the new fields in bits that
read 0 in release 1.0. The register bits of an active slot are listed below.
An inactive slot reads 0 in every bit, as before.

=======  =============================  =================================
Bits     Flush by id (kind 0)           Instance flush (kind 1)
=======  =============================  =================================
31       Active, 1                      Active, 1
30       0                              Kind, 1
29       0                              spare_none
28       0                              instance[7]
27:26    0                              0
25:16    Rows still to cover            Rows still to cover
15:9     0                              instance[6:0]
8:0      Flushed id                     Spared id
=======  =============================  =================================

17.4 Entries Taken
------------------

An instance flush takes an entry that is valid, dynamic and parity-good,
whose instance field (entry bits 45:38, which are tag[45:38]) equals the
slot's instance, and whose id differs from the spared id unless spare_none
is 1. Static entries are never taken. Taken entries stay in the count of
their instance until the sweep removes them (section 6). An entry taken by a
flush by id and by an instance flush at once is removed once and decremented
once. Two instance flushes of one instance take the union of their entries,
so two flushes that spare different ids remove every dynamic entry of the
instance.

17.5 Masking
------------

A flush by id masks entries as in section 2.3, with the slot state at the
compare. An instance flush masks through a snapshot taken at the request
stage, which keeps a slot that changes during the lookup from masking a
request of another instance. For a request accepted at edge E0, the
following steps apply.

* At E1 the request registers one bit per slot. The bit is set when the
  slot, as registered at E0, is active, holds an instance flush and its
  instance equals ``req_instance``.
* The bits travel with the request to both compares, E3 for the
  destination and E4 for the source. A slot that accepts a new command at
  any edge after E1, up to the compare, clears its bit for that request.
* At the compare, an entry is masked by slot s when the bit of s is set,
  slot s is still active, the entry is valid, dynamic and parity-good, and
  spare_none is 1 or the entry's id differs from the spared id.

A masked entry reads as a miss and, being valid, is never free for an
insert, so the forwarding and learning rules of sections 4 and 5 apply to it
as to an entry masked by id. The mask compares the slot's instance with
``req_instance`` rather than with the entry's instance field. The two are
equal for any entry that could hit, because the tag holds the instance.

An instance flush accepted at or before the edge that accepts a request
therefore masks both lookups of the request, and one accepted later masks
neither. Every request accepted after the ok reply has left the node is
masked. A slot that was free at E0, or that retires and is taken by a new
command before the compare, masks nothing for that request.

17.6 Learning
-------------

The eligibility rule of section 5.1 gains a condition. A frame is not
eligible when an active instance flush names the frame's instance
(``lk_key[55:48]``) and spare_none is 1 or the frame's ingress id differs
from the spared id. The learn unit checks it when the learn enters it, with
the flush-by-id check, and a frame that fails it changes nothing and is not
counted.

At the write slot (section 5.3) a learn is also dropped when the flush slots
as they stand after the write edge hold an active instance flush of the
learn's instance whose spared id differs from the learn's id, or that has
spare_none set. The drop counts in LEARN_DROPPED like the drop for a flush
by id, and a counted insert returns its decrement. A flush by id keeps its id
ineligible on every instance until it retires, even where an instance flush
spares that id.

Hosts behind the spared id relearn freely during the flush. A host that
moves from a taken id to the spared id finds its old entry masked and not
free, so it is inserted into another free way and counted, and the sweep
removes the old entry (GROUSE-MLE Interface Specification, section 4.4).

17.7 Sweep
----------

Rule 3 of section 7.2 applies to instance flushes as well. The entry rules
become those below, and the first that applies is used.

===  ==========================================================  ============================================
No.  Entry                                                       Action
===  ==========================================================  ============================================
1    Parity-bad, valid or not                                    Cleared, entry parity event, no count update
2    Static                                                      Unchanged
3    Taken by an active flush of either kind whose coverage      Removed, count decremented, no event
     includes this row (section 17.4)
4    Valid, dynamic, aging pass covers the row, age 0            Removed, count decremented, age event
5    Valid, dynamic, aging pass covers the row, age above 0      Age decremented
===  ==========================================================  ============================================

Aging therefore applies only to entries that no flush takes. The removals
of one row are merged by instance into one decrement, as in the release. A
row still removes at most 8 entries and posts no more events, so the
bounds of section 14.2 are unchanged.

17.8 Flush-Done Event
---------------------

Both kinds post a flush-done event of type 4 when their slot retires. The
fields of the 68-bit event word are listed below for each kind.

==============  ========  ==========================  ==========
Kind            Instance  MAC                         Id
==============  ========  ==========================  ==========
Flush by id     0         0                           Flushed id
Instance flush  Instance  {46'b0, spare_none, 1'b1}   Spared id
==============  ========  ==========================  ==========

Bit 0 of the MAC marks an instance flush, so a flush of instance 0 sparing
id 0 can be told from a flush by id of id 0. A flush-done event dropped at a
full event FIFO counts in EVENT_LOST, and the slot registers still show
that the flush has completed.

17.9 Order and Resets
---------------------

Both kinds share the slots, and an entry under both is removed once. Learns
are held back by the eligibility check and the write-slot drop of section
17.6. A raw MAC_WRITE during an instance flush behaves as during a FLUSH. It
stores what it is given, with the count corrections of section 6, and the
sweep takes the written entry only if the flush takes it and its row is
still to be covered. The event FIFO is unchanged, so a full FIFO drops
events and counts them.

A core reset clears the slots with their new fields, so a flush in progress
is abandoned without a flush-done event, as for FLUSH. A FLUSH_INSTANCE
outstanding when the core reset is asserted gets no reply. A ring reset
leaves the slots and the flush goes on, its flush-done event waiting in the
FIFO. A FLUSH_INSTANCE cut by a ring reset may or may not have been
accepted and gets no reply, so the controller reads the FLUSH_SLOT registers
to find out. The outcome of every ordering is given in the GROUSE-MLE
Interface Specification, sections 5.5 to 5.13.
