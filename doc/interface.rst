.. ============================================================================
.. interface.rst                 Ports, frames, registers and behaviour
.. ============================================================================

==========================================
Mintaka-PTE interface specification
==========================================

Mintaka-PTE is the receive side of a pull-transport engine for four 400GbE
ports. Senders announce messages, the engine grants pull tokens against the
landing buffer's free space and the link's occupancy, and the granted data
lands as 512-bit writes on four NoC write ports. This document gives what is
seen at the ports and registers of ``pte_top`` and of the partition
``pte_port``. The testbench and the reference model are written from it.

1 Conventions
=============

All core-side behaviour is counted in rising edges of ``clk``. A value that is
presented at input pins during cycle 0 is sampled at the end of cycle 0. A
latency of n cycles means that its effect is presented at the output pins
during cycle n. Bytes of a 512-bit beat are numbered 0 to 63, byte k is
``data[8k+7:8k]`` and byte 0 is first on the wire. Multi-byte PTE fields are
little-endian. MAC addresses are sent most significant byte first, as
Ethernet does. Sizes are in beats of 64 bytes.

The sizing parameter is ``SENDERS = 64`` senders per port. Each sender has a
queue of ``QUEUE_DEPTH = 8`` descriptors.

2 Clocks and resets
===================

2.1 Clocks
----------

The design has two functional clocks and one test clock rate, listed below.

=========  ==========  ==============================================
Clock      Period      Domain
=========  ==========  ==============================================
``clk``    1176 ps     partitions, spine datapath, MAC, NoC, credits
``hclk``   2000 ps     AHB-Lite target, asynchronous to ``clk``
shift      10 ns       both clocks while ``scan_en`` is 1
=========  ==========  ==============================================

2.2 Core reset
--------------

``rst_n`` resets the core domain. It takes effect at the second ``clk`` edge
after it falls, and it is released through a two-stage synchronizer followed
by one reset register. Let edge 1 be the first ``clk`` rising edge at which
``rst_n`` is high. A MAC RX beat, credit or load, or TX ready value sampled
on edge 4 or later is taken. One sampled on edge 3 or earlier is ignored.
While the core domain is in reset the outputs are as follows.

=====================  ==========================
Output                 Value during a core reset
=====================  ==========================
``macN_tx_valid``      0
``nocN_wr_valid``      0
``occ_request``        1
``ahb_*``              as in section 2.4
=====================  ==========================

After a core reset every sender is DISABLED with epoch 0, every queue is
empty, every count is 0, both valid bits of every grant-state word are clear,
the pool's free count is 0 and ``occ_request`` is 1. The fabric domain keeps
working. SRAM contents are not cleared and are never read as valid after a
reset (section 6.3).

2.3 Fabric reset
----------------

``hresetn`` resets the fabric domain (the AHB-Lite target). It is asserted
asynchronously and released through a two-stage synchronizer followed by one
reset register, so an AHB address phase sampled on the fourth ``hclk`` edge
after ``hresetn`` is seen high, or later, is taken. From the moment
``hresetn`` falls until it rises, ``ahb_hreadyout`` is high. A fabric reset
alone leaves all core traffic untouched. An access is handed to the core
domain at the end of its first data-phase cycle. A register access whose
request had already been handed over completes there exactly once, and the
fabric domain does not wait for its response. A write whose data phase a
fabric reset cuts before then is dropped, and the register keeps its old
value.

2.4 Register crossing and resets
--------------------------------

Register accesses cross from ``hclk`` to ``clk`` by a request toggle and an
acknowledge toggle, each through a two-flop synchronizer. Address, write
data and read data are held stable while a toggle is in flight. Neither
toggle is cleared by a reset. On a core reset the acknowledge toggle is
loaded with the synchronized request toggle, so that a pending request is
abandoned and can never be taken twice. A fabric reset leaves the request
toggle, the held address and the held data as they are.

The AHB target answers ERROR in these cases:

* the access starts while the core domain is in reset, or before the core
  domain's release has crossed into ``hclk`` (within 4 ``hclk`` edges of
  ``rst_n`` rising, an access may be served or refused);
* a core reset begins while the access is waiting for the core;
* a request from before a fabric reset is still in flight when the access
  starts (the target then answers ERROR rather than waiting).

2.5 Minimum reset lengths
-------------------------

Each reset must stay low long enough for both synchronizers and every
handshake it clears. The minimum lengths are given below.

=============  ===================================================
Reset          Minimum low time
=============  ===================================================
``rst_n``      16 ``clk`` cycles and 8 ``hclk`` cycles (20 ns)
``hresetn``    16 ``clk`` cycles and 8 ``hclk`` cycles (20 ns)
=============  ===================================================

In test mode (``test_mode`` = 1) the synchronizers are bypassed, so that
scan controls both resets from the pins.

3 Ports
=======

3.1 Top-level ports
-------------------

The ports of ``pte_top`` are listed below, with N from 0 to 3. Port N
belongs to partition ``u_portN``. All ports except the AHB-Lite group and
``hresetn`` are timed by ``clk``.

===================================  =====  =====  =========================================
Port                                 Dir    Width  Function
===================================  =====  =====  =========================================
``clk``                              in     1      core clock
``rst_n``                            in     1      core reset, active low
``hclk``                             in     1      fabric clock
``hresetn``                          in     1      fabric reset, active low
``scan_en``                          in     1      scan shift enable
``test_mode``                        in     1      test mode, resets bypass synchronizers
``scan_in``                          in     8      scan chain inputs
``scan_out``                         out    8      scan chain outputs
``macN_rx_valid``                    in     1      RX beat valid
``macN_rx_sop``                      in     1      first beat of a frame
``macN_rx_eop``                      in     1      last beat of a frame
``macN_rx_empty``                    in     6      unused bytes at the end of the eop beat
``macN_rx_error``                    in     1      frame error from the MAC
``macN_rx_data``                     in     512    RX beat
``macN_tx_valid``                    out    1      TX beat valid
``macN_tx_sop``                      out    1      first beat of a frame (equals valid)
``macN_tx_eop``                      out    1      last beat of a frame (equals valid)
``macN_tx_data``                     out    512    TX beat
``macN_tx_ready``                    in     1      TX beat accepted when high
``nocN_wr_valid``                    out    1      write request valid
``nocN_wr_ready``                    in     1      write request accepted when high
``nocN_wr_addr``                     out    48     byte address, 64-byte aligned
``nocN_wr_data``                     out    512    write data
``nocN_wr_be``                       out    64     byte enables
``occ_valid``                        in     1      occupancy update valid
``occ_load``                         in     1      update is an absolute free count
``occ_beats``                        in     16     freed beats, or the free count
``occ_request``                      out    1      pool waits for a load
``ahb_hsel``                         in     1      AHB-Lite select
``ahb_haddr``                        in     12     byte address
``ahb_htrans``                       in     2      transfer type
``ahb_hwrite``                       in     1      write
``ahb_hsize``                        in     3      transfer size
``ahb_hwdata``                       in     32     write data
``ahb_hready``                       in     1      bus ready
``ahb_hreadyout``                    out    1      target ready
``ahb_hresp``                        out    1      ERROR response
``ahb_hrdata``                       out    32     read data
===================================  =====  =====  =========================================

The MAC RX client has no ready, because the MAC cannot be stalled. While
``macN_rx_valid`` is low the other RX inputs are ignored, and
``macN_rx_empty`` is read only on an eop beat. The beats of a frame may be
separated by cycles with ``macN_rx_valid`` low. Beats without sop outside any
frame are ignored and counted nowhere. The TX client carries only one-beat
grant frames, so it has no empty or error signal. The MAC appends the frame
check sequence.

3.2 Partition ports
-------------------

The ports of ``pte_port`` are listed below. The MAC and NoC groups are those
of the top with the prefix ``mac_`` and ``wr_``. The spine-side group is
timed by ``clk`` and registered at both ends.

===================================  ======  =====  =========================================
Port                                 Dir     Width  Function
===================================  ======  =====  =========================================
``clk``                              in      1      core clock
``rst_n``                            in      1      synchronous reset from the spine, active low
``scan_en``, ``test_mode``           in      1      as at the top
``scan_in``, ``scan_out``            in/out  8      scan chains
``port_id``                          in      2      partition number, static
``mac_rx_*``, ``mac_tx_*``           in/out         MAC client, as ``macN_*``
``wr_valid``                         out     1      write request valid
``wr_ready``                         in      1      station can take a beat
``wr_addr``, ``wr_data``, ``wr_be``  out     624    write request
``pool_room``                        in      1      free count is at least reserve + 64
``pool_debit``                       out     1      one pick this cycle, 64 beats taken
``pool_return``                      out     14     beats given back this cycle
``reg_valid``                        in      1      register request
``reg_write``                        in      1      request is a write
``reg_addr``                         in      7      register word address
``reg_wdata``                        in      32     write data
``reg_ack``                          out     1      request done, one cycle
``reg_rdata``                        out     32     read data, with ``reg_ack``
===================================  ======  =====  =========================================

The spine sends at most one register request to a partition at a time and
waits for ``reg_ack``, which comes a fixed number of cycles later (section
12). ``pool_return`` carries the sum of every return of that cycle.

4 Frames
========

4.1 Common header
-----------------

Every PTE frame starts with the header below in its first beat. A frame
whose EtherType is not the PTE type is not a PTE frame. It is dropped and
counted in ``MALFORMED_COUNT``.

=======  =====  ===============================================
Bytes    Field  Value
=======  =====  ===============================================
0 to 5   DST    destination MAC address
6 to 11  SRC    source MAC address
12, 13   TYPE   0x88, 0xB5 (EtherType 0x88B5)
14       OP     0x01 ANNOUNCE, 0x02 DATA, 0x03 GRANT
15       SNDR   sender index, 0 to 63
=======  =====  ===============================================

RX frames are not filtered by address. A frame with SNDR of 64 or more is
from an unknown sender. It is dropped and counted in ``MALFORMED_COUNT``.

4.2 ANNOUNCE
------------

An announcement is one beat (sop and eop together) that carries one
descriptor in bytes 16 to 23. The other bytes are ignored.

4.3 DATA
--------

A data frame is one header beat followed by 1 to 64 payload beats. The
header beat has sop set and eop clear, and carries the fields below. Its
other bytes are ignored.

=========  =====  =====================================================
Bytes      Field  Value
=========  =====  =====================================================
16         EPOCH  epoch copied from the grant
18, 19     OFFS   offset of the first payload beat in the message
20         BEATS  payload beats, 1 to 64, copied from the grant
=========  =====  =====================================================

A sender sends exactly one data frame for each grant, with the grant's
EPOCH, OFFS and BEATS, in the order of the grants. Every payload beat is 64
bytes, except that ``mac_rx_empty`` gives the unused bytes at the end of the
eop beat.

4.4 GRANT
---------

A grant frame is one full beat on the TX client, with sop and eop set. Its
fields are listed below. Bytes 21 to 63 are zero.

=========  =====  =====================================================
Bytes      Field  Value
=========  =====  =====================================================
0 to 5     DST    {``REMOTE_PREFIX``, SNDR}: prefix in the upper 42 bits
6 to 11    SRC    ``LOCAL_MAC``
12, 13     TYPE   0x88, 0xB5
14         OP     0x03
15         SNDR   sender index
16         EPOCH  the sender's epoch at the pick
17         PORT   ``port_id``
18, 19     OFFS   offset of the first granted beat in the message
20         BEATS  granted beats, 1 to 64
=========  =====  =====================================================

4.5 Malformed frames
--------------------

A frame from a known sender is malformed if its opcode is not ANNOUNCE or
DATA, an announcement is not one beat, a data header has eop set, BEATS is 0
or more than 64, its payload ends before BEATS beats or goes on after them,
or ``mac_rx_error`` is set on any of its beats. A malformed frame is a
protocol error of its sender (section 6.4), except that a data frame of a
DISABLED sender, or whose EPOCH is not its sender's current epoch, is stale,
and its faults are not errors. The EPOCH is compared in the cycle in which the fault is seen, with
the epoch that every earlier event and the drops and adds of that cycle
leave (section 6.7). A frame whose header was accepted is therefore stale at
a fault seen after a command has advanced its sender's epoch, and a data
header right behind a frame whose fault halted its sender is compared with
the epoch that the halt left. A malformed data frame is cut at the first
beat where the fault is seen. Beats before it have landed, and that beat
and all later beats of the frame are dropped. A payload that goes on after
BEATS beats is seen at its first extra beat, so its BEATS beats land before
the sender is halted. A sop inside an open frame is a fault of the open
frame, seen at that beat, which starts the new frame. A data frame whose
BEATS payload beats end without eop is still open, so the next sop is such a
fault.

5 Descriptor and grant-state words
==================================

5.1 Descriptor
--------------

A descriptor is 64 bits, with the fields listed below.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
41:0       BASE      landing address in units of 64 bytes (byte address 47:6)
57:42      LENGTH    message length in beats, 1 to 65535
63:58      (spare)   ignored
=========  ========  =========================================================

An announcement with LENGTH 0 is malformed.

5.2 Grant-state words
---------------------

Each sender has two 64-bit words in the partition's register files, indexed
by sender. Word 0 is the grant side and word 1 the receive side. Their
layout is internal, and only their effect is specified. Word 0 holds the
current message's length, the offset of the next beat to grant and the
epoch. Word 1 holds the current message's landing base, length, the offset
of the next beat expected and the epoch. A word reads as its initial value
unless its valid bit is set and its stored epoch equals the sender's epoch.

6 Sender contexts
=================

6.1 States
----------

Sender contexts follow the rules for hardware-owned endpoint contexts of the
reference document *Host Resource Management* (section 2, Add and Drop
Flags, section 4, A Doorbell Is a Hint, Not a Command, and section 5, the
context state machine). Each sender is in one of
the four states below. Software reads the state through
``SENDER_STATUS`` and changes it only by commands.

======  ==========  ===================================================
Code    State       Meaning
======  ==========  ===================================================
0       DISABLED    not configured, frames are hints or stale
1       STOPPED     configured, no message announced since add or reset
2       RUNNING     announcements queued and granted
3       HALTED      a protocol error stopped it, waiting for a reset
======  ==========  ===================================================

6.2 Transitions
---------------

The transitions are listed below. Any other event leaves the state as it
is.

=====================================  ==============  ==============
Event                                  From            To
=====================================  ==============  ==============
add (command)                          DISABLED        STOPPED
drop (command)                         any             DISABLED
drop and add in one command            any             STOPPED
reset (command)                        HALTED          STOPPED
announcement                           STOPPED         RUNNING
protocol error                         STOPPED         HALTED
protocol error                         RUNNING         HALTED
=====================================  ==============  ==============

An add of a sender that is not DISABLED, without a drop, does nothing. A
reset of a sender that is not HALTED does nothing.

6.3 Epochs
----------

Each sender has an 8-bit epoch. Every add, drop, halt and reset that takes
effect advances the sender's epoch by one, clears the valid bits of both of
its grant-state words and empties its queue. A drop takes effect in every
state, so a drop and add in one command advances the epoch by two. The
epoch wraps from 255 to 0.

An epoch is never reused while a frame that carries it can still arrive.
One cycle advances an epoch by at most three (halt, drop and add), and a
sender is halted at most once between two commands and once after the
last, so n commands advance it by at most 3n + 1. Software therefore issues
at most 84 commands to a sender within the longest lifetime of a frame on
the link.

Writing ``EPOCH_BASE`` loads every sender's epoch with the written value.
After a core reset software must write it, before the first add, with a
value whose following epochs no frame still in flight can carry (for
example 128 above the last value used). Software writes ``EPOCH_BASE`` only
while every sender is DISABLED. A write while a sender is active makes that
sender's grants and data stale without returning its outstanding beats.
The epoch at the pick travels with the grant, the grant frame and the data
frame that answers it. A grant, debit, error or data frame whose epoch is
not the sender's current epoch is stale.

A RUNNING sender whose epoch such a write changes gets no further grant for
its current message. Grants picked before the write still leave with the
old epoch and count as outstanding. The outstanding beats, the link count
and the pool keep what the message took, since data of the old epoch whose
header is checked after the write is stale and lands nothing. A data frame
whose header was checked before the write still lands, and a fault in it is
an error of the sender. If none of the message's granted beats is
outstanding, the message ends, frees its queue slot, and the next
descriptor starts at offset 0 under the new epoch. Otherwise the message
stays until a drop or halt ends it and returns its beats as in section
7.2. Writing the value that a sender already holds changes nothing. No
cycle is fixed for the end of such a message.

6.4 Announcements, hints and errors
-----------------------------------

An announcement to a STOPPED or RUNNING sender is queued and the sender is
RUNNING afterwards. Announcements carry no epoch, so one sent before a drop
and add that arrives after it is queued for the new context. Software that
re-initializes a sender must allow for that, or wait until the sender's
earlier announcements have drained. An announcement to a DISABLED or HALTED sender is a
hint. It is dropped and counted in ``HINT_COUNT``. A ninth descriptor, while
eight are queued (section 7.2), is a protocol error.

A protocol error is one of: a malformed frame from a known sender, a ninth
descriptor, or a data frame with the current epoch that fails a check of
section 8.2. A protocol error of a STOPPED or RUNNING sender halts it and
counts in ``ERROR_COUNT``. A protocol error of a DISABLED or HALTED sender
only counts.

6.5 Commands
------------

A command is staged in the masks ``DROP_MASK``, ``ADD_MASK`` and
``RESET_MASK`` and applied by writing 1 to ``COMMAND``. It applies to every
sender of the port in one cycle. Drops come first and adds second, and
resets last. A halt that takes effect in the same cycle comes ahead of the
drops (section 6.7). The masks keep their values after the command.

6.6 Return of beats
-------------------

A drop or halt returns the sender's outstanding beats (granted and not yet
landed) to the pool and to the port's link count. Stale data is discarded
and counted in ``STALE_COUNT``, and returns nothing, because the drop or
halt that made it stale has already returned its beats. After any sequence
of commands and errors, once no grant is in flight, the pool and the link
count equal their values with no sender active, less the beats of grants
whose data has not yet landed.

6.7 Events in one cycle
-----------------------

Events for one sender that take effect in one cycle do so in the order
halt, command drops, command adds, sender reset, announcement. Each later
event sees the state that the earlier ones left. A ninth descriptor halts
its sender at the announcement's place in this order.

Any other protocol error, and a NoC drop of a frame's beats (section 8.3),
is judged in the cycle in which it is seen, against the state and epoch that the halt and
the command of that cycle leave, and before that cycle's sender reset. Its
halt takes effect in the next cycle, ahead of that cycle's command. For
example, an announcement in the cycle of a drop is a hint, a fault of a data
frame seen in the cycle of a drop and add is stale because the add advanced
the epoch, and a fault of a HALTED sender seen in the cycle of its reset
only counts. A halt therefore never reaches a sender's new context for a
frame of an earlier epoch. An error and a sender reset that take effect in
one cycle leave a RUNNING sender STOPPED, with its epoch advanced twice.

7 Grant scheduling
==================

7.1 Eligibility
---------------

A sender is eligible for a pick when all of the following hold:

* it is RUNNING and its current message has beats left to grant;
* it is not on its last chunk (a sender whose last chunk has been picked
  waits until its next message is loaded);
* its outstanding beats are at most 191.

The port picks only while ``pool_room`` is 1, its link count plus 64 is at
most ``LINK_LIMIT``, and its grant FIFO has room for every grant in flight.
Until its chunk size is known, each pick in flight counts as 64 beats in
its sender's outstanding count and in the link count, so that neither limit
can be passed by picks that are not yet computed. While ``TOKEN_SIZE`` stays
at 12 or less, the sender's count leaves picks in flight out, because five
chunks of at most 12 beats cannot take a count of 191 past 255. This starts
with the picks made in the sixth cycle after the register takes such a
value.

7.2 Messages
------------

A sender has at most one message in progress. Its next message is not
granted until every beat of the current one has landed and the next
descriptor is loaded into both grant-state words. Descriptors are taken
from the queue in the order of their announcements. A descriptor stays in
its queue slot until its message has landed. A message's slot is free for
an announcement that reaches ``macN_rx`` 8 or more cycles after the
message's last payload beat.

7.3 Weighted round robin
------------------------

One sender is picked in each cycle among the eligible ones, in one cycle
from flops only. Senders are served in index order, wrapping from 63 to 0.
The sender at the head of the order receives up to ``WEIGHT`` picks in a row
(a weight of 0 acts as 1) while it stays eligible, and the order then moves
to the next eligible sender. The length of a turn in progress when its
sender's ``WEIGHT`` is written is free, and later turns use the new weight.

7.4 Chunks
----------

Each pick grants one chunk of g = min(beats left, ``TOKEN_SIZE``) beats at
the message's next grant offset. A pick debits 64 beats from the pool at
once. When g is known, 64 - g beats are returned. A grant that is stale when
g is computed returns all 64 and sends no grant frame. So does a pick that
finds no beats left to grant, which can happen while the pick of a last chunk
is still in flight. Otherwise the
sender's outstanding count and the port's link count rise by g.

A write of ``TOKEN_SIZE`` applies to the picks made from the second cycle
after the register takes the new value. A pick keeps its size until g is
computed, so a write never changes a pick in flight.

8 Data landing
==============

8.1 Addresses
-------------

Payload beat i of a data frame with offset OFFS lands at byte address
((BASE + OFFS + i) mod 2^42) x 64. Its byte enables are all ones, except on
the eop beat, where the last ``mac_rx_empty`` bytes are disabled.

8.2 Checks
----------

A data header from a known sender is checked against the sender's state in
this order:

1. sender DISABLED, or EPOCH not current: stale, the frame is discarded and
   its payload beats (BEATS if its header is well formed, otherwise the
   beats received) count in ``STALE_COUNT``;
2. sender not RUNNING, OFFS not the next expected offset, BEATS more than
   the sender's outstanding beats, or OFFS + BEATS more than LENGTH:
   protocol error, the frame is discarded and the sender halted;
3. otherwise the frame is accepted, its beats land, and the sender's
   outstanding count and the link count fall by one for each landed beat.

When the last beat of a message lands, its queue slot is freed and the next
descriptor, if any, is loaded.

8.3 NoC backpressure
--------------------

Each port can hold 5 beats while ``wr_ready`` is low (its ``wr_*`` register
and four behind it), and the spine station holds 2 more. The NoC must keep ``nocN_wr_ready`` low for at most 4 cycles
in any 260 consecutive cycles. Under that rule no beat is ever dropped, at
full line rate. Beyond it, a beat that finds no room is dropped, the rest of
its frame is dropped, and every dropped beat counts in ``NOC_DROP_COUNT``.
The sender is halted if the frame's epoch is still current after the drops
and adds of the cycle in which the beat is dropped (section 6.7), and its
beats that did not land are returned with the halt. Such a halt does not
count in ``ERROR_COUNT``. Beats already issued stay written, and a beat is
never written in part. A later frame of the same sender whose header was
checked before the halt took effect (at most the next frame) still lands,
after the gap that the dropped beats left.

9 Occupancy pool
================

The pool in the spine holds the landing buffer's free beats. It adds the
credits from ``occ_*`` and the partitions' returns, and subtracts 64 for
each pick. Its free count is 16 bits. ``pool_room`` is 1 in a cycle when the
free count is at least ``POOL_RESERVE`` + 64 and no load is awaited.

After a core reset the free count is 0 and ``occ_request`` is 1. While
``occ_request`` is 1, incremental credits (``occ_valid`` with ``occ_load``
low) are ignored. A load (``occ_valid`` with ``occ_load`` high) while
``occ_request`` is 1 sets the free count to ``occ_beats`` and clears
``occ_request``. A load while ``occ_request`` is 0 is ignored. The memory
system answers each rise of ``occ_request`` with exactly one load of the
landing buffer's actual free count, counting beats still in the NoC and the
spine stations as used, and then resumes incremental credits. The memory
system sends this load so that it is sampled on edge 4 or later after
``rst_n`` rises (section 2.2). An earlier load is ignored and is not asked
for again. It sends no load at any other time, because an unasked load
still on its way at a core reset would be taken as the answer if it were
sampled on edge 4 or later.

Credits, returns and debits of one cycle are all applied in that cycle. The
memory system never reports more than 65,535 free beats, and under the
reserve rule the count never falls below 0, so the count needs no wrap or
saturation rule. The
debit loop L, from a pick to the first pick that sees its debit in
``pool_room``, is 3 cycles. The reset value of ``POOL_RESERVE``, 1,280
beats, covers the 4L - 1 = 11 chunks (704 beats) that four ports can pick
before their debits are seen. ``POOL_RESERVE`` must be at least 704.

10 Register map
===============

10.1 Access
-----------

Registers are 32 bits wide and are accessed by word transfers
(``ahb_hsize`` = 2) only. The address map is given below.

=================  ==========================================
Byte address       Space
=================  ==========================================
0x000 to 0x7FF     spine registers
0x800 + 0x200 x N  registers of port N, 128 words each
=================  ==========================================

A transfer of another size, with an address that is not a multiple of 4, or
to an address in the spine space that names no register, receives ERROR. An
address in a port's space that names no register reads as zero and ignores
writes. Writes to read-only registers are ignored and receive OKAY. All
registers are in the core domain and are reset by ``rst_n``. Register types
are RO (read only), RW (read and write), WO (write only, reads 0) and WC
(read only, cleared by any write). Bits outside a register's fields read as
0 and are ignored on writes. Accesses take wait states while
they cross into the core domain. IDLE and BUSY transfers receive a
zero-wait OKAY.

10.2 Spine registers
--------------------

The spine registers are listed below.

=======  ================  ====  ===========  ====================================
Offset   Name              Type  Reset        Fields
=======  ================  ====  ===========  ====================================
0x000    ``ID``            RO    0x50544531   identification
0x004    ``SCRATCH``       RW    0x00000000   no function
0x008    ``POOL_FREE``     RO    0            15:0 free count
0x00C    ``POOL_RESERVE``  RW    1280         15:0 reserve in beats (section 9)
0x010    ``POOL_STATUS``   RO    1            0 ``occ_request``
=======  ================  ====  ===========  ====================================

10.3 Port registers
-------------------

The registers of each port are listed below by word address (byte offset
divided by 4). Counters are 16 bits, stop at 0xFFFF and are cleared by any
write.

========  ======================  ====  ==========  ========================================================
Word      Name                    Type  Reset       Fields
========  ======================  ====  ==========  ========================================================
0x00      ``PORT_INFO``           RO    —           1:0 ``port_id``, 15:8 SENDERS (64)
0x01      ``TOKEN_SIZE``          RW    64          6:0 beats per chunk, 1 to 64 (others ignored)
0x02      ``LINK_LIMIT``          RW    1024        15:0 outstanding beats allowed
0x03      ``EPOCH_BASE``          RW    0           7:0 loads every sender's epoch
0x04      ``LOCAL_MAC_LOW``       RW    0           31:0 source MAC 31:0
0x05      ``LOCAL_MAC_HIGH``      RW    0           15:0 source MAC 47:32
0x06      ``REMOTE_PREFIX_LOW``   RW    0           31:0 prefix 31:0
0x07      ``REMOTE_PREFIX_HIGH``  RW    0           9:0 prefix 41:32
0x08      ``DROP_MASK_LOW``       RW    0           senders 31:0
0x09      ``DROP_MASK_HIGH``      RW    0           senders 63:32
0x0A      ``ADD_MASK_LOW``        RW    0           senders 31:0
0x0B      ``ADD_MASK_HIGH``       RW    0           senders 63:32
0x0C      ``RESET_MASK_LOW``      RW    0           senders 31:0
0x0D      ``RESET_MASK_HIGH``     RW    0           senders 63:32
0x0E      ``COMMAND``             WO    0           0 apply the staged masks
0x10      ``HINT_COUNT``          WC    0           15:0 hints dropped
0x11      ``STALE_COUNT``         WC    0           15:0 stale payload beats
0x12      ``ERROR_COUNT``         WC    0           15:0 protocol errors
0x13      ``NOC_DROP_COUNT``      WC    0           15:0 beats dropped for backpressure
0x14      ``GRANT_COUNT``         WC    0           15:0 grant frames sent
0x15      ``LANDED_COUNT``        WC    0           15:0 beats issued to the NoC
0x16      ``MALFORMED_COUNT``     WC    0           15:0 frames of no PTE type or unknown sender
0x17      ``LINK_COUNT``          RO    0           15:0 outstanding beats of the port
0x18      ``SENDER_SELECT``       RW    0           5:0 sender shown in ``SENDER_STATUS``
0x19      ``SENDER_STATUS``       RO    0           1:0 state, 15:8 epoch, 23:16 outstanding, 27:24 queued
0x20+k    ``WEIGHT_k``            RW    0x11111111  4 bits for each of senders 8k to 8k+7, k = 0 to 7
========  ======================  ====  ==========  ========================================================

11 Idle
=======

At idle the links are up and carry only idle, so ``mac_rx_valid`` is low,
while the RX data lines may change. ``macN_tx_ready`` is high, no
announcement arrives and the AHB bus is quiet. The wide registers of the RX,
landing and TX paths and the stations are clock-gated by their valid
signals, so that they do not switch at idle.

12 Pipeline and latencies
=========================

12.1 Fixed latencies
--------------------

The fixed latencies below hold without contention. The bound is the
requirement's, the design value is what the design gives.

=============================================  ===========  =====  ======
Path                                           Figure       Bound  Design
=============================================  ===========  =====  ======
payload beat at ``macN_rx`` to its write       data         10     6
request at ``nocN_wr``
credit or load at ``occ_*`` to the pick that   occupancy    5      3
sees it
announcement at ``macN_rx`` to the first beat  grant        12     8
of its grant at ``macN_tx``
grant pick among 64 senders                    pick         1      1
pick to its grant frame at ``macN_tx`` (D)                         4
debit loop L                                                       3
=============================================  ===========  =====  ======

The occupancy figure is measured at the pins as the delay from a credit
that gives room to the first grant frame, less D.

12.2 Pipeline stages
--------------------

The register stages of the three paths are listed below, from the sampling
edge of the input.

=====  ===================  ============================  ========================
Edge   Data path            Grant path                    Occupancy path
=====  ===================  ============================  ========================
1      RX register          RX register                   credit register
2      classify             classify                      pool free and room
3      word 1 read          context, queue, word load     partition input register
4      address and check    eligibility, pick in cycle 4  pick in cycle 3
5      ``wr_*`` register    pick register
6      station register     word 0 read
7                           grant compute
8                           TX register
=====  ===================  ============================  ========================

A register request is acknowledged 3 cycles after ``reg_valid`` is sampled
by the partition.

13 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given below. Where the order is free, the outcome holds for either order.

=============================================  ======================================================
Requests                                       Outcome
=============================================  ======================================================
command, error, reset, announcement for one    applied in that order in one cycle (section 6.7)
sender in one cycle
command and a grant of the same sender in      the grant is stale and returns its 64 beats
flight
pick of a sender whose word 0 update is in     the pick sees the newest word, from every update in
flight                                         flight, including a write on its read's own edge
announcement write and descriptor read on one  the write wins, the read waits for a free cycle; the
queue bank                                     order of each sender's descriptors is kept
two data frames of one sender back to back     the second is checked against the state that the
                                               first left
credit, returns and debits in one cycle        all applied in that cycle (section 9)
load and debits or returns in one cycle        the free count becomes ``occ_beats`` plus the
                                               returns less the debits of that cycle
register write from AHB and a hardware         the hardware update of a counter wins over a clear
update of a counter in one cycle               in the same cycle
``COMMAND`` write while grants are in flight   a grant not yet computed is stale and is not sent; a
                                               grant already computed is sent, and its data is stale
AHB access during a core reset                 ERROR (section 2.4)
AHB access at the edge of a fabric reset       taken or ignored; if taken and handed to the core,
                                               it completes there exactly once, and a write cut
                                               before then leaves its register unchanged
                                               (section 2.3)
two ports picking in one cycle                 both debits are applied; the reserve covers the
                                               unseen picks
=============================================  ======================================================
