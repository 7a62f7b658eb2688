.. ============================================================================
.. interface.rst  GROUSE-MLE ports, registers, packets and ordering
.. ============================================================================

##################################
GROUSE-MLE Interface Specification
##################################

========
1. Ports
========

1.1 Port List
-------------

GROUSE-MLE has the ports below. All are active high unless the name ends in
``_n``. Every output is driven from a register, and the reset column gives its
value while the reset of its clock domain is asserted.

==================  ===  =====  ========  ======  ===================================================
Port                Dir  Width  Clock     Reset   Function
==================  ===  =====  ========  ======  ===================================================
``clk``             in   1                        Core clock, 115 MHz (8.70 ns)
``rst_n``           in   1      async             Core reset, active low
``ring_clk``        in   1                        Ring clock, 25 MHz (40 ns), asynchronous to ``clk``
``ring_rst_n``      in   1      async             Ring reset, active low
``req_valid``       in   1      clk               Request valid
``req_ready``       out  1      clk       0       Request ready
``req_instance``    in   8      clk               Service instance
``req_src_mac``     in   48     clk               Source MAC
``req_dst_mac``     in   48     clk               Destination MAC
``req_ingress_id``  in   9      clk               Ingress port or pseudowire id
``req_tag``         in   8      clk               Returned with the result
``res_valid``       out  1      clk       0       Result strobe, one cycle per request
``res_tag``         out  8      clk       0       ``req_tag`` of the request
``res_action``      out  2      clk       0       Action, encoded as in section 1.3
``res_id``          out  9      clk       0       Egress id on forward, otherwise the ingress id
``res_group``       out  4      clk       0       On flood, the ingress mesh group to exclude
``res_src_known``   out  1      clk       0       Source found in the table
``ring_in``         in   8      ring_clk          Ring bytes in
``ring_out``        out  8      ring_clk  0x00    Ring bytes out
``scan_en``         in   1                        Scan shift enable
``test_mode``       in   1                        Test mode
``scan_in``         in   8                        Scan chain inputs
``scan_out``        out  8                        Scan chain outputs
==================  ===  =====  ========  ======  ===================================================

The timing budgets at the ports are given in the GROUSE-MLE Block
Specification, section 14.3, and the test modes in its section 10.1.

1.2 Request
-----------

A request is 121 bits wide (instance, both MAC addresses, ingress id and
tag). It transfers at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both 1, and that edge is the acceptance edge E0 of the
request. ``req_ready`` does not depend on ``req_valid``, and ``req_valid``
can rise or fall in any cycle.

``req_ready`` is 0 during a core reset and the initialisation after it. Once
initialisation has ended it follows the slot wheel of the Block
Specification, section 3.1. It is high only in a cycle that ends at an even
edge of the wheel, so at most one request is accepted in any two cycles. It
is high in every request pair. In a background pair it is high exactly when
no background work is pending, a decision that is registered.

1.3 Result
----------

Every accepted request gives exactly one result unless a core reset
intervenes (section 4.9). ``res_valid`` is high for one cycle, 7 cycles after
the acceptance cycle, whatever the load. The result is never back-pressured.
Every ``res_*`` output is 0 in each cycle in which ``res_valid`` is 0. The
result fields are listed below.

==================  =====  ===================================================================
Field               Width  Content
==================  =====  ===================================================================
``res_tag``         8      ``req_tag`` of the request
``res_action``      2      0 forward, 1 flood, 2 drop, 3 error
``res_id``          9      The egress id when the action is forward, the ingress id otherwise
``res_group``       4      The ingress mesh group when the action is flood (0 for none), 0 otherwise
``res_src_known``   1      1 when the source lookup hits, for every action including error
==================  =====  ===================================================================

The decision rules for the action are given in the Block Specification,
section 4, and the definition of a hit in its section 2.3.

1.4 Ring Pins
-------------

``ring_in`` and ``ring_out`` carry one byte per ``ring_clk`` cycle, with the
framing of the Block Specification, section 9. ``ring_out`` is registered.

============
2. Registers
============

Registers are 32 bits wide and are reached over the ring with REG_READ and
REG_WRITE at an 8-bit address. They live in the ``clk`` domain and return to
their reset values on a core reset. The access types are RO (read only,
writes ignored), RW (read and write) and RC (read, and any write clears the
counter to 0 whatever the data). Bits not listed read 0. Every REG_WRITE is
answered ok, including writes to RO and unlisted addresses.

==========  ===============  ======  ===========  ==================================================================
Address     Name             Access  Reset        Content
==========  ===============  ======  ===========  ==================================================================
0x00        ID               RO      0x4D4C0001   Block identity
0x01        STATUS           RO      0x00000000   Bit 0 initialised, bit 1 sweep running, bit 2 aging pass running
0x02        AGE_INTERVAL     RW      0x00000000   [23:0] aging interval in units of 1,024 ``clk`` cycles, 0 turns aging off
0x03        EVENT_ENABLE     RW      0x0000007E   [6:1] one enable per event type
0x04        FLUSH_SLOT0      RO      0x00000000   Bit 31 active, [25:16] rows still to cover (1 to 512), [8:0] id
0x05        FLUSH_SLOT1      RO      0x00000000   As FLUSH_SLOT0
0x06        FLUSH_SLOT2      RO      0x00000000   As FLUSH_SLOT0
0x07        FLUSH_SLOT3      RO      0x00000000   As FLUSH_SLOT0
0x08        LEARN_REFUSED    RC      0x00000000   [15:0] learns refused (limit, no free way, queue full, count parity)
0x09        LEARN_DROPPED    RC      0x00000000   [15:0] learns dropped by the hazard rules
0x0A        EVENT_LOST       RC      0x00000000   [15:0] events dropped at a full event FIFO
0x0B        PARITY_ERRORS    RC      0x00000000   [15:0] entry parity and count parity events produced
==========  ===============  ======  ===========  ==================================================================

The four counters saturate at 65,535. A write that clears a counter in the
same cycle as an increment of that counter wins, so the counter is left at 0
and that increment is lost. A flush slot that is not active reads 0 in every
bit, and this includes a retired slot whose flush-done event is still
waiting (Block Specification, section 7.3). STATUS bit 1 is 1 while any
coverage of the sweep is active, and bit 2 while an aging pass is active.
PARITY_ERRORS counts every event of type 5 or 6 that is produced, whether it
is enabled, stored or lost. The aging timer is described in the Block
Specification, section 7.1. Bit n of EVENT_ENABLE enables event type n.

================
3. Ring Packets
================

3.1 Commands
------------

Every packet starts with a header byte {opcode[3:0], length[3:0]}, followed
by ``length`` bytes. The opcodes and lengths are given in the Block
Specification, section 9.1 (MAC_WRITE, for example, has the header 0x3C).
The bytes that follow the header of each command are listed below, in the
order in which they travel. Bits shown as 0 must be sent as 0, and the node
ignores them.

============  ==========================================================================================
Command       Bytes after the header
============  ==========================================================================================
REG_WRITE     dest, seq, address, data[31:24], data[23:16], data[15:8], data[7:0]
REG_READ      dest, seq, address
MAC_WRITE     dest, seq, {way[1:0], 4'b0, index[9:8]}, index[7:0], entry[63:56], entry[55:48], ... entry[7:0]
MAC_READ      dest, seq, {way[1:0], 4'b0, index[9:8]}, index[7:0]
PORT_WRITE    dest, seq, {7'b0, id[8]}, id[7:0], word[15:8], word[7:0]
PORT_READ     dest, seq, {7'b0, id[8]}, id[7:0]
LIMIT_WRITE   dest, seq, instance, {inject, 2'b0, limit[12:8]}, limit[7:0]
COUNT_WRITE   dest, seq, instance, {inject, 2'b0, count[12:8]}, count[7:0]
INST_READ     dest, seq, instance
FLUSH         dest, seq, {7'b0, id[8]}, id[7:0]
============  ==========================================================================================

The commands act as listed below. The entry and word formats are those of the
Block Specification, sections 2.3 to 2.5.

============  ====================================================================================================
Command       Action
============  ====================================================================================================
REG_WRITE     Writes the register. The reply is sent after the write.
REG_READ      Reads the register.
MAC_WRITE     Stores the entry as given at (way, index), parity included, so that bad parity can be injected.
              The old entry is read first and the counts are corrected as in the Block Specification, section 6.
              The reply is sent after the write.
MAC_READ      Reads the entry at (way, index) as stored, parity included.
PORT_WRITE    Stores the word as given at address id, parity included. The reply is sent after the write.
PORT_READ     Reads the word at address id as stored.
LIMIT_WRITE   Writes bits 12:0 of the instance word with the limit and bit 26 with its parity, inverted when
              inject is 1. The reply is sent after the write.
COUNT_WRITE   Writes bits 25:13 of the instance word with the count and bit 27 with its parity, inverted when
              inject is 1. The reply is sent after the write.
INST_READ     Reads the instance word as stored.
FLUSH         Starts a flush of the id if a flush slot is free. The reply is sent once the flush is accepted,
              before any row is swept.
============  ====================================================================================================

3.2 Replies
-----------

The node answers every command addressed to it with one REPLY packet, except
where the command is dropped (Block Specification, section 9.2) or cut by a
reset (sections 4.9 and 4.10). The REPLY carries the address 0x00, the
sequence number of the command, a status byte and the data bytes, most
significant first. Its length is 3 plus the number of data bytes, so its
header is 0xB3, 0xB5, 0xB7 or 0xBB. The status values are listed below.

======  ============  ===========================================================================
Status  Name          Cause
======  ============  ===========================================================================
0       ok            The command was carried out
1       busy          Another command is outstanding, the core is in reset or initialising, or
                      no flush slot is free
2       bad command   An opcode other than 1 to 10, or a length that does not match the opcode
======  ============  ===========================================================================

After a core reset every command is answered busy until the command mailbox
is up again, which is within 64 core cycles after ``rst_n`` rises. From then
on REG_WRITE and REG_READ are carried out, also during the initialisation,
while every other command is answered busy until the initialisation has
ended. Busy for flush slots applies to FLUSH alone.
A command answered busy or bad has no effect. The data bytes of a reply with
status ok are listed below, and a reply with any other status has none.

============  ==========  ========================================
Command       Data bytes  Content
============  ==========  ========================================
REG_READ      4           Register value
MAC_READ      8           Entry as stored
PORT_READ     2           Port-table word as stored
INST_READ     4           Instance-table word as stored
Others        0
============  ==========  ========================================

3.3 Events
----------

Each event leaves the node as one EVENT packet with the header 0xCB. The bytes
after the header are listed below.

======  ========================
Byte    Content
======  ========================
1       0x00 (destination)
2       {5'b0, type[2:0]}
3       instance
4 to 9  mac[47:40] to mac[7:0]
10      {7'b0, id[8]}
11      id[7:0]
======  ========================

The event types and their fields are listed below. Instance and MAC are
those of the entry's key, recovered by the inverse hash where the sweep posts
the event.

====  ============  ==========================================  ==============  ==================  ==========================
Type  Name          Posted when                                 Instance        MAC                 Id
====  ============  ==========================================  ==============  ==================  ==========================
1     learn         An insert has been written                  Of the key      Of the key          Ingress id of the frame
2     move          A move has been written                     Of the key      Of the key          New id
3     age           The sweep removed an aged entry             Of the entry    Of the entry        Id of the entry
4     flush-done    A flush slot retired                        0               0                   Flushed id
5     parity        The sweep cleared a parity-bad entry        tag[45:38]      Inverse hash        Id field as read
6     count parity  A count operation found a bad parity        Of the word     Of the learn, or 0  Of the learn, or 0
====  ============  ==========================================  ==============  ==================  ==========================

A count parity event carries the MAC and id of the learn when the operation
came from the learn unit (an insert's increment or the decrement returned by
a dropped insert). It carries MAC 0 and id 0 when the operation came from
the sweep or from a raw MAC_WRITE. An event whose type is disabled in
EVENT_ENABLE is discarded before the FIFO and is not counted in EVENT_LOST.
When the FIFO is full, an enabled event is dropped and EVENT_LOST
increments.

The sweep posts the age and parity events of a row in order of position, a
row's events after those of the row before it, and a flush-done event after
the events of its flush's last row and before those of any later row. The
order of the sweep's events against learn, move and count parity events is
free.

===========
4. Ordering
===========

This section gives the outcome wherever two requests can meet on one address
or resource. Where the order is free, a testbench must accept either order,
and the outcome is one of the orders, never a mixture, except for the two
lookups of one request against a flush by id (section 4.4).

4.1 Lookup Against a Learn of the Same Key
------------------------------------------

A lookup reads the table at E1 (destination) and E2 (source) of its request,
and each read sees a whole entry from before or after any write. A learn
changes its entry at exactly one write edge, after E6 of the frame that it
learns from. A lookup that reads between the learn's source read and its
write sees the old entry, so a frame that closely follows a new source is
still flooded and a moved host is still forwarded to its old id. For an
insert or a move the write comes before its learn or move event is posted.
The order of a lookup and a learn write is therefore free for lookups
accepted after the learning frame and before its event, and fixed on either
side of that window.

4.2 Two Learns of One Key
-------------------------

When two frames carry the same source key, the learn of the earlier frame is
written and the learn of the later frame is dropped and counted in
LEARN_DROPPED, provided the later frame read the table before the earlier
learn was written. A later frame that reads after the write sees the new
entry and refreshes or moves it. A move whose learn enters within 6 edges of
the write is still dropped (Block Specification, section 5.3). The table
therefore never holds two unmasked copies of one key, and the count rises by
one for one new key. If the earlier learn was refused before the later one
entered the learn unit, the later learn is handled on its own. A later learn
that enters while the earlier one still waits in the queue is dropped, even
if the earlier one is then refused.

Two learns of different keys can pick the same free position. The first to
be written marks the position, and the other is dropped, so the next frame
of its key learns it into another way. A learn is also dropped when any of
the four positions of its key is written meaningfully by the sweep, a raw
write or another learn between its source read and its write.

4.3 Learns Against the Sweep on One Row
---------------------------------------

From the sweep's read of a row until its write-back, learn writes to that row
wait, so the sweep never reads a row again. When the write-back clears a
position of the learn's key, the learn is dropped and the next frame of its
source learns again. When the write-back only lowers an age, a waiting
refresh is written after it, so the age ends at 3. A sweep read that comes
after a learn write sees the learned entry.

4.4 Learn Against a Flush
-------------------------

A flush is accepted at one edge, and its ok reply leaves the node after that
edge. A frame whose ingress id is the id of an active flush is not eligible
to learn, and a learn whose id becomes the id of an active flush before its
write is dropped at its write slot. After acceptance, therefore, no learn
writes an entry with the flushed id. Every lookup accepted after the ok reply
has left the node sees the flushed entries masked, and for lookups accepted
between the arrival of the command and its reply the order is free. A flush
by id masks each lookup with the slot state at its own compare (Block
Specification, sections 3.2 and 17.5). A request accepted just before the
flush's acceptance edge can therefore see its source masked and its
destination not, and the reverse can happen when the flush retires.

A host that moves from a flushed pseudowire to another id is not moved in
place, because its old entry reads as a miss and is not free. It is
inserted as a new entry in another free way and counted, and the old copy is
removed and decremented by the sweep. Until then the key has two entries
and only the new one can hit.

A raw MAC_WRITE of an entry with the flushed id is stored as given. It reads
as a miss while the flush is active, and it is removed only if the sweep has
not yet covered its row for that flush.

4.5 Count Updates of One Instance
---------------------------------

The count unit carries out one operation at a time, and every operation sees
the result of the one before it on the same instance. Between operations
from different sources the order is free, except that requests are served in
the fixed priority of the Block Specification, section 6. An INC_LIMITED at
the limit and a pending decrement of the same instance can therefore give a
refusal or an increment. LIMIT_WRITE and COUNT_WRITE are atomic masked
writes, ordered before or after any learn or sweep update, and a COUNT_WRITE
replaces the count as it stood. INST_READ returns the word at one point
between the arrival of the command and its reply. No entry changes a count
twice.

4.6 Ring Table Writes Against Lookups and the Sweep
---------------------------------------------------

A MAC_WRITE is an atomic read, modify and write. From its read of the old
entry until its write, no other write to the row is granted, and a sweep
read-modify-write is never open at the same time. A sweep write-back
therefore never overwrites a raw-written entry with older data, and the count
changes once for the old entry and once for the new one. Lookups that read
before the write see the old entry and lookups that read after it see the
new entry. A learn of a key whose position the raw write marked after the
learn's source read is dropped. A MAC_READ uses one slot and returns the
entry as it stands at that slot, so against a learn or sweep write its order
is free.

A PORT_WRITE lands at one odd edge that has no ingress read. Each of a
lookup's two port-table reads (ingress at E1, egress at E4) sees the whole old
word or the whole new word, and a lookup whose reads straddle the write sees
the old word at one and the new word at the other. Lookups accepted after the
ok reply see the new word.

4.7 Flush Against an Active Flush
---------------------------------

A FLUSH that finds no free slot (Block Specification, section 7.3) is
answered busy and is not queued. A FLUSH of an id that is already active is
accepted into a second slot. Each slot covers its own 512 rows, retires on
its own and posts its own flush-done event. Entries with the id stay masked
while either slot is active.

4.8 Ring Commands Against Each Other
------------------------------------

The node holds one command outstanding, so commands are carried out one at a
time in the order of arrival, and every reply follows the execution of its
command. A command that arrives while another is outstanding is answered
busy by the node. Replies and events share the response path, so the order
of a reply and an event is free.

4.9 Core Reset
--------------

A core reset (``rst_n`` low) acts at once. ``req_ready`` and every ``res_*``
output go to 0, and requests in flight give no result. The table, the learn
queue, the flush slots, the event FIFO and the registers are cleared, so no
effect of an operation that was in progress survives. ``req_ready`` stays 0
through the two-cycle release synchroniser and the initialisation, so a
request presented in the first cycle after ``rst_n`` rises is not accepted
and waits. STATUS bit 0 reads 1 once initialisation has ended, and the first
request is accepted in a cycle after that which ends at an even edge of the
wheel.

On the ring, the node answers busy to every command while the core side is
in reset. The node learns of the reset through a synchroniser, so a command
that reaches the node within 4 ring cycles after ``rst_n`` falls can be taken
as outstanding, and then gets no reply. A command that was outstanding when
the reset was asserted gets no reply, and the controller detects this by its
own timeout. A packet that the node has started to send is sent in full. An
event still in the response mailbox is lost and is not counted in
EVENT_LOST. The ring keeps forwarding foreign packets throughout.

4.10 Ring Reset
---------------

A ring reset (``ring_rst_n`` low) drives ``ring_out`` to idle at once. After
release the node neither parses nor forwards ``ring_in`` until it has seen
the idle run of the Block Specification, section 9.2, so a command whose
header arrives in the first ring cycle after release is ignored and gets no
reply. Foreign packets that arrive before the idle run are not forwarded.

Lookups, learning, the sweep, the registers and the flush slots are not
affected. Events wait in the FIFO, or are dropped and counted in EVENT_LOST
when it is full, and they are sent once the node has resumed. A command cut
by the ring reset may or may not have been carried out, and it gets no
reply, so the controller reads back the state it needs. If the command was
executing in the core, its reply is dropped on the core side. An event still
in the response mailbox is lost and is not counted in EVENT_LOST. Nothing is
carried out or sent twice.

==========================
5. ECO 1: Instance Flush
==========================

ECO 1 adds the command FLUSH_INSTANCE, which removes the dynamic entries of
one instance except those on one spared id, in one flush slot and one sweep
pass. Its function is described in the GROUSE-MLE Block Specification,
section 17. The ports are unchanged, and sections 1 to 4 apply wherever this
section does not change them.

5.1 Packet
----------

The header of FLUSH_INSTANCE is 0xD5 (opcode 13, length 5). The bytes that
follow the header are listed below in the order in which they travel. Bits
shown as 0 must be sent as 0, and the node ignores them.

====  ===========================
Byte  Content
====  ===========================
1     dest
2     seq
3     instance[7:0]
4     {6'b0, spare_none, id[8]}
5     id[7:0]
====  ===========================

For example, D5 4D 07 2A 01 05 asks node 0x4D, with sequence number 7, to
flush instance 0x2A and spare id 0x105, and D5 4D 08 2A 03 05 flushes every
dynamic entry of instance 0x2A.

5.2 Action and Reply
--------------------

The command acts as listed below, in the form of section 3.1.

==============  ====================================================================================================
Command         Action
==============  ====================================================================================================
FLUSH_INSTANCE  Starts a flush of the instance if a flush slot is free. The reply is sent once the flush is accepted,
                before any row is swept. The flush takes a slot for a full pass even when the instance has no entry.
==============  ====================================================================================================

The status values of section 3.2 become those below.

======  ============  ===========================================================================
Status  Name          Cause
======  ============  ===========================================================================
0       ok            The command was carried out
1       busy          Another command is outstanding, the core is in reset or initialising, or
                      no flush slot is free
2       bad command   An opcode other than 1 to 10 and 13, or a length that does not match the
                      opcode
======  ============  ===========================================================================

Busy for flush slots applies to FLUSH and FLUSH_INSTANCE, and busy during
initialisation applies to FLUSH_INSTANCE as to every table command. The
reply has no data bytes, so its header is 0xB3. A FLUSH_INSTANCE answered
busy or bad takes no slot and has no effect. Opcode 13 with any length
other than 5 is a bad command, and opcodes 14 and 15 remain bad commands.

5.3 FLUSH_SLOT Registers
------------------------

The flush slot registers of section 2 change as listed below. The other
registers are unchanged, and STATUS bit 1 is 1 while a slot of either kind
is active.

==========  ===============  ======  ===========  ==================================================================
Address     Name             Access  Reset        Content
==========  ===============  ======  ===========  ==================================================================
0x04        FLUSH_SLOT0      RO      0x00000000   Bit 31 active, bit 30 kind (1 instance flush), bit 29 spare_none,
                                                  bit 28 instance[7], [25:16] rows still to cover (1 to 512),
                                                  [15:9] instance[6:0], [8:0] flushed id or spared id
0x05        FLUSH_SLOT1      RO      0x00000000   As FLUSH_SLOT0
0x06        FLUSH_SLOT2      RO      0x00000000   As FLUSH_SLOT0
0x07        FLUSH_SLOT3      RO      0x00000000   As FLUSH_SLOT0
==========  ===============  ======  ===========  ==================================================================

For a flush by id, bits 30 to 28 and 15:9 read 0 and bits 8:0 hold the
flushed id. For an instance flush, bits 8:0 hold the spared id, also when
spare_none is 1. Bits 27:26 read 0. A slot that is not active reads 0 in
every bit, and this includes a retired slot whose flush-done event is still
waiting. For example, an instance flush of instance 0x85 sparing id 0x123
reads 0xD200_0B23 with all 512 rows still to cover, and a flush by id of id
0x1AB reads 0x8200_01AB.

5.4 Flush-Done Event
--------------------

Both kinds post event type 4 when their slot retires, in the EVENT packet of
section 3.3. Its fields are listed below for each kind.

====  ============================  ==============  ==========================  ====================
Type  Posted when                   Instance        MAC                         Id
====  ============================  ==============  ==========================  ====================
4     A flush by id retired         0               0                           Flushed id
4     An instance flush retired     Flushed         {46'b0, spare_none, 1'b1}   Spared id
====  ============================  ==============  ==========================  ====================

Bit 0 of the MAC tells the kinds apart, also for a flush of instance 0
sparing id 0. For example, an instance flush of instance 0x85 sparing id
0x123 with spare_none 0 sends CB 00 04 85 00 00 00 00 00 01 01 23. Bit 4 of
EVENT_ENABLE enables the event for both kinds. A disabled event is discarded
and not counted, and an enabled event that meets a full FIFO is dropped and
counted in EVENT_LOST. The FLUSH_SLOT registers show the completion in
either case.

5.5 Lookup Against an Instance Flush
------------------------------------

Sections 5.5 to 5.13 add to section 4 the cases in which FLUSH_INSTANCE
meets other requests on one entry or slot. Where the order is free, a
testbench must accept either order, and the outcome is one of the orders,
never a mixture. The entries that a flush takes are defined in the Block
Specification, section 17.4.

A FLUSH_INSTANCE is accepted at one edge, and its ok reply leaves the node
after that edge. While the flush is active, a request accepted at or after
that edge sees the taken entries masked at both of its lookups, and a
request accepted before that edge sees neither masked. Every lookup accepted
after the ok reply has left the node sees the taken entries masked, and for
lookups accepted between the arrival of the command and its reply the order
is free. Once the sweep has removed an entry, a lookup misses it in any
case.

Lookups of other instances, of the spared id and of static entries are
never masked by an instance flush. This holds also when a slot takes a
command, retires, or is freed and takes a new command between the request
stage and the compares of a lookup (Block Specification, section 17.5). A
retired flush stops masking at the edge at which it retires.

5.6 Learn Against an Instance Flush
-----------------------------------

A frame of the flushed instance whose ingress id is not spared, or any frame
of the instance when spare_none is 1, is not eligible to learn while the
flush is active. A learn decided before the flush was accepted and written
after it is dropped at its write slot and counted in LEARN_DROPPED, and a
counted insert returns its decrement. After acceptance, therefore, no learn
writes an entry that the flush takes. Whether a frame accepted between the
arrival of the command and its reply learns is free.

Frames on the spared id learn as usual. A host that moves from a taken id to
the spared id is not moved in place, because its old entry reads as a miss
and is not free. It is inserted into another free way and counted, and the
sweep removes and decrements the old entry. Until then the key has two
entries and only the new one can hit. If the sweep removes the old entry
before the frame's source read, the insert can take the old entry's way.
If the sweep removes it between the frame's source read and its write, the
learn is dropped under section 4.2 and the next frame of the host learns it.

A flush by id keeps its id ineligible on every instance until it retires,
also when an active instance flush spares that id.

5.7 Flush by Id and Instance Flush on One Entry
-----------------------------------------------

An entry taken by a flush by id and by an instance flush is masked while
either is active. It is removed and decremented once, by the first row
write-back that covers it for either flush. Each slot covers its own 512
rows, retires on its own and posts its own flush-done event.

5.8 Two Instance Flushes of One Instance
----------------------------------------

Two FLUSH_INSTANCE commands of one instance take two slots and act as their
union. An entry is masked and removed when either flush takes it, and a
frame is not eligible when either flush names its instance and id. Two
flushes that spare different ids therefore remove every dynamic entry of the
instance and stop every id of it from learning. A second FLUSH_INSTANCE with
the same instance and spared id takes a second slot, as a repeated FLUSH does
(section 4.7).

5.9 Flush Commands Against Full Slots
-------------------------------------

FLUSH and FLUSH_INSTANCE take slots in the order in which the node carries
them out, one at a time (section 4.8), and both take the free slot with the
lowest index. A command of either kind that finds no free slot is answered
busy and is not queued. A slot becomes free when its flush-done event has
been offered to the event FIFO, so the order of a busy reply and a slot's
retirement is free, and the FLUSH_SLOT registers show which slots are
active.

5.10 Raw Table Access During an Instance Flush
----------------------------------------------

A MAC_WRITE during an instance flush is stored as given, with the count
corrections of the Block Specification, section 6. A written entry that the
flush takes reads as a miss while the flush is active. The sweep removes it
only if it has not yet covered the entry's row for that flush, so an entry
written into a row that the flush has already covered stays after the flush
retires and hits from then on. A MAC_WRITE that overwrites or clears an
entry that the flush takes leaves the same entry and the same count whether
the sweep reached the row before it or not.

A MAC_READ returns the entry as stored, so a taken entry reads back as it is
until the sweep removes it, and the order of a MAC_READ and the sweep's
write-back of its row is free. An INST_READ returns a count that includes
the taken entries not yet removed, and its order against the sweep's
decrements is free (section 4.5).

5.11 Flush-Done Event Order
---------------------------

The flush-done event follows the last row write-back of its flush, so every
entry that the flush removes is removed before the event is posted. It
follows the ok reply of its own command. Against the sweep's age and parity
events it takes the place of section 3.3, and its order against other
events and against replies of other commands is free (section 4.8).

5.12 Core Reset
---------------

A core reset clears every flush slot with its kind, instance, spare_none and
id, so an instance flush in progress is abandoned and posts no flush-done
event. The initialisation that follows clears the table, so nothing is left
for the flush to remove. A FLUSH_INSTANCE outstanding when the reset is
asserted gets no reply, and one that arrives during the reset or the
initialisation is answered busy. The first request after initialisation
sees no slot active.

5.13 Ring Reset
---------------

A ring reset leaves the slots, and an instance flush in progress goes on.
Its masking, the eligibility of learns and the sweep are unchanged, and its
flush-done event waits in the FIFO, or is dropped and counted in EVENT_LOST
when the FIFO is full, and is sent once the node has resumed. A
FLUSH_INSTANCE cut by the ring reset may or may not have been accepted and
gets no reply. The controller reads FLUSH_SLOT0 to FLUSH_SLOT3, where an
active slot of kind 1 with the instance and spared id shows that the flush
was accepted. A flush that has already retired reads 0, and then its
flush-done event, if enabled and not lost, shows the acceptance instead.
