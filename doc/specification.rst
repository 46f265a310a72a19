.. ============================================================================
.. specification.rst             Mintaka-PTE design specification
.. ============================================================================

======================================
Mintaka-PTE design specification
======================================

Mintaka-PTE is the receive side of a pull-transport engine serving four
400GbE ports of a scale-up Ethernet endpoint. Senders announce the messages
that they want to write into this accelerator's memory. The engine answers
with grants, each a pull token for one chunk, paced by the landing buffer's
free space and by each link's occupancy. The granted data frames land as
512-bit memory writes on four NoC write ports. The design is built in ASAP7
for a core clock of 850 MHz.

What is seen at the ports and registers is given in the interface
specification (doc/interface.rst), which this document follows and does not
repeat. Section numbers of that document are quoted as "interface section n".

1 Design
========

The design has two levels. The port partition ``pte_port`` is hardened once
and placed four times, the east pair mirrored. The top ``pte_top`` holds the
spine logic (register access, clock-domain crossing, context commands, the
occupancy pool and the NoC output stations) and the four partition
instances. The levels are listed below with the planned cell counts.

=========  ============  ======================  ============  ==========================================
Level      Module        Instances               Own cells     Macros
=========  ============  ======================  ============  ==========================================
Partition  ``pte_port``  ``u_port0`` to          24,000        2 ``fakeram_256x64``,
                         ``u_port3``                           2 ``fakeregfile_64x64``
Top        ``pte_top``   1                       20,000        none
Total                                            116,000       16
=========  ============  ======================  ============  ==========================================

The requirements estimate the top's own logic at 15,000 cells, without the
buffer that sign-off needs at every switching top-level port. Counted from
its parts, the top is planned at 20,000 cells, and its regions are sized for
that figure. The stations take 7,500 (5,000 flops and 2,500 multiplexers),
the port buffers about 6,800 (1,038 MAC and 626 NoC pins for each port, and
86 AHB-Lite, 19 credit and 18 test pins), and the register access, crossing,
router, command path and pool about 5,700.

The sizing parameter ``SENDERS`` is 64 senders per port. The requirements
allow 32 to 96, with the memory depths following. At 64 senders the eight
descriptors of every sender fill two 256x64 single-port banks, and one
grant-state word per sender fills each 64x64 1R1W register file. The kit has
no 64-bit 1R1W register file of 32 or 96 words and no 384-word single-port
bank, so 64 is the only value in the range that maps onto whole macros, and
the hardened build keeps it. Per-port throughput does not depend on the choice.
Where the first synthesis gives a cell count far from the plan, the planned
figure is replaced by the measured one (section 12.4). The RTL is never
padded or trimmed to reach a count.

2 Clocks, resets and modes
==========================

2.1 Clocks and corners
----------------------

The clocks are listed below. The clock names are the port names.

==========  =============  ==========  =============================================
Clock       Port           Period      Domain
==========  =============  ==========  =============================================
Core        ``clk``        1176 ps     partitions, spine datapath, MAC and NoC
                                       interfaces, credits, pool, context commands
Fabric      ``hclk``       2000 ps     AHB-Lite target, asynchronous to ``clk``
Scan shift  both           10 ns       every scan flop while ``scan_en`` is 1
==========  =============  ==========  =============================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode. Setup
is signed off at SS (0.63 V, 100 C), and hold at SS and FF, each with 5%
on-chip variation. The SRAM macros have a typical view only, so every figure
that includes them is an estimate.

2.2 Modes
---------

The design has two modes, each with its own SDC. In ``func`` mode
``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``
mode both clocks run at 100 MHz and ``test_mode`` is held at 1. In that
mode ``scan_en`` is timed as an input against the shift clock, with the
shift budget of 3000 ps of the 10 ns cycle, at both levels, so that its
paths to the scan flops and to the clock gates' test enables are checked.
Full scan is used, so every flop except those of the reset and CDC
synchronizers is a scan flop.

2.3 Resets
----------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each is
released through a ``pte_reset_sync`` and one reset register in the spine.
``hresetn`` is asserted asynchronously and acts at once. ``rst_n`` takes
effect at the second ``clk`` edge after it falls, because it passes through
the reset register. The partitions receive a registered synchronous reset
from the spine, because the ASAP7 scan flops have no asynchronous reset. In
test mode the synchronizers are bypassed, so that scan controls both resets
from the pins.
During a fabric reset ``ahb_hreadyout`` is high, and a write cut before its
request leaves for the core is dropped (interface section 2.3).

A reset of one domain leaves the other domain working. During a core reset
the MAC TX and NoC outputs are idle, ``occ_request`` is 1, and RX beats,
credits, loads and TX ready are ignored. The state after a core reset is
given in interface section 2.2. The minimum low time of each reset is 16
``clk`` cycles and 8 ``hclk`` cycles (20 ns), long enough for both
synchronizers, the reset register, and the register handshake that the
reset must clear.

2.4 Register crossing
---------------------

The only clock-domain crossing is the register path between ``hclk`` and
``clk``. A request toggle in the fabric domain and an acknowledge toggle in
the core domain each pass through a ``pte_sync``. Address, write data and
read data are held stable while a toggle is in flight. Neither toggle is
cleared by a reset. On a core reset the acknowledge toggle is loaded with
the synchronized request toggle, so that a pending request is abandoned and
never taken twice. A fabric reset leaves the request toggle and the held
words as they are, so that a request already handed over completes in the
core exactly once. The cases in which the AHB target answers ERROR are
listed in interface section 2.4.

3 Partition units and pipeline
==============================

3.1 Units
---------

The partition units are listed below, one module per file. SRAMs, clock
gates and synchronizers are instantiated only through the wrappers
``pte_sram_256x64``, ``pte_rf_64x64``, ``pte_clock_gate``, ``pte_sync`` and
``pte_reset_sync``.

==========================  =====================================================
Module                      Function
==========================  =====================================================
``pte_rx_parser``           RX register on the MAC client, classification of
                            announcement, data header, payload and malformed
                            beats, field extraction
``pte_sender_context``      state, epoch, outstanding beats, picks in flight,
                            valid bits and queue pointers of every sender in
                            flops; commands, errors, resets and hints
``pte_announce_queue``      eight descriptors per sender in two
                            ``fakeram_256x64`` banks, kept until their message
                            has landed
``pte_grant_scheduler``     weighted round-robin pick among 64 senders in one
                            cycle, from eligibility flops
``pte_grant_state``         word 0 (grant side) and word 1 (receive side) of
                            every sender in two ``fakeregfile_64x64``, with the
                            bypass of every update in flight
``pte_grant_builder``       four-entry grant FIFO, grant frame, TX output
                            register, ``mac_tx_ready`` backpressure
``pte_write_issuer``        landing of accepted beats, address and byte
                            enables, five beats of buffering, registered
                            ``wr_*`` outputs
``pte_port_regs``           register target, configuration, command staging,
                            counters and sender status
==========================  =====================================================

3.2 Grant path
--------------

The grant path is counted in ``clk`` edges from the edge that samples the
announcement at the MAC pins (interface section 12.2). The announcement is
registered at edge 1 and classified at edge 2. At edge 3 the descriptor is
written into its queue bank and, when its sender has no message in
progress, loaded into both grant-state words straight from the classify
register, so that no SRAM read lies on this path. The eligibility flops are
set at edge 4, the pick is made in cycle 4 from flops only, and the pick is
registered at edge 5 together with ``pool_debit``. Word 0 is read at edge
6, the chunk is computed and registered at edge 7, and the grant frame is
presented from the TX register at edge 8. The pick-to-TX depth D is 4
cycles.

The direct load at edge 3 needs a cycle in which the words are free of a
held read and a verdict write, no command applies, no sender halts on an
error, no earlier load is waiting, the sender's queue is empty and its
descriptor not yet loaded, and no held pick belongs to the same sender.
Otherwise the descriptor takes the queue path and is loaded from its slot
later, so that the decision rests on flops. Grants of such a message leave
later than edge 8.

A sender may be picked again while its word 0 update is still in the
pipeline. The scheduler and the grant state then take the newest word from
every update in flight, including a write on the read's own edge, because
the 1R1W macro returns no defined data for a read and a write of one address
on one edge. The offset and size of a chunk are fixed by its pick, so a
sender whose remaining beats are all covered by picks in flight is not
eligible (section 4.5).

Grants wait in a four-entry FIFO in front of the TX register. The pick is
enabled only while the FIFO has a free entry for every grant that can be
past the pick, so that a grant is never lost while ``mac_tx_ready`` is low.
When the FIFO is empty and the TX register is free, a grant goes straight to
the TX register.

3.3 Data path
-------------

A data header is registered at edge 1 and classified at edge 2. Word 1 of
its sender is read at edge 3, and the checks of interface section 8.2 are
registered at edge 4, one cycle before the first payload beat needs them.
Payload beats pass two issuer stages, the ``wr_*`` register at edge 5 and
the station register in the spine at edge 6. The write issuer holds 5 beats
while ``wr_ready`` is low (the ``wr_*`` register is one of them).

3.4 Announcement queue
----------------------

Each sender owns eight slots, four in each bank. RX announcements cannot be
stalled, so an announcement write always wins its bank, and a descriptor
read that meets it waits one cycle. A descriptor stays in its slot until its
message has landed. Since a sender has at most one message in progress, the
next descriptor is read into both words only after the current message has
landed, and this read is off the pick path.

4 Sender contexts and the pull protocol
=======================================

4.1 Contexts and commands
-------------------------

Sender contexts follow the rules for hardware-owned endpoint contexts in the
reference document *Host Resource Management*: the drop flags are applied
before the add flags, so that a sender in both masks is re-initialized in
one command (section 2, Add and Drop Flags), a doorbell to a context that is
not ready is only a hint, and each context is in one of four states, of
which three move no data (section 4, A Doorbell Is a Hint, Not a Command).
The engine differs from that reference in three points:

* the sender reset is part of the same command as drop and add, applied
  from a third mask;
* events of one sender that meet in one cycle are applied in sequence, each
  seeing the state that the earlier ones left (section 4.2), where the
  reference lets only the first event of its priority chain take effect
  (section 5, What We Are Building);
* every mask bit names a sender, and no bit has a special meaning.

The states and transitions are given in interface sections 6.1 and 6.2. An
add of a sender that is not DISABLED, and a sender reset of a sender that is
not HALTED, change nothing, not even the epoch. A drop always takes effect.

4.2 Events in one cycle
-----------------------

Events of one sender in one cycle are applied in this order: the halt of
an error judged in the cycle before, the command's drops and then its adds,
the command's sender resets, and last the announcements. Data checks, frame
faults and NoC drops are judged in the cycle in which they are seen, after
that cycle's halt, drops and adds and before its resets, and the halt they
call for is applied in the next cycle. A faulty data header is also judged
after a halt that its cycle calls for its own sender, by the fault of the
open frame that its sop ends or by a NoC drop, since a well-formed header's
check in the next cycle sees that halt. A data frame that would fail them in
the cycle of a drop and add therefore carries an old epoch, is stale and
halts nothing, and a halt is never applied to a context newer than the
frame that caused it. An error and a sender reset that take effect in one
cycle leave a RUNNING sender STOPPED, with its epoch advanced twice.

4.3 Epochs
----------

Each sender has an 8-bit epoch. Every drop, every add that takes effect,
every halt and every sender reset that takes effect advances it by one,
clears both grant-state valid bits and empties the sender's queue. A drop
and add in one command therefore advance it by two. The epoch at the pick
travels with the grant, the debit, the grant frame and the data frame that
answers it. A grant, debit or data frame whose epoch is no longer the
sender's is stale.

A word of the grant state reads as its initial value unless its valid bit
is set, which its first write-back does, and the epoch stored in it equals
the sender's. A core reset clears every valid bit and sets every epoch to 0.
Before the first add after a core reset, software writes ``EPOCH_BASE``
with a value v such that no grant or data frame still in flight carries v +
1 or a later value that the senders will reach before those frames have
drained. An 8-bit epoch does not detect a frame that is older than 255
epoch advances of its sender, so software does not cycle one sender that
often within the network's flight time. ``EPOCH_BASE`` is written only while
every sender of the port is DISABLED, because a write at another time makes
the outstanding beats of active senders stale without returning them.

4.4 Announcements, hints and protocol errors
--------------------------------------------

An announcement to a STOPPED or RUNNING sender is queued and leaves it
RUNNING. An announcement to a DISABLED or HALTED sender is a hint, dropped
and counted. A ninth descriptor, a malformed frame from a known sender, and
a data frame of the current epoch that fails the checks are protocol errors.
A protocol error halts a STOPPED or RUNNING sender and only counts for a
DISABLED or HALTED one. A malformed data frame whose EPOCH is not current is
stale (interface section 4.5).

4.5 Scheduling
--------------

A sender is eligible when it is RUNNING, its current message has beats that
no pick has covered, and its outstanding beats plus 64 for each of its picks
in flight are at most 191. For chunks of 12 beats or less the picks in
flight are left out of this sum, since five such chunks from 191 stay within
255. This check is taken only once ``TOKEN_SIZE`` has been 12 or less in
each of the last five cycles, so that no pick of a larger size is still in
flight. The port picks only while ``pool_room`` is 1, its grant FIFO has
room, and its link count plus 64 for each of its picks in flight, plus 64,
is at most ``LINK_LIMIT``. Counting picks in flight at 64
beats keeps every sender's outstanding count within 255, the width of its
``SENDER_STATUS`` field, and the link count within ``LINK_LIMIT``, even when
one sender is picked in consecutive cycles.

The weighted round robin serves senders in index order, wrapping from 63 to
0 and starting at sender 0 after a reset. The sender at the head of the
order receives up to its ``WEIGHT`` picks in a row (a weight of 0 acts as 1)
while it stays eligible, and the head then moves to the next eligible
sender. Weights count picks, not cycles.

A pick takes one chunk of g = min(beats left, ``TOKEN_SIZE``) beats at the
message's next grant offset and debits 64 beats from the pool. When the
chunk is computed, 64 − g beats are returned and the sender's outstanding
count and the link count rise by g. A pick that is stale when its chunk is
computed returns all 64 beats and sends no grant frame.

The size of a chunk is the ``TOKEN_SIZE`` that its pick's eligibility was
checked with, which the register held two cycles before the pick. It
travels with the pick to the chunk computation, so a later write never
changes a pick in flight and never passes the room that the check counted
on. The chunks of the message still to pick are counted in the same size,
so that a sender is left with no chunk to pick only when its last grant
takes every beat.

4.6 Landing
-----------

A data frame is checked in the order of interface section 8.2: stale first,
then protocol error, then accepted. While a sender has one message in
progress, the check of OFFS + BEATS against LENGTH is implied by the offset
and outstanding checks and is kept as a guard. Beats land at ((BASE + OFFS
+ i) mod 2^42) x 64 with all byte enables set, except on the eop beat, where
the last ``mac_rx_empty`` bytes are disabled. A frame that is cut lands the
beats before the fault. A payload whose beat BEATS has no eop is seen at the
next beat, whether an extra beat or a sop, so all BEATS beats land. An extra
beat is the first one dropped, and a sop starts its own frame. When the last
beat of a message lands, its slot is freed and the next descriptor, if any,
is loaded.

4.7 Returns of beats
--------------------

A drop or halt returns the sender's outstanding beats to the pool and to the
link count. Stale data returns nothing, because the drop or halt
that made it stale has already returned its beats. Returns of drops and
halts pass one pipelined adder of fixed depth, and every return of a cycle
is summed into ``pool_return``.

4.8 NoC drops and counters
--------------------------

Beyond the stall limit of interface section 8.3, a beat that finds the
port's buffer full is dropped, the rest of its frame is dropped, every
dropped beat counts in ``NOC_DROP_COUNT``, and the sender is halted if the
frame's epoch is still current after the drops and adds of that cycle. The
halt returns the frame's beats that did not land. It is not a protocol error
and does not count in ``ERROR_COUNT``.

Counters are 16 bits, stop at 0xFFFF and are cleared by any write (type WC).
Reads do not clear them. An increment in
the cycle of a clearing write wins, and the counter then holds that
increment.

5 Spine and occupancy pool
==========================

5.1 Spine regions
-----------------

The spine is top-level logic in two regions. The vertical spine between the
west and east partitions holds, from north to south, the AHB-Lite target
and fabric-side registers, the register crossing, the core-side register
router and context-command path, the reset synchronizers and reset
registers, and the clock trunk. The south strip under the partitions holds
the four NoC output stations ``pte_noc_station`` (two entries of 625 bits
each, above their NoC pins), the credit register and the occupancy pool
``pte_occupancy_pool``.

5.2 Pool
--------

The pool counts the landing buffer's free beats in 16 bits. Credits from
``occ_*`` and the partitions' returns add to it, and each pick subtracts 64.
Credits, returns and debits of one cycle are applied together. The pool
register drives ``pool_room`` to each partition, which is 1 when the free
count is at least ``POOL_RESERVE`` + 64 and no load is awaited.

The debit loop L is the time from a pick to the first pick that sees its
debit in ``pool_room``. A pick in cycle p drives ``pool_debit`` from the
partition's output register at edge p + 1, the pool applies it at edge p +
2, the partition input register takes the new room at edge p + 3, and the
pick in cycle p + 3 sees it, so L is 3 cycles. A pick cannot see the picks
of the two cycles before it, nor those of the other three ports in its own
cycle. The reserve therefore covers 4L − 1 = 11 chunks (704 beats), and the
reset value of ``POOL_RESERVE``, 1,280 beats, leaves 576 beats of margin.
Software never sets it below 704 (interface section 9).

5.3 Load exchange
-----------------

After a core reset the free count is 0 and ``occ_request`` is 1, because
the pool no longer knows how much of the landing buffer holds beats written
before the reset. Incremental credits are ignored while ``occ_request`` is
1. The memory system answers with one load of its actual free count, which
sets the count and clears ``occ_request``. ``occ_request`` rises at the
second ``clk`` edge of the reset, but a load sampled before edge 4 after
``rst_n`` rises is ignored like any occupancy input and is not asked for
again, so the memory system sends its answer to be sampled on edge 4 or
later (interface section 2.2). A load while ``occ_request`` is 0 is
ignored, since the memory system cannot see the debits in flight. No pick is
possible before the load.

6 Latency budget
================

The fixed latencies are counted in ``clk`` edges between a value at one set
of pins and its effect at the other, without contention. The budget is
listed below against the requirement's bounds.

==============================  =====  ===================================================  ======  ======
Path                            Bound  Stages                                               Design  Margin
==============================  =====  ===================================================  ======  ======
MAC RX payload beat to NoC      10     RX register, classify, two issuer stages (word 1     6       4
write request                          read and check for the header), ``wr_*`` register,
                                       station register
Credit or load at the south     5      credit register, pool free and room register,        3       2
pins to every scheduler                partition input register, pick
Announcement to first grant     12     RX register, classify, queue write and word load,    8       4
TX beat                                eligibility and pick, pick register, word 0 read,
                                       grant compute, TX register
Grant pick among 64 senders     1      pick                                                 1       0
==============================  =====  ===================================================  ======  ======

The testbench's latency run prints ``FIGURE data_latency_cycles``,
``FIGURE occupancy_latency_cycles`` and ``FIGURE grant_latency_cycles``. The
occupancy figure is measured at the pins as the delay from a credit that
gives room to the first grant frame, less D.

7 Floorplan
===========

The die is a rectangle with a vertical spine and two partitions stacked on
each side. The far partitions are north, the near ones south, and the east
pair is the same partition mirrored about the Y axis (MY). The figure below
shows the plan with the estimated sizes of section 11.

::

                  north edge: ahb_*, hclk, hresetn, clk, rst_n, scan_*, test_mode
     +-------+---------------------+----------+---------------------+-------+
     |       | u_port1 (R0)  far   |          | u_port3 (MY)  far   |       |
     | mac1  | macros along north  |  spine   | macros along north  | mac3  |
     |       | 114.0 x 110.7 um    |  16 um   | 114.0 x 110.7 um    |       |
     | west  +---------------------+  AHB,    +---------------------+ east  |
     | strip |  channel 10 um      |  CDC,    |  channel 10 um      | strip |
     | 8 um  +---------------------+  router, +---------------------+ 8 um  |
     |       | u_port0 (R0)  near  |  cmds,   | u_port2 (MY)  near  |       |
     | mac0  |                     |  resets, |                     | mac2  |
     |       |                     |  clock   |                     |       |
     +-------+---------------------+----------+---------------------+-------+
     | south strip: stations 1, 0 by bit | pool | stations 2, 3 by bit       |
     +-----------------------------------------------------------------------+
       south edge:  noc1_*, noc0_* by bit | occ_* | noc2_*, noc3_* by bit

Each partition has pins on three sides in its own R0 view. The outer (west)
edge carries ``mac_rx_*`` and ``mac_tx_*`` on M4 and M6, the south edge
``wr_*`` on M5, and the inner (east) edge ``clk``, ``rst_n``, ``pool_*``,
``reg_*``, ``port_id`` and the scan ports on M4 and M6. The north edge has
no pins. The partition width is a multiple of 1.728 um, and the mirrored
copies are placed with their origin at x = 0.024 mod 0.048 um, so that
mirrored M5 pins fall on the top's tracks. The placement script checks that
every pin of every copy is on a track. The partition's Liberty views give
every signal input the kit cells' slew limit of 320 ps, which the timing
model does not carry by itself, so that the top's electrical check judges
the slew that the top brings to the partition.

The four macros stand in a row along the partition's north edge with their
pins toward the logic, the grant-state pair next to the scheduler. The
channels between stacked partitions are plain (no cells) and 10 um wide.
The west and east strips hold only the MAC port buffers.

The two NoC write ports of a column share the column's span of the south
edge bit by bit. Each ``nocN_wr_*`` pin lies on an M5 track within 0.6 um of
the partition's ``wr_*`` pin of the same name, the near port's pin first,
clear of the top's M5 straps and of the partitions' own pin tracks. The two
stations of the column share one placement region, so that each station
register stands between its partition pin and its NoC pin. The far and
near write buses therefore run straight down, and no write bus turns in
the south strip. The ``occ_*`` pins stay on the spine's span.

8 Bus plan
==========

Every long bus is planned below. Repeater counts are estimates until the
layout gives them, and flat timing with the extracted parasitics of both
levels confirms every row. The partition port budgets are derived from this
plan and the top's port budgets.

======================  ===========  ============================================  ========  ==========================  ============  ===================
Bus                     Width        Route and layer                               Stations  Repeaters                   Feedthrough   Cycles
======================  ===========  ============================================  ========  ==========================  ============  ===================
Far write port          625 out,     south pins on M5, up to M7 in the channel,    1         none over the partition     none          1 to the station,
(``u_port1``,           1 in         M7 over the near partition, down into the               (about 132 um of M7,                      0 from the station
``u_port3``)                         south strip                                             estimated under 40 ps);                   to the pins
                                                                                             port buffer at the pin
Near write port         625 out,     south pins on M5 straight into the strip      1         port buffer at the pin      none          as the far port
(``u_port0``,           1 in
``u_port2``)
Pool room               1 per port   pool register in the strip, spine on M5 and   0         in spine rows, up to        none          1
                                     M7 to each inner edge                                   250 um to the far ports
Debits and returns      15 per port  inner edge to the pool register               0         in spine rows               none          1
(``pool_debit``,
``pool_return``)
Register bus            41 in,       register router to each inner edge            0         in spine rows               none          1 each way
                        33 out
                        per port
Occupancy credits       18 in,       south pins to the credit register             0         port buffer only            none          0 (sampled at
                        1 out                                                                                                          edge 1)
MAC RX and TX           1,038        die edge, strip port buffer, outer edge on    0         port buffer only            none          0 (first register
                        per port     M4 and M6                                                                                         in the partition)
======================  ===========  ============================================  ========  ==========================  ============  ===================

M7 is the top's own routing layer over the partitions, so the far write
buses need no feedthrough. A feedthrough would exist in all four instances
and take 626 M5 tracks in each. The far bus is an unbuffered M7 wire of
about 132 um (1.65 kOhm and 19 fF from the platform's per-micron values,
about 12 ps of wire delay), driven by the partition's output and received by
the station register within one cycle. A far net that the global route
sends round the near partition, through a strip or the spine, gets one
repeater there, level with the near partition's middle, so that its slew
stays within the limit.

9 Ports
=======

The top-level ports and the partition ports, with their directions, widths,
frames and registers, are given in interface section 3. The port groups and
their budgets are summarized below. The sign-off limits key on these
prefixes.

=====================  ============================  ==================  ======  =========================
Interface              Top ports                     Partition ports     Clock   External budget
=====================  ============================  ==================  ======  =========================
MAC client (N = 0-3)   ``macN_rx_*``, ``macN_tx_*``  ``mac_rx_*``,       clk     470 ps in and out
                                                     ``mac_tx_*``
NoC write (N = 0-3)    ``nocN_wr_*``                 ``wr_*``            clk     590 ps
Occupancy credits      ``occ_*``                     none                clk     590 ps
AHB-Lite               ``ahb_*``                     none                hclk    0.9 ns
Spine side             none                          ``pool_*``,         clk     derived from the bus plan
                                                     ``reg_*``,
                                                     ``port_id``
Test                   ``scan_en``, ``test_mode``,   same                both    shift mode budget
                       ``scan_in``, ``scan_out``
Clocks and resets      ``clk``, ``rst_n``,           ``clk``, ``rst_n``
                       ``hclk``, ``hresetn``
=====================  ============================  ==================  ======  =========================

10 Physical plan
================

10.1 Layers and power grid
--------------------------

The partition routes on M1 to M6, and the top on M1 to M7, with M8 and M9
for power only. The partition grid has M1 and M2 rails and M5 and M6 straps,
with its supply pins on M6. The top grid is an M8 and M9 mesh, fed at bump
points on M9, which are the IR sources. It reaches the partitions' M6 pins
through M7 straps and via stacks placed between the bus tracks. The M7
pitch (10.4528 um) is the distance between the two columns' partition
centres divided into 15, with a VDD and VSS pair on each centre, so that
the mirrored east partitions meet the same straps as the west ones. The mesh
straps are 1.6 um wide, close to the 2 um maximum width of M8 and M9, and
repeat every 7.2 um, so that each 16 um bump pad lands on two straps of its
net. The bumps stand on a grid of 43.2 by 40 um, VDD and VSS alternating.

Static IR drop is at most 3% per rail, shared as 1.0% in the partition and
2.0% at the top, since the drops of the two levels add. The analysis takes
3.0 mW for each 256x64 macro and 2.0 mW for each 64x64 1R1W macro (10 mW per
partition), and these figures are estimates.

10.2 Threshold voltages
-----------------------

Flops, clock buffers, clock gates and repair buffers are LVT. Logic may use
LVT or SLVT, and SLVT stays at most 35% of cells at each level. After
routing, the partition's threshold-swap stage gives SLVT twins to the logic
cells of paths within 5 ps of setup at SS, and to a clock leaf buffer whose
pins exceed 57 ps of slew at TT, against the 60 ps limit. The twins share
every pin and wire with the LVT cells. Run P20 swapped 20 logic cells and
one leaf buffer. The top's swap takes the logic cells of paths within 25 ps
of setup at SS, since the partitions' views time the pool debit more kindly
than the flat netlist does. Run T17 swapped 81 cells.

10.3 Clock gating
-----------------

Every wide register group is clock-gated by its valid, with one
``pte_clock_gate`` at the root of the group and its test enable on
``scan_en``. The groups are the RX register, the classify register, the
write issuer's stages and buffer, the grant FIFO, the TX register and the
station entries. The sender context flops and the configuration registers
are gated by their write enables in the same way. At idle (links up with
idle frames, no announcements, AHB quiet) the clock then reaches only the
control flops, so that standard-cell power stays at most 15% of full load.

10.4 Scan
---------

Each level has eight scan chains. The partition's flops are swapped to scan
flops and stitched on the placed database, and ``scan_out`` is tied low in
the RTL until then. Each partition chain covers one eighth of the flops,
taken in bands from south to north. Within windows of 10 um along its band
it links the flops of one clock net in turn, because neighbouring flops on
different gated clocks would need hold delay between them. At the top the eight chains each run through the spine
and the four partitions. A chain leaves each partition through a lockup
latch in front of its ``scan_out`` and leaves the spine segment through a
lockup latch in front of the next partition's ``scan_in``, because the
partition and top clock trees have different insertion delays.

11 Sizes and margins
====================

11.1 Partition
--------------

The partition outline is derived from the cell estimate at 53% utilization
(standard cells and macros over the core). Flops are counted at the area of
their scan twin. The flop count is estimated from the register widths
below.

=================================================  =======
Flop group (estimate)                              Flops
=================================================  =======
RX and classify registers                          1,120
Write issuer stages, buffer and ``wr_*`` register  3,660
Grant FIFO and TX register                         840
Sender context (64 senders, about 36 bits each)    2,300
Configuration registers and counters               750
Pick, grant and check pipeline                     350
Total                                              9,020
=================================================  =======

The area follows from those flops, the rest of the 24,000 cells and the
macros.

==================================  ======  =============  ==========
Item                                Count   Area (um2)     Total (um2)
==================================  ======  =============  ==========
Flops (``SDFHx1``, 1.35 x 0.27 um)  9,000   0.3645         3,281
Other standard cells                15,000  0.090          1,350
``fakeram_256x64``                  2       702.2          1,404
``fakeregfile_64x64``               2       234.1          468
Total                                                      6,503
Core at 53%                                                12,270
==================================  ======  =============  ==========

The core side is then 110.8 um. With margins of 0.864 um at the sides and
0.540 um at the top and bottom, a width in steps of 1.728 um and a height in
steps of 0.540 um, the outline is 114.048 x 110.700 um. The floorplan script
repeats this derivation from the synthesized netlist, and its figure
replaces the estimate (section 12.4).

The partition's outer edge carries 1,038 MAC pins. With every other track
of M4 (0.048 um pitch) and M6 (0.064 um pitch), an edge offers 18.2 pins per
micron, so the MAC pins need 57 um of the 110.7 um edge. The 626 ``wr_*``
pins leave the south edge on every other M5 track, 60 um in all.

11.2 Die
--------

The die size is the sum of the regions below, with the partition outline of
section 11.1.

=====================================  =========  ==================================================
Term                                   Size (um)  Basis
=====================================  =========  ==================================================
West and east strips                   2 x 8      port buffers of 2,076 MAC pins per side (212 um2)
                                                  and straight pin routes
Partitions (width)                     2 x 114.0  section 11.1
Spine                                  16         about 5,100 cells (816 um2, 7 um at 50%) and about
                                                  210 vertical wires at any cut on M5 and M7
Keep-outs                              4 x 2.16   around every partition
Core margins                           2 x 1.08
Die width                              270.9
Partitions (height)                    2 x 110.7  section 11.1
Channel                                10         section 11.3
South strip                            18.36      5,000 station flops, pool, credits and 2,523 port
                                                  buffers, 2,377 um2 at 50% over the die width
Keep-out and margins                   8.56       2.16 keep-out, 1.08 south, 4.32 north
Die height                             259.5
=====================================  =========  ==================================================

The die is therefore about 271 x 260 um (0.070 mm2). The south edge offers
enough room for its 2,523 pins at 18.2 pins per micron on M5 and M7 (139 um
of the 271 um edge).

11.3 Channels
-------------

The channel between the near and the far partition of each column is plain
and at most 12 um wide. It carries only the far write bus, whose 626 wires
step from M5 pins at 0.096 um to M7 tracks at 0.128 um. With the fan-out
centred, the widest point needs 78 horizontal M6 tracks (5.0 um), and the
2.16 um keep-outs on both sides bring the channel to 9.3 um. It is planned
at 10 um.

11.4 Debit loop and reserve
---------------------------

The debit loop and reserve are summarized below.

=======================================  =========  ====================================
Figure                                   Value      Basis
=======================================  =========  ====================================
Debit loop L                             3 cycles   section 5.2
Unseen chunks                            11         4L − 1
Reserve needed                           704 beats  64 x 11
``POOL_RESERVE`` at reset                1,280      covers L up to 5 (1,216 beats)
Occupancy latency                        3 cycles   bound 5, section 6
=======================================  =========  ====================================

11.5 NoC stall limit
--------------------

At the highest rate, back-to-back 64-beat frames give 64 payload beats in
every 65 cycles. Each cycle with ``nocN_wr_ready`` low adds at most one beat
to the backlog, and the header cycles drain it by one beat in every 65
cycles. Four low cycles therefore take 260 cycles to drain, and a limit of
at most 4 low cycles in any 260 consecutive cycles keeps the backlog at 4
beats or fewer for any pattern of stalls. A stall finds the port's
``wr_*`` register already holding a beat, so the port holds 5 beats (the
register and four behind it) to take that backlog, and the station's 2
entries cover the registered ready between the station and the port. A single limit on the length of one stall would
not do, because legal stalls repeated faster than the backlog drains would
overflow the buffer.

11.6 Throughput and counts
--------------------------

Each port lands one 512-bit beat per cycle, 435.2 Gb/s at 850 MHz, and
back-to-back maximum frames land 64 of every 65 beats, 428.5 Gb/s against
the 425 Gb/s line. Each port issues at most one grant per cycle.

A sender holds at most 255 beats granted and not landed, counting picks in
flight at 64 beats, so one sender fills the line only while its round trip
from grant to data is under 255 cycles (300 ns). Other senders fill the
line otherwise. A port holds at most 64 x 255 = 16,320 such beats, so the
returns of one cycle fit the 14 bits of ``pool_return`` when drop and halt
returns share one adder of fixed depth. The 16-bit free count limits the
landing buffer that the pool tracks to 65,535 beats (4 MiB).

12 Verification
===============

12.1 Reference model
--------------------

The reference model (model/pte_model.py) is written from this specification
and the interface specification, in Python at transaction level. It counts
cycles only where interface section 12 fixes them: the debit loop and
credit path (a cycle model of the pool registers) and the latency figures.
It covers sender contexts and epochs, queues, the weighted round robin,
chunking, the pool with credits, returns, reserve and load exchange, the
landing checks, the NoC stall rule, the counters and the register map. A
pick and the computation of its chunk are separate steps, so that a command
can fall between them. Its rule tests (tests/test_model.py) hold one test
for each rule of sections 4 and 5.

12.2 Scenario files
-------------------

Counterexamples of the protocol models are kept in tests/cases as
model_NAME.txt and replayed on the reference model by the rule tests. A
scenario holds one event or expectation per line, and ``#`` starts a
comment. Numbers are decimal or hexadecimal (0x), and an epoch may be given
as ``@`` (the sender's current epoch) or ``@-n``. The lines are listed
below. A line that cannot be parsed fails the replay.

=======================================================  ==============================================
Line                                                     Meaning
=======================================================  ==============================================
``port N``                                               later lines apply to port N (0 at the start)
``occ load BEATS``, ``occ credit BEATS``                 occupancy update
``command drop=MASK add=MASK reset=MASK``                one command, any mask may be left out
``announce S base=B length=L``                           announcement of sender S
``data S epoch=E offset=O beats=N``                      data frame; options ``empty=X``, ``fault=K``
                                                         (payload beat K faulty), ``nocdrop=K``
``error S``                                              malformed frame of sender S
``pick``, ``compute``, ``grant``                         pick, chunk computation, or both
``answer S``                                             sender S answers its oldest grant
``cycle EVENT ; EVENT ...``                              command, data, error and announce events of
                                                         one cycle, applied in the order of section 4.2
``epoch_base V``, ``token_size V``                       register writes of the port
``write ADDRESS VALUE``                                  AHB-Lite word write
``core_reset``, ``fabric_reset``                         resets
``expect state S NAME``                                  sender state (DISABLED, STOPPED, RUNNING,
                                                         HALTED)
``expect epoch|outstanding|queued S V``                  sender fields
``expect pool V``, ``expect link V``,                    pool free count, link count, ``occ_request``
``expect occ_request V``
``expect counter NAME V``                                counter of the port
``expect grant S offset=O beats=N``, ``expect nogrant``  result of the last ``grant`` or ``compute``
``expect read ADDRESS V``                                AHB-Lite word read
=======================================================  ==============================================

12.3 Testbench runs and protocol models
---------------------------------------

The self-checking testbench is written from the interface specification.
Its runs are listed below.

================  ============================================================================
Run               Purpose
================  ============================================================================
workload          sustained traffic on every port, landed throughput and the activity for
                  power
grants            one pick per cycle on every port with mixed weights, the round-robin order,
                  the return of every beat by a drop of all senders, and every sender granted
                  up to its outstanding limit in chunks of 12 beats
latency           uncontended data, occupancy and grant latencies at the pins
contexts          transitions, hints, halts, stale data, drop and add in mid-message, commands
                  at every point of a grant's pipeline, repeated drops and re-adds, a protocol
                  error of every sender in each state, ``EPOCH_BASE`` written in mid-message,
                  a data header swept across a drop and add that returns its sender to the
                  header's epoch after ``EPOCH_BASE`` moved it back, a drop and add in the
                  cycle of an announcement to each sender with eight descriptors queued, a
                  core reset followed by ``EPOCH_BASE``, a MAC error and a NoC drop of a frame
                  whose sender a drop and add re-initializes while it arrives, a malformed
                  header right behind a halting frame, a full payload ended by a sop, a faulty
                  header swept across its HALTED sender's reset, malformed headers of an old
                  epoch, a NoC drop and malformed headers judged in the cycle before a command
                  applies and in its cycle, and an announcement in the cycle after a drop and
                  add that meets a pick of its sender
backpressure      ``mac_tx_ready`` low in random bursts, ``nocN_wr_ready`` low within the
                  stall limit and beyond it in mid-frame
pool              four ports granting at the reserve, returns and credits, and the load
                  exchange after a core reset
resets            each reset alone and both together, at minimum length, in mid-traffic and in
                  each cycle of a register transfer, a core reset in each cycle of an
                  ``EPOCH_BASE`` write while the other ports pick, an access in the first
                  cycle after each, the first pick after a core reset, a fabric reset
                  swept over the data phase of a register write, and a core reset in each
                  cycle of a burst of protocol errors, after which ``ERROR_COUNT`` reads 0
ahb               register map, responses, wait states and ERROR cases
idle              idle links for the idle-power figure
ordering          A, B, A picks in three cycles, one-chunk messages of one sender, multi-chunk
                  messages with a long round trip, back-to-back short messages, queues
                  refilled to eight while their next descriptors wait to be read,
                  ``TOKEN_SIZE`` raised from 1 to 64 and lowered to 3 in mid-message, raised
                  from 1 to 64 before the first pick of a short message, and lowered from 64
                  to 3 in each cycle around a message's first picks
random            random traffic, settings, commands and faults on every port
epoch             ``EPOCH_BASE`` written in mid-message on each port in turn while the other
                  ports carry traffic, three times a port: with picks stopped and the data of
                  all but three held senders landed, with picks and grants in flight, and
                  with the value that the port already holds, then the held data of the old
                  epoch and the pool with the abandoned beats still out
================  ============================================================================

The first twelve runs stand in the design descriptions, which sign-off
limits to twelve runs. The epoch run stands in both sign-off
configurations as a further bench of the same top. Sign-off runs it in its
coverage and mutant checks but not in its bench check, and leaves it out
at a release.

An ``EPOCH_BASE`` write that changes a RUNNING sender's epoch leaves both
of its grant-state words stale (interface specification, sections 5.2 and
6.3), and the testbench expects the following of that sender.

* No grant of its current message is sent under the new epoch. Grants
  computed before the write leave with the old epoch, and their beats count
  in its outstanding beats.
* Its outstanding beats and the port's link count stay as they are, and the
  pool does not get them back. Data of the old epoch whose header is
  checked after the write is stale. A data frame whose header was checked
  before the write still lands, and a fault in it is an error of the
  sender.
* Once none of its granted beats is out, the message ends, its queue slot is
  freed and the next descriptor is loaded under the new epoch (section 12.5).
  While beats are out, the message stays until a drop or halt returns them.

A write of the value that a sender already holds changes nothing for it.

``make model`` runs the Murphi models of the protocol (one of the messages,
and one of the grant pipeline cycle by cycle) outside CI. Their results and
any decision they force are recorded in section 12.4.

12.4 Measured figures
---------------------

The figures below were measured on the design as built. Each names its
source. Figures that rest on the typical-only SRAM views are estimates.

=====================================================  ================================  ==================================
Figure                                                 Source                            Value
=====================================================  ================================  ==================================
``pte_port`` cells at first synthesis                  first synthesis of the full RTL   51,068 (50,265 without buffers
                                                                                         and ties, 8,674 flops)
``pte_top`` own cells at first synthesis               first synthesis of the full RTL   14,607 (14,544 without buffers
                                                                                         and ties, 5,323 flops)
``pte_port`` cells at synthesis now                    commit e2db345                    57,522
``SENDERS`` decision                                   both syntheses                    64, the only size with kit macros
``pte_port`` outline (estimate 114.048 x 110.700 um)   floorplan, run P8                 134.784 x 134.460 um
Die size (estimate 271 x 260 um)                       top floorplan, run T4             312.768 x 310.770 um
Channel between stacked partitions                     top floorplan, run T4             10.116 um
Data, occupancy and grant latency (design 6, 3, 8)     bench latency run                 6, 3 and 8 cycles
Landed throughput (at least 425 Gb/s)                  bench workload run                427.0 Gb/s
Grant rate (one grant per cycle)                       bench grants run                  100%
SLVT share (at most 35%)                               partition placement, run P8       4.1% of cells
Partition static IR drop (share of 1% per rail)        partition sign-off, run P8        0.47% VDD, 0.51% VSS (estimate)
Partition clock insertion and skew at SS and FF        partition final stage, run P8     294.4 / 176.7 ps, 58.3 / 40.0 ps
Top clock insertion and skew at SS and FF              top final stage, run T4           414.5 / 245.5 ps, 158.4 / 59.6 ps
Top static IR drop (share of 2% per rail)              top sign-off, run T4              4.80% VDD, 4.64% VSS (estimate)
Idle standard-cell power (at most 15% of full load)    idle-power check, run T4          43.2% (estimate)
Protocol models                                        ``make model``                    pass, 2.48 and 3.13 million states
=====================================================  ================================  ==================================

The partition is 2.4 times the requirements' estimate of 24,000 cells. Most
of it is per-sender state and logic in flops for 64 senders, which the one-
cycle pick and the epoch rules need: the sender contexts take 21,100 cells,
the grant state 11,167 and the announcement queue 5,736. The planned size of
the partition is therefore 48,000 cells at synthesis, with the size check's
margin of 1.5 times. ``SENDERS`` stays 64, because the kit has the 256x64 and
64x64 one-read one-write macros only for that depth.

12.5 Mutant survivors
---------------------

Sign-off's mutant check leaves seven survivors on the current RTL, five
in the partition's draws and two at the top. The testbench cannot catch
any of them with a check taken from the interface specification. Four
change nothing at the ports, and three change only the cycle of a later
grant frame, in cases where the interface specification fixes no cycle.
The survivors are listed below, with the partition's numbers of its draw
on commit 10006d7.

=============  ==================================================  =====================================
Survivor       Change                                              Effect at the ports
=============  ==================================================  =====================================
Partition #7   ``epoch_base_load`` not reset                       none
Partition #17  ``compute_left`` of a word 0 that is not current    none
               is 1 instead of 0
Partition #28  sender 7 ends its message in the cycle of a         the next message's grant frames one
               refresh that carries no grant                       cycle earlier, same contents
Partition #30  ``pool_debit`` not reset                            none
Partition      word 1 valid bit not taken from the write           none
#103           register (control draw)
Top #20        head of sender 25 of port 0 moved by a clear        the cycle in which a later descriptor
               without an announcement                             read meets an announcement
Top #24        the same for sender 23 of port 2                    as #20
=============  ==================================================  =====================================

Partition survivors #7, #17, #28 and #103 make the same changes as the
survivors #7, #19, #30 and #102 of run P20 on the RTL of commit 8065775.
Each of those and each top survivor was applied by hand to a copy of the
RTL outside the repository. The copy ran the twelve testbench runs and a
directed case that reaches the changed logic, and its MAC TX frames and
NoC writes were compared cycle by cycle with those of the unchanged RTL.
Every run passed, and the traces differed only as the table states. This
is evidence by reasoning and trace comparison, not a proof. The traces
were taken on earlier RTL, those of the partition on the RTL of commit
8065775, and have not been repeated on the current RTL. Partition
survivor #30 rests on reasoning alone.

Partition #7. Without its reset, the load pulse of ``EPOCH_BASE`` follows the
write decode in every cycle. Inside a core reset the decode is 1 only in
the reset's first cycle, when a write to ``EPOCH_BASE`` still sits in the
request register. Every register that reads the pulse is reset on the next
edge (the sender epochs, whose reset takes priority over the load, and the
held copy of the pulse), or is rewritten in every cycle and read only with
a pick in the read stage, which a reset of 16 cycles holds empty. A reset
of a single edge would load the epochs with ``EPOCH_BASE``, which the same
edge has set to 0. The directed case, a core reset swept across an
``EPOCH_BASE`` write of port 0, reached the pulse.

Partition #17. ``compute_left`` feeds only the chunk count of the refresh, which
becomes 1 instead of 0. The sender context takes off the picks made since
the grant was read, at least the grant's own, and stops at 0, so the
chunks left to pick are 0 either way. The count would differ only with a
chunk size of 0. ``TOKEN_SIZE`` refuses 0 (interface specification,
section 10.3), and its copies in the pick path take the register's value
within two cycles, well inside a reset of 16 cycles. The directed case was a pick after ``EPOCH_BASE`` was
written in mid-message on port 0.

Partition #28. A refresh without a grant comes from a pick that finds word 0 not
current or no beats left, and it always leaves no chunk to pick. The
unchanged RTL then ends the message on the next cycle, since no pick of
the sender can be in flight and its outstanding count is already 0. The
mutant ends it in the refresh's own cycle, so the queue slot is freed and
the next descriptor loaded one cycle earlier. A refresh without a grant
meets an outstanding count of 0 only after ``EPOCH_BASE`` is written while
the sender is RUNNING with its granted data landed, which section 6.3 of
the interface specification excludes from normal use. A pick that finds
no beats left comes within three cycles of the message's last grant,
whose data cannot have landed by then. The interface specification fixes
no cycle for the end of such a message or for the next message's grants.

Partition #30. Without its reset, ``pool_debit`` takes the pick of the
cycle before a core reset on the reset's first edge, and 0 from the next
edge on, since the scheduler's eligibility is reset on the first. The
occupancy pool takes the same core reset from the same register as the
partitions, so that debit meets a pool in reset and is lost, as the
pool's count is reset on the next edge either way.

Partition #103. The bypass matters only for a data header classified while its
sender's valid bit of word 1 is clear and a write of the same sender is in
the write register. That is the first write after a core reset or an epoch
step, and it is always a descriptor load, because an accepted header needs
a grant and a grant needs a load. Until that message's first grant is
computed, the outstanding count is 0, which the step or reset left, so the
header fails the outstanding check and halts its sender in both versions.
A header of another epoch is stale in both. The contexts run reaches the
case 14 times on port 0 with identical traces.

Top #20 and #24. The cleared queue is empty either way, and the sender's
next announcements fill its eight slots in order from whatever slot the
head names, so descriptors are read in the same order with the same
contents. Only the bank of each slot changes (slot k lies in bank k[0]).
The bank decides in which cycle a descriptor read that meets an
announcement write waits (interface specification, section 13), and so
the cycle of that message's first grant. The testbench runs reach the
changed head 18 times on port 0 and 10 times on port 2 with identical
traces.

The top's mutant #102 made ``direct_load`` of port 3 ignore a held pick of
the announcing sender. The contexts run now catches it. Its check of an
announcement that meets a stale pick of its sender expects the first grant
later than the 8 cycles of a direct load (section 3.2).
