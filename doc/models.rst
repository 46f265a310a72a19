.. ============================================================================
.. models.rst                    Murphi models of the pull protocol
.. ============================================================================

======================================
Mintaka-PTE protocol models
======================================

The pull protocol of one port and the grant-state pipeline that reads and
writes its state are model-checked in Murphi with rumur. The protocol model
works at message level and holds two senders, their links, the port's
contexts, queues and grant-state words, the occupancy pool and the memory
system. The pipeline model works cycle by cycle and holds the pick, the
word 0 read of the 1R1W SRAM, the compute, the write-back, the bypass, the
grant FIFO and the TX register for three senders. Each model is also run
with single rules removed, to show that every rule it relies on is needed,
and each counterexample found is kept as a scenario in ``tests/cases``.

1 Results
=========

Both models and a second configuration of the pipeline model pass. The
figures below are from one ``make model`` run on an AMD EPYC host with 15
cores available, with rumur v2025.02.02 and gcc at ``-O2 -mcx16``, four
verifier threads and a time-out of 300 s for each run.

==============================  ================  ==========  =========  =====  ======
Run                             Model file        State size  States     Time   Result
==============================  ================  ==========  =========  =====  ======
Pull protocol                   pull_protocol.m   265 bits    2,480,774  28 s   pass
Grant pipeline                  grant_pipeline.m  210 bits    3,128,418  97 s   pass
Grant pipeline, counted picks   grant_pipeline.m  210 bits    2,179,170  62 s   pass
==============================  ================  ==========  =========  =====  ======

The pipeline runs spend most of their time (about 85 s and 50 s) on the
liveness proof, which rumur runs on one thread. The whole ``make model``
target, with the 18 variant runs of section 4 and every rumur and gcc
build, took 5 min 29 s.

2 Pull protocol model
=====================

2.1 Contents
------------

Each sender announces messages and answers every grant it receives with one
data frame of exactly the granted beats. Its link to the port carries
announcements and data frames in order, holds up to two of them, and may
hold any of them for any time. The link from the port carries up to one
grant to each sender, also in order.

The port keeps for each sender its context state, epoch, queue of two
descriptors, word 0 (next grant offset), word 1 (next expected offset) and
outstanding beats, and for itself the link count. A pick and the compute of
its chunk are separate steps, so that commands, errors and resets can fall
between them. A pick needs pool room and a link count below the link
limit, and debits a full chunk. The compute returns the unused part of the
debit, or all of it when the pick's epoch is no longer current. A data
frame is stale, accepted or a protocol error by the rules of the interface
specification, section 8.2. The next descriptor is loaded into both words
when the current message has landed.

Software applies drop and add commands, sender resets, and ``EPOCH_BASE``
after a core reset. Protocol errors (a malformed frame from a known sender)
and write-issuer overflows (``wr_ready`` held low past its limit) can occur
at any time. A core reset clears the port and the pool and raises
``occ_request``, while the senders, both links and the memory system run on.
The memory system holds landed beats for any time, returns them as
credits, and answers each rise of ``occ_request`` with one load, all in one
ordered stream.

The sizes stand for the design's as listed below.

================  =====  ======================================================
Constant          Value  Design
================  =====  ======================================================
``SENDERS``       2      64 senders, two being the fewest that contend
``QUEUE_DEPTH``   2      eight descriptors per sender
``TOKEN``         2      64-beat chunk and debit
message lengths   1, 3   a partial chunk, and a full chunk then a partial one
``LINK_LIMIT``    2      ``LINK_LIMIT`` register
``CAPACITY``      4      landing-buffer beats behind the pool, two debits
``RX_DEPTH``      2      frames in flight from one sender
``TX_DEPTH``      1      grants in flight to one sender
================  =====  ======================================================

Only equality with a sender's current epoch matters, and software never
lets an epoch wrap onto a value still in flight (section 6). The model
therefore keeps the current epoch as 0 and marks every older one as 1. The
variant without ``EPOCH_BASE`` counts epochs as the design does, because
there the count itself is the fault. Message names are replaced by the
queue slot that a grant or frame was made for, which is all that the data
checks need.

2.2 Properties
--------------

The properties are listed below. Assertions are checked in the step named,
invariants in every state.

=======================================================  ==========  =====================================
Property                                                 Kind        Checks
=======================================================  ==========  =====================================
only the current context is granted                      compute     ownership of grants
only the current context lands data                      landing     ownership of data (epoch)
data lands only in the message it was granted for        landing     data, no beat in a foreign message
each beat lands once, in order                           landing     data, order, offset
only granted beats land                                  landing     data
message landed in full                                   landing     data
each chunk offset is granted once, in order              compute     order
no grant without a descriptor                            compute     grant side
a frame that answers a grant never halts its sender      receive     no false protocol error
current-epoch data reaches a DISABLED or HALTED sender   receive     a message the state does not expect
pool never over-committed                                invariant   pool accounting
pool accounting exact after the load                     invariant   pool accounting
no grant before the pool load                            invariant   load exchange
link count equals outstanding beats                      invariant   link accounting
counts return to reset values when idle                  invariant   pool and link return exactly
only a RUNNING sender holds descriptors                  invariant   contexts
no deadlock                                              deadlock    every quiet state drains to idle
=======================================================  ==========  =====================================

The deadlock check works as follows. From any state the environment may go
quiet, after which no announcements, commands, errors or resets occur.
Every quiet step consumes a frame, a grant, a pick, an update or a chunk of
a message, so every quiet path ends, and rumur's detection of stuck states
reports any quiet state that ends short of idle. Idle means no descriptor
queued, no pick, both links and the update stream empty and the load
exchange done. A sender with work and room is therefore granted on every
path, whatever the order of picks.

2.3 Left out
------------

The following is not in the protocol model:

* cycle timing, the debit loop and ``POOL_RESERVE``, since the pool is
  updated at once and the reserve is 0 (the priority of events within one
  cycle is covered by the interleaving of steps, in every order)
* a grant answered by several frames, and data frames that no grant asked
  for, other than the protocol errors that the error step stands for
* a ninth descriptor from a sender that over-announces, since senders never
  exceed the queue and the error step stands for that error too
* commands that name several senders at once, since each mask bit acts on
  its own sender and one-sender commands reach every such state
* weights, the round-robin order, the values of ``TOKEN_SIZE`` and
  ``LINK_LIMIT``, the outstanding limit of the pick, landing addresses and
  byte enables, counters and registers
* the NoC latency (beats land at once, and a beat still in the NoC counts as
  held by the memory system) and the fabric clock domain

3 Grant pipeline model
======================

3.1 Timing
----------

The pipeline is modelled on the timing below, for a pick in cycle t. Cycle
n ends with edge n.

=========  ===================================================================
Cycle      Step
=========  ===================================================================
t          pick from flops, word 0 read address sampled by the macro at the
           end of t
t + 1      read data, bypass and chunk compute, result and last-chunk flag
           registered at the end of t + 1
t + 2      write-back of word 0 at the end of t + 2, grant into the FIFO (or
           straight to the TX register) at the same edge
=========  ===================================================================

A read and a write of one address on one edge return garbage, modelled as
the old word together with a mark that such data must never be used. The
compute takes word 0 from the write stage (the update to be written at the
next edge), else from the last-write register (the word 0 write that landed
on the read's own edge), else from the SRAM.

The design specification, section 3.2, counts one more edge, for the pick
register in front of the macro. That moves the read and the write-back one
edge later each and leaves their distance, and so the bypass, unchanged.

3.2 Contents
------------

A sender is eligible when word 0 holds its message and its last-chunk flag
is clear. It is not eligible in the cycle after its own pick, because its
last-chunk flag is known only after its compute. The pick is a weighted
round robin (weights 2, 1 and 1) and is enabled only while the FIFO entries
in use plus the grants in the read and write stages are fewer than 4. TX
ready is a free input. A message lands some time after its last grant has
left on TX, which clears word 0's valid bit.

A descriptor load is a word 0 write through the same single write port. A
waiting load holds the pick for one cycle, and writes in the resulting
bubble two cycles later, when the write stage is empty. The load sets the
valid bit and clears the last-chunk flag at its write edge, so the sender
is eligible from the next cycle. One load is handled at a time.

The counted-picks configuration (``COUNTED_PICKS``) replaces the flag and
the one-cycle gap by a count in flops of the current message's beats that
no pick has covered yet. A sender is eligible while that count is above 0,
so it can be picked in consecutive cycles. This is the scheduling rule of
the design specification, section 4.5.

The sizes stand for the design's as listed below.

================  =====  ======================================================
Constant          Value  Design
================  =====  ======================================================
``SENDERS``       3      64 senders
``TOKEN``         2      64-beat chunk
message lengths   1, 3   a partial chunk, and a full chunk then a partial one
``QUEUE_DEPTH``   1      descriptors waiting behind word 0
``FIFO_DEPTH``    4      grant FIFO entries
================  =====  ======================================================

3.3 Properties
--------------

The properties are listed below.

=====================================================  ==========  ==============================
Property                                               Kind        Checks
=====================================================  ==========  ==============================
each chunk offset granted once, in order               compute     bypass, every offset once
no grant without a descriptor                          compute     last-chunk mask, pick gap
read-during-write data is never used                   compute     bypass covers every collision
each chunk offset sent once, in order                  TX          FIFO and TX order
grant sent for the sender's current message            TX          FIFO and TX contents
no grant lost at a full FIFO                           write-back  FIFO room under backpressure
one write to word 0 per edge                           write-back  loads never meet a write-back
sender masked after its last chunk                     landing     mask holds until the load
a masked sender has had its last chunk computed        invariant   last-chunk flag
uncovered beats are the beats no pick has taken        invariant   counted picks only
an eligible sender waits at most one round             invariant   round robin, bounded wait
quiet pipeline drains to idle                          liveness    no deadlock
=====================================================  ==========  ==============================

The bounded wait counts the picks of other senders while a sender stays
eligible, and holds it to the sum of the other senders' weights. For the
liveness check the environment may go quiet, after which TX ready stays
high and no message is announced. Quiet paths are deterministic, so the
liveness property holds on every quiet path.

3.4 Left out
------------

The pipeline model leaves out epochs, valid-bit and epoch compares of the
words, context commands, pool room, the link limit and the outstanding
limit of the pick, word 1 and the landing checks, and the announcement
queue with its bank conflicts (only the load's write into word 0 is
modelled). These are covered by the protocol model or by the testbench.

4 Variants and counterexamples
==============================

Each variant below removes one rule, runs on one thread so that its trace
is the shortest, and fails on the property named. Two variant runs also set
a constant that keeps one form of the failure (``DATA_FORM_ONLY``,
``MIDDLE_PICK_ONLY``). Every counterexample is kept as a scenario in
``tests/cases``, with the cycle-by-cycle trace in its comments and the
outcome that the design must give as lines that the rule tests replay on
the reference model (design specification, section 12.2).

The rule that each variant removes, the design review finding that the
rule settles, and the scenario file are listed below.

==============================================  =============================================  ======  ======================================
Run                                             Rule removed                                   Review  Scenario
==============================================  =============================================  ======  ======================================
pull_protocol-no_halt_epoch                     halt and sender reset advance the epoch        S1      model_pull_no_halt_epoch.txt
pull_protocol-no_halt_epoch_data_form           the same, halts without a pick in flight       S1      model_pull_no_halt_epoch_data.txt
pull_protocol-no_epoch_base                     ``EPOCH_BASE`` after a core reset              S1      model_pull_no_epoch_base.txt
pull_protocol-stale_data_returns                stale data returns nothing                     S2      model_pull_stale_data_returns.txt
pull_protocol-early_next_message                one message in progress per sender             S3      model_pull_early_next_message.txt
pull_protocol-no_pool_load                      pool 0 and ``occ_request`` after a core reset  S4      model_pull_no_pool_load.txt
pull_protocol-credit_before_load                credits ignored until the load                 S4      model_pull_credit_before_load.txt
pull_protocol-add_keeps_outstanding             an add of a live sender changes nothing                model_pull_add_keeps_outstanding.txt
pull_protocol-unsolicited_load                  a load while ``occ_request`` is 0 is ignored           model_pull_unsolicited_load.txt
pull_protocol-unasked_load_ignored              the memory system loads only when asked                model_pull_unasked_load_ignored.txt
pull_protocol-overflow_loses_beats              outstanding beats count down per written beat          model_pull_overflow_loses_beats.txt
pull_protocol-stale_pick_granted                a stale pick returns its debit unsent          R10     model_pull_stale_pick_granted.txt
pull_protocol-word0_keeps_message               epoch events clear both words                  R3      model_pull_word0_keeps_message.txt
grant_pipeline-no_same_edge_bypass              bypass of the write on the read's edge         R1      model_pipeline_no_same_edge_bypass.txt
grant_pipeline-no_same_edge_bypass_middle_pick  the same, A, B, A form only                    R1      model_pipeline_r1_a_b_a.txt
grant_pipeline-no_last_chunk_mask               last-chunk mask                                R5      model_pipeline_no_last_chunk_mask.txt
grant_pipeline-no_pick_gap                      one-cycle pick gap                                     model_pipeline_no_pick_gap.txt
grant_pipeline-fifo_room_only                   FIFO room counts grants past the pick          R7      model_pipeline_fifo_room_only.txt
==============================================  =============================================  ======  ======================================

The property on which each variant fails, and the states explored up to
the failure, are listed below.

==============================================  ======================================================  =======
Run                                             Fails on                                                States
==============================================  ======================================================  =======
pull_protocol-no_halt_epoch                     only the current context is granted                     769
pull_protocol-no_halt_epoch_data_form           current-epoch data reaches a DISABLED or HALTED sender  2,460
pull_protocol-no_epoch_base                     current-epoch data reaches a DISABLED or HALTED sender  22,466
pull_protocol-stale_data_returns                pool never over-committed                               2,521
pull_protocol-early_next_message                a frame that answers a grant never halts its sender     40,739
pull_protocol-no_pool_load                      pool never over-committed                               1,726
pull_protocol-credit_before_load                no grant before the pool load                           39,942
pull_protocol-add_keeps_outstanding             counts return to reset values when idle                 2,576
pull_protocol-unsolicited_load                  pool never over-committed                               1,348
pull_protocol-unasked_load_ignored              pool never over-committed                               15,215
pull_protocol-overflow_loses_beats              pool accounting exact after the load                    1,415
pull_protocol-stale_pick_granted                only the current context is granted                     766
pull_protocol-word0_keeps_message               no grant without a descriptor                           3,611
grant_pipeline-no_same_edge_bypass              each chunk offset granted once, in order                1,723
grant_pipeline-no_same_edge_bypass_middle_pick  each chunk offset granted once, in order                15,568
grant_pipeline-no_last_chunk_mask               no grant without a descriptor                           1,388
grant_pipeline-no_pick_gap                      no grant without a descriptor                           776
grant_pipeline-fifo_room_only                   no grant lost at a full FIFO                            201,907
==============================================  ======================================================  =======

The full models pass with every one of these rules in place (section 1),
which shows each fix sufficient within the models' sizes.

5 Findings
==========

The models confirm the design review's fixes for R1, R3, R5, R7, R10 and S1
to S4, and found the following in addition.

1. The read-during-write collision of R1 needs no second sender. A sender
   alone is picked every other cycle, so its second read always meets its
   first write-back (A, idle, A). The last-write bypass is in use whenever
   one sender is active.

2. A load while ``occ_request`` is 0 must not set the free count, since the
   memory system cannot see the debits in flight. Ignoring it is not enough
   either. A load sent unasked can still be on its way when a core reset
   raises ``occ_request``. If it is sampled on edge 4 or later after
   ``rst_n`` rises, it is taken as the answer, although it was measured
   before beats that landed after it. The memory system must therefore send
   a load only in answer to a rise of ``occ_request``.

3. An add of a sender that is not DISABLED must either change nothing or
   also return the sender's outstanding beats. Clearing the sender without
   the return leaves the link count and the pool short for good.

4. When the write issuer drops the rest of a frame, the halt returns the
   outstanding beats. Those must be counted down per beat written to the
   NoC, not per frame accepted, or the dropped beats are never returned.

5. Word 0 has one write port, which the grant write-back uses in every
   cycle that follows a compute. A descriptor load that waits for a free
   edge can wait for as long as other senders keep the pick busy. A pick
   bubble for each load bounds the wait at three cycles, at the cost of one
   pick slot per descriptor load. The design specification, section 3.2,
   writes a new descriptor into both words at edge 3 of its announcement and
   must say which write waits when that edge meets a write-back.

6. With the last-chunk flag of the plan, a sender cannot be picked in the
   cycle after its own pick, so one sender alone receives at most one grant
   every two cycles. The design specification, section 4.5, lets a sender be
   picked in consecutive cycles. The counted-picks configuration shows that
   this is safe when the flops hold, for each sender, the beats of its
   current message that no pick has covered. Section 3.1 of that
   specification does not list such a count yet.

7. Announcements carry no epoch. One that a sender sent before a drop and
   add of it, and that arrives after the command, is queued for the new
   context. The models show no loss or misplaced data from this, but
   software must expect such a message in the new context or wait for the
   old announcements to drain.

6 Decisions for the specification
=================================

The models rest on the rules below, which the specification must state.

1. An epoch value is never reused while a grant or data frame that carries
   it can still arrive. With 8 bits, a sender's epoch advances fewer than
   256 times within the longest lifetime of a frame on the link. One cycle
   advances it by at most three (halt, drop and add), and a sender is halted
   at most once between two commands and once after the last, so software
   applies at most 84 commands to one sender within that time.

2. After a core reset, software writes ``EPOCH_BASE`` before any command,
   while every sender is DISABLED. No value that the senders' epochs reach
   from ``EPOCH_BASE`` before every frame of the time before the reset has
   arrived or expired may equal an epoch that such a frame carries. Software
   that cannot tell which epochs were in use waits for the longest frame
   lifetime before its first add.

3. An add of a sender that is not DISABLED changes nothing, not even its
   epoch. A re-initialization uses drop and add in one command.

4. A drop, a halt, a sender reset that takes effect and an add of a
   DISABLED sender each advance the epoch, clear both grant-state words and
   empty the queue. Any advance of at least one keeps the rules within rule
   1, so the advance by two of a drop and add in one command is safe.

5. A pick whose epoch is no longer current when its chunk is computed
   returns its whole debit and sends no grant. A data frame whose epoch is
   not current is discarded, counted and returns nothing.

6. A sender answers each grant with one data frame of exactly the granted
   beats. The acceptance check also takes a grant answered in several
   frames, but the models have not checked that case.

7. A data frame of the current epoch never reaches a DISABLED or HALTED
   sender while rules 1 and 2 hold. The models treat such a frame as an
   error of the design. The port discards and counts it and never halts a
   sender for it.

8. A sender has one message in progress. Its next message is granted only
   after every beat of the current one has been written and the next
   descriptor is in both words.

9. Outstanding beats count down per beat written to the NoC. A halt after a
   write-issuer overflow returns every beat of the frame that was not
   written.

10. After a core reset the free count is 0 and ``occ_request`` is 1, credits
    are ignored and no pick is possible until a load. A load while
    ``occ_request`` is 0 is ignored.

11. The memory system sends one load for each rise of ``occ_request`` and no
    load at any other time. The load is sampled on edge 4 or later after
    ``rst_n`` rises (interface specification, section 2.2), because an
    earlier one is ignored and not asked for again. Its ``occ_beats`` counts
    as used every beat already written, including beats still in the NoC and
    the spine station. Credits and loads reach the pool in the order in which
    the memory system sent them.

12. Events of one sender in one cycle are applied in sequence, each seeing
    the state that the earlier ones left. The protocol model applies them in
    every order and finds no fault in any.

13. The word 0 read address is sampled by the macro at the end of the pick
    cycle, the compute is registered one edge later, and the write-back and
    the grant's entry into the FIFO or the TX register follow at the next
    edge. A pick register in front of the macro shifts the read and the
    write-back together.

14. The compute takes word 0 from the write stage first, then from the word
    0 write that landed on its read's edge (write-back or descriptor load),
    then from the SRAM. No result of a read and a write of one address on
    one edge is ever used.

15. A sender is masked from the pick while the beats of its current message
    are all covered by picks, until its next descriptor is in word 0. With a
    one-bit last-chunk flag, set at the edge of the compute of the last chunk
    and cleared at the edge that writes the next descriptor, the sender is
    also not eligible in the cycle after its own pick. With a count of
    uncovered beats in flops, it can be picked in consecutive cycles.

16. A descriptor load into word 0 holds the pick for one cycle and writes in
    the bubble two cycles later. One load is handled at a time, and the
    sender is eligible from the cycle after the load's write edge.

17. The grant FIFO has 4 entries. The pick is enabled only while the FIFO
    entries in use plus the grants in the read and write stages are fewer
    than 4. A grant enters the FIFO, or the TX register when the FIFO is
    empty and the register is free, at its write-back edge, and leaves the
    TX register on an edge where ``mac_tx_ready`` is 1.

18. The round robin gives the sender at its head up to its weight in picks
    while that sender stays eligible, and a sender that is skipped because it
    is not eligible loses the rest of its turn. An eligible sender waits at
    most the sum of the other senders' weights in picks.

7 Running
=========

``make model`` runs every model and variant of section 4 in turn, outside
CI, and stops at the first run that fails to build, fails, or runs past
300 s. It may also be run alone from the repository root with ``make -f
model/murphi/model.mk model``. The fragment writes build copies, generated C,
verifiers, logs and one result line per run to ``build/model``, and
``make model-clean`` removes them. Full models run on 4 threads, variants on
one, and only one verifier runs at a time, also under ``make -j``.
