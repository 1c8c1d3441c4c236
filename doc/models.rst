.. ===========================================================================
.. models.rst : protocol and pipeline models checked with rumur
.. ===========================================================================

=============================
planigale-mdp Protocol Models
=============================

1. Models
=========

Two Murphi models are checked with rumur before the link receiver and the
validator are written. The link replay model holds the engine, the wire, the
word domain, the record FIFO, the core and the back channel as message-passing
actors. The validator pipeline model steps the validator slot cycle by cycle,
with its block RAM and distributed RAM tables and an in-order reference book.
Both are built at the smallest size at which requests collide, and each checks
ownership, data, order and deadlock.

``make model`` runs ``models/run.sh``, which generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16 ... -lpthread`` in ``build/model``,
runs it with a limit of 300 s and then runs the variants of section 5, each
of which must fail with its expected error. ``MODEL_THREADS`` sets the
verifier threads (3 by default) and ``MODEL_TIMEOUT`` the limit. A
time-out, a missing state count, a verifier that does not compile or a
variant that passes fails the target. The checks are not part of CI.

The link model as committed holds the rules of the Functional Specification
and the read order and two time bounds that it states (section 2.4), and it
passes with every property. The results below are from the run of the run
record Model Checks, section 6 (rumur v2025.02.02, 3 threads).

========================== ============ ============= ======== ================
Model                      States       Rules fired   Time     Result
========================== ============ ============= ======== ================
link replay                6,676,918    26,733,410    53 s     No error found
link replay, 3 faults      18,681,050   90,549,411    168 s    No error found
link replay, 3 faults,     18,681,050   90,549,411    45 s     No error found
safety only
validator pipeline         2,829,009    5,946,561     169 s    No error found
========================== ============ ============= ======== ================

2. Link Replay Model
====================

2.1 Contents
------------

The model follows the link receiver as built (Functional Specification,
sections 3.3 to 3.7). Each actor is listed below with what it does.

============== ================================================================
Actor          Behaviour
============== ================================================================
engine         Sends training, the marker of its epoch and records from its
               next sequence up to its limit. Acts on a resume or rejoin only
               when its epoch differs from the last one acted on, and then
               restarts from the acknowledged sequence plus one. Takes
               acknowledge and limit from credit messages of its epoch.
               Sends the marker of its answer only under the training gap of
               section 2.4.
wire           One frame in flight (training, marker, record). A bit error
               turns a frame or an idle frame into a CRC fault. A lane slip
               turns every frame but training into a fault until training is
               seen. A lost clock cuts the frame in flight.
word domain    Hunts for training and takes the next frame as a marker of any
               epoch, written only when the FIFO is not full by its own count
               and no fault token waits. In an open epoch it writes records.
               A CRC fault, training or a marker ends framing and leaves a
               fault token waiting, which is written as soon as a slot is
               free. A record that finds the FIFO full is an error (section
               2.3). A record or marker slot is written and then committed in
               a separate step. A word-domain reset drops
               the slot being written, the waiting token, the held bundle and
               the message in flight.
record FIFO    Two slots with free, writing, committed and read states, and
               slot counts modulo four for the write side, the read side, the
               write count as the core sees it and the read count as the write
               side sees it. Each synchronized count follows its source one
               step at a time, never ahead of it and with no bound on its lag.
               A slot read by the core stays counted by the write side until
               the write side sees the read, and its full test uses that
               count.
core           Open, draining or waiting for a marker. Accepts a record only
               at the last accepted sequence plus one and closes on any other
               record, a fault token or a marker. Drains until the FIFO is
               empty by its synchronized count, starts the next epoch and
               opens on its marker, or closes again when a resume marker is
               not at the last accepted sequence plus one. Takes the marker's
               sequence as its base after a rejoin. Starts a new epoch after a
               marker timeout, a lost clock or a word-domain reset, the last
               two only once the word side has taken the resume of the epoch.
               Sends a credit of DEPTH - 1 in every message (one at the
               model's size, 127 in the design).
back channel   One message in flight. While the core is open or waiting, the
               word side takes the core's current message when the line is
               free, so values are always absolute. While the core is closed
               it repeats the bundle it holds, and after a word-domain reset it
               is silent until it takes a fresh one. A message is received or
               lost, and is received only under the read order and the time
               bound of section 2.4.
============== ================================================================

The environment may inject at most FAULTS of the following in one run: a bit
error in a frame, a bit error in an idle frame, a lane slip, a lost and
restored link clock, a word-domain reset request and a channel reset. Loss of
back-channel messages is not limited.

2.2 Size
--------

The model runs at the sizes below.

=============== ======= =======================================================
Constant        Value   Reason
=============== ======= =======================================================
TOTAL           3       records of the engine, so a replay repeats at least two
DEPTH           2       FIFO slots, so a full window and a fault token collide
EPOCHS          4       epoch values, compared modulo 4
FAULTS          2       injected faults and resets in one run, 3 in a second
                        run, both with every property
=============== ======= =======================================================

The fault count is the size that was cut to stay within the limit. With three
faults the model reaches 18,681,050 states and proves every property,
liveness included, in 168 s of the 300 s on three threads. Four faults were
not run, so every run with four or more faults is left out.

2.3 Properties
--------------

The checker proves the properties below on every reachable state.

================================== ============================================
Property                           Form
================================== ============================================
order, no gap or duplicate         each delivered record is exactly the last
                                   delivered plus one, and a rejoin never
                                   starts above it
no overflow                        a slot is begun only with true occupancy
                                   below the depth
credit                             a record that finds the FIFO full by the
                                   write side's count while the word domain
                                   has an epoch open is an error, whatever
                                   the FIFO holds. Every record on the wire
                                   is within the engine's limit.
ownership                          a slot is read only when committed, and the
                                   slot being written is not touched by reads
unexpected message or slot         a credit of an epoch the engine has not
                                   started, a credit before its marker, a
                                   resume below the acknowledged sequence or
                                   above the sent one, a marker in an open
                                   epoch (at the word domain or the core) and
                                   a resume marker whose sequence is not the
                                   last accepted plus one are errors, although
                                   the model handles the last two as the
                                   design does
no deadlock or livelock            liveness: from every reachable state a
                                   state with every record delivered is
                                   reachable
================================== ============================================

With two faults, three cover properties show that the FIFO fills (1,175,511
hits), that a fault token waits for a slot (347,877 hits) and that every
record is delivered after every fault (222,990 hits).

The credit of DEPTH - 1 has no spare slot. A marker and DEPTH - 1 records fill
the FIFO at the start of an epoch, and the fault token of a later fault waits
until the core reads the marker. The earlier model let a record that found the
FIFO full become a framing fault when the write side still counted a slot
from before the marker. That exception is gone. The slot committed just
before a word-domain reset, which reaches the core's count only after the
core has drained and loaded its resume, is excluded by the time bound of
section 2.4, and a slot committed after the load by the training gap.

Without the training gap (TRAINING_GAP false) the model fails. The shortest
trace, found on one thread, is below. The rejoin of epoch 2 is loaded while
marker 1 of the abandoned epoch is being written, so the slot is committed
after the load and the time bound does not cover it.

.. code-block:: text

   rejoin 1 (credit 1) taken by the engine, training sent
   channel reset
   training and marker 1 taken, slot 0 being written
   core starts epoch 2, rejoin 2 loaded (no slot committed) and taken
   engine sends training
   marker 1 committed into slot 0
   word-domain reset request
   training taken, marker 2 written into slot 1 and committed
   record 1 finds both slots counted, slot 0 still unread

With the time bound extended to the slot being written at the load, a copy
run by hand fails on the same trace with marker 1 still on the wire at the
load, so the slot has to be bounded from the load and not from its commit.
That bound is the training gap of section 2.4.

In the design the trace takes two forms, which the link unit test
rejoin_marker_in_flight drives (section 5). When the marker timeout starts
the next epoch, the old marker can be on the link or being written at the
load, which is the case that the specification bounds in figures. After a
channel reset, as in the trace, the word domain trains again, so the old
marker is sent only after the load (482.6 to 1,436.2 ns after it in the unit
test). That slot is separated from the new marker by the training words of
the answer, as the Functional Specification, section 3.6, argues for records
of the closed epoch, and is seen as read within 162.2 ns of its commit
(Interface Budgets, section 6), but the specification gives it no figure from
the load.

2.4 Timing rules
----------------

The model has no clock, so the rules below are written into it as guards.
Each is a rule that the link receiver must meet.

* The marker timeout is taken only when the resume of the epoch has been
  taken, no frame, slot write, waiting token or message of an earlier epoch
  is in flight and the FIFO has been read empty. The timeout is 91 us, far
  longer than any of these.
* Runs in which an epoch value comes round while a frame, slot or message of
  its earlier use is still in flight are removed (an assumption). With 8-bit
  epochs that needs 255 epochs within one frame or message time.
* The engine receives a credit message only once the write side has seen
  every read that the core made before the message was loaded (an
  assumption, switch READ_ORDER). This is the order of the Functional
  Specification, section 3.6. The read count reaches the write side within
  five word-clock cycles (33.3 ns), while a message takes 4.27 us on the
  back channel (Interface Budgets, section 6). The read of the slot that the
  acknowledged record left always comes before the load, so the rule covers
  every credit inside an open epoch.
* The engine receives a resume or rejoin only once every slot committed
  before the message was loaded has been read by the core and that read has
  been seen by the write side (an assumption, switch TIME_BOUND). This is the
  time bound of the Functional Specification, section 3.6: such a slot is
  seen as read within 162.2 ns of the load, and the first record that the
  message allows reaches the full check 6,093.3 ns after the load at the
  earliest (Interface Budgets, section 6). It covers the reads before the
  load as well. The rule is not applied to credit messages, because inside
  an open epoch a committed record waits for the validator and the bound
  does not hold.
* The engine sends the marker of its answer to a resume or rejoin only once
  no slot is being written, no fault token waits, and every slot committed
  since that message was loaded has been read and seen (an assumption,
  switch TRAINING_GAP). This is the second time bound of the Functional
  Specification, section 3.6: a slot still on the link or being written at
  the load commits at most 206.7 ns after the load and is seen as read at
  most 368.9 ns after it, while the marker that the message allows cannot be
  written earlier than 5,986.7 ns after the load (Interface Budgets, section
  6). A slot sent after the load is covered by the training words of the
  answer (section 2.3).

Each message carries, as a ghost field, the number of slots that its rule
covers and the write side still counts: the read count less the write
side's read count for a credit, the write count less the write side's read
count for a resume or rejoin. The field falls by one at each step of the
write side's read count and the engine waits until it is zero. A second
ghost flag in each message and in the engine records whether a slot has been
committed since the load. The slots in question always run in order from the
write side's read count, so the count and the flag give the set exactly.
This was checked on a copy, run by hand, that also keeps each set as one flag
per slot, set at the load or the commit and cleared when the write side sees
the read, and that asserts in every state that each count equals its set and
that the marker guard is true exactly when the set of slots committed since
the load is empty. The copy passed with two and with three faults (run
record Model Checks, section 5.3).

An earlier version of the model needed two further rules, which the link
receiver does not meet: a closed core dropping each slot before the next is
committed, and a drain test that waits for the synchronized count to settle.
Both are kept as switches (FAST_DROP, DRAIN_SETTLED), set false. The write
side's full check (FULL_CHECK) takes their place. With both rules and no full
check, a copy of the model with the credit of 127 and the read lag, run by
hand, keeps every invariant and the liveness property (26,837,808 states,
run record Model Checks, section 5), so either rule set is enough. With the
training gap, FAST_DROP alone and no full check also keeps every invariant
and the liveness property (6,659,197 states, run record Model Checks,
section 5.3), because the gap keeps the late slots of its counterexample
away from the marker, so that variant of section 5 drops the gap as well.

2.5 Left out
------------

The model leaves out the items below.

* CRC values, training detail, lane skew and bit slip. A slip is a flag that
  faults every frame until training.
* The handshake of the bundle crossing (level flag and identifier). A bundle
  is handed over in one step. The bundle repeated while the core is closed is
  the core's message at the close, which can be newer than the bundle that
  the word side copied last.
* Any bound in cycles on the write side's lag in seeing the read count. The
  lag is bounded only by the rules of section 2.4, which state an order and
  not a time.
* The validator. The core reads any slot at any time. The time bound and the
  training gap hold in the design only once the validator has taken the last
  accepted record. While it holds that record, a closed core reads one slot
  and leaves the rest, and a record of the new epoch can find the FIFO full
  and cost one further epoch (Functional Specification, section 3.6). That
  case is not in the model.
* The write of a fault token in eight beats. The model writes and commits a
  token in one step. In the design a frame that starts meanwhile abandons the
  write, fails for want of space and the write begins again, which the model
  covers as the frame first and the token second.
* Runs with four or more injected faults (section 2.2).
* Sequences above TOTAL and the wrap of the 64-bit channel sequence.
* The engine whose last epoch equals the core's new epoch after a long
  back-channel outage. It ignores the resume and costs one marker timeout.
  This is argued, not checked.

3. Validator Pipeline Model
===========================

3.1 Contents
------------

The model holds the row RAM (two instruments, two sides, two levels of
price 0 to 3, where 0 is an empty level and every occupied size is one), the
summary RAM (best price of each side), and the tables of each instrument
(last applied sequence, status, dropped flag and highest dropped sequence).
Requests wait in one register per source and issue by priority record, host
write, snapshot, with the waits of the Functional Specification section 4.8.
Records use the checks of section 4.2, quarantine of section 4.3 and resync
of section 4.4, written once and used by both the pipeline and the reference.

The slot is scaled from eight cycles to two. The overlap is the same: the
next operation's read shares a cycle with the leader's write and sees the old
value, the follower's check comes after that write, and the forwarding
register holds the leader's result through the follower's check. The mapping
is below.

=================== ============== ===========================================
Step                Design cycle   Model cycle
=================== ============== ===========================================
issue               0              0
read                1 (and 2)      1, read before the write of the same cycle
check, forwarding   4              2 (cycle 0 of the next slot)
write               9 (and 10)     3 (cycle 1 of the next slot)
=================== ============== ===========================================

The reference book takes each operation in issue order at its check cycle.
At every check the pipeline's decision, reject reason, written row and tables
must equal the reference's. A snapshot must equal the reference book and
tables at its place in the order. A host write's refusal must equal the
reference's.

3.2 Size
--------

The model runs at the sizes below.

=============== ======= =======================================================
Constant        Value   Reason
=============== ======= =======================================================
instruments     2       one to collide on, one to pass by (a scalarset)
levels          2       enough for insert, delete and price order
prices          3       enough for a crossed book and a price between levels
SEQ_MOD         8       3-bit sequences, so the wrap is reached
START_SEQ       6       last applied sequence at start, two below the wrap
OPS             3       requests in one run, so leader, follower and a third
                        operation meet
=============== ======= =======================================================

A record carries the next sequence or repeats the last. Zero size is offered
with price 1 only. A host write writes an empty book or bid 1 and ask 3, at
the last applied sequence plus 0 to 3.

3.3 Properties
--------------

The checker proves the properties below.

=================================== ===========================================
Property                            Form
=================================== ===========================================
decision and data                   every record's outcome, reason, row and
                                    tables equal the reference's
snapshot                            the capture equals the reference at its
                                    place in the order
host write                          refusal equals the reference's
book at rest                        with nothing in flight, RAM and tables
                                    equal the reference and every summary
                                    equals its row's best price
progress                            a waiting request issues in the slot
                                    after a stall, so no two slots in a row
                                    stay empty while a request waits
no deadlock                         liveness: from every reachable state a
                                    state with every request issued and the
                                    pipeline empty is reachable
=================================== ===========================================

The liveness pass takes most of the 266 s. A cover property confirms that an
empty pipeline is reached after every request (7,356 hits). Both progress
checks were seen to fail on a copy of the model, run by hand, in which a
record waits while a host write waits and the host write waits while a record
waits. The assertion failed after 28,823 states, and with the assertion
removed the liveness property failed after 2,779,545 states in 174 s.

3.4 Left out
------------

The model leaves out the items below.

* Start of day, channel and core reset, the event output stall, the reject
  log and the 2,048-bit capture read-out.
* The host write's row writes, at cycles 25 and 41 once its levels are
  streamed in, and the snapshot's second row read at cycle 2. No operation
  issues until a host write is done, and the second read falls between the
  reads and writes that the waits order, so the two-cycle slot gives both
  operations the cycles of the first row.
* Sizes other than one, and records of action trade. A trade is
  represented in the model by the operation its fill makes on the row: a
  fill that empties its level is the delete of that level, and a partial
  fill is a change of the level's size at its own price. Both are in the
  model, so the ordering, forwarding and write-back of a trade's row,
  summary and tables are those of a delete or a change. The trade's own
  checks (reasons 8 and 9) compare the record with the level in the work
  row and are not modelled, because every size is one. The validator unit
  test and the top-level trade cases test them instead.
* Runs of four or more requests. An earlier version of the model, before
  the rule that a rejected record is not a dropped one, explored 13,940,000
  states with four requests in 168 s without error and was stopped with
  628,052 states still queued, so the full space would not fit in 300 s.

4. Decisions for the Specification
==================================

Writing the models required the decisions below. The column Specification
gives where the Functional Specification stands now.

=== ===================================================== =====================
No. Decision                                              Specification
=== ===================================================== =====================
M1  Every message carries a credit of 127 (DEPTH - 1),    section 3.6, stated
    which keeps one slot for the marker at the start of
    an epoch or a fault token inside one. The earlier
    rule, free space minus one, counted the records in
    the FIFO twice.
M2  The core starts a new epoch after a marker timeout    section 3.5, stated
    and after every word-domain reset.
M3  The first model needed a closed core that drops a     not adopted. The
    slot faster than the link writes one. The link        model now has the
    receiver drops one slot in eight core cycles and      full check and passes
    relies on the write side's full check instead.        without this rule
M4  The first model needed a drain test that waits for    not adopted, see M3
    the synchronized slot count to settle.
M5  A resume or rejoin carries the same credit as a       section 3.6, stated
    credit message. The first model passed with zero as
    well.
M6  The engine ignores a repeated resume or rejoin,       section 3.7, stated
    values included.
M7  A rejoin after a channel reset can deliver again      section 3.5, stated
    records that were delivered but not acknowledged.
    It never leaves a gap. The quarantine of every
    instrument covers the repeats.
M8  A marker seen by the word domain inside an open       sections 3.3 and 3.5,
    epoch, or read by the core in an open epoch, cannot   stated
    occur. The model handles it as the design does (a
    framing fault, a close) and reports it as an error.
M9  The forwarding register is valid for the next slot    section 4.8, stated
    only, and any slot without a record leaves it
    invalid.
M10 Each wait of section 4.8 is needed (section 6).       section 4.8, stated
M11 The refusal test compares the highest dropped         sections 2.3 and 4.4,
    sequence with S by signed difference.                 stated
M12 A resynced instrument drops records at or below S     section 4.4, stated
    until its first accepted record.
M13 A rejected record is not a dropped one.               section 4.3, stated
M14 A record that finds the FIFO full while its engine    section 3.3, stated,
    keeps to its limit is an error in the model, with     with a held validator
    no exception for a slot of an earlier epoch. The      as the one exception
    model passes it only with the time bounds of M17      (section 3.6)
    and M18.
M15 The word domain takes the marker of any epoch and     section 3.3, stated
    the core drops markers of other epochs.
M16 With a credit of 127 the write side must see every    section 3.6, stated
    read made before a message is loaded by the time
    the engine's answer to it arrives. The model
    assumes this order for credit messages.
M17 Every slot committed before a resume or rejoin is     section 3.6, stated
    loaded must be read and seen by the write side
    before the engine acts on it. The model assumes this
    time bound.
M18 Every slot committed after a resume or rejoin is      section 3.6, stated
    loaded and before the engine's marker must be read    in figures for a slot
    and seen before the marker arrives. The model         on the link at the
    assumes this training gap.                            load (section 2.3)
=== ===================================================== =====================

5. Counterexamples
==================

Each variant below changes one to three switches of the committed model. The
variant with FAST_DROP also drops the training gap, because with the gap its
rule set keeps every invariant (section 2.4).
``make model`` runs every variant and fails unless the variant reports the
error shown, so every check above is seen to fail on a bad input. Each
counterexample becomes the test named in its row.

=============================== ============================================= =========================================
Variant                         Counterexample                                Test
=============================== ============================================= =========================================
link, MARKER_TIMEOUT false      Two faults destroy or overtake the marker of  marker_lost_timeout (link unit test),
                                a new epoch. The engine never sends it        marker_lost (top level). The channel
                                again, and the core waits for ever.           recovers within one marker timeout
                                Liveness fails.                               with no gap or duplicate.
link, RESET_EPOCH false         A word-domain reset after the core has read   word_reset_after_marker and
                                the marker leaves the core open and the       word_reset_after_capture (link unit
                                word domain hunting. Liveness fails.          test), word_reset (top level).
link, CREDIT_RULE 0             A rejoin with a credit of two lets the        burst_back_pressure (no record finds
                                marker and two records meet an empty FIFO     the FIFO full) and crc_idle_full_window
                                of two slots, and the second record finds     (link unit test). A CRC error in an
                                it full with no earlier slot in it.           idle frame with the window used up, the
                                                                              token must find a slot at once.
link, CREDIT_RULE 3             A rejoin with a credit of two (DEPTH) lets    credit_window_at_marker (link unit
                                the marker and two records reach an empty     test, not yet written). At full size
                                FIFO of two slots before the core reads the   the marker and 128 records need 129
                                marker, and the second record finds it full   slots, which needs the core to leave
                                with no earlier slot in it.                   the marker unread for 128 record
                                                                              times. The test holds the core's read
                                                                              port from the marker and checks that
                                                                              the marker and 127 records fit.
link, READ_ORDER false          Rejoin with a credit of one. The marker and   read_count_before_answer (link unit
                                record 1 are written, the core reads both     test, not yet written). An assertion
                                and loads a credit message (acknowledged 1,   that the write side's read count
                                credit 1). The engine takes it before the     reaches the read count of each loaded
                                write side has seen either read and sends     bundle within the bound of the
                                record 2, which finds two slots counted.      Functional Specification, section
                                                                              3.6, and a planted delay of the read
                                                                              count that must fail it.
link, TIME_BOUND false          Rejoin 1 taken, training sent, channel        word_reset_straggler (link unit test),
                                reset. Marker 1 is committed into slot 0 and  which places a word-domain reset
                                a word-domain reset follows. The core drains  around a slot's commit and checks that
                                on a count that has not seen slot 0, starts   the marker and 127 records fit. It was
                                epoch 2 and loads rejoin 2. The engine takes  not written from this trace.
                                it, and marker 2 and record 1 follow. Record
                                1 finds slot 0 and slot 1 counted (review
                                row C1).
link, TRAINING_GAP false        The trace of section 2.3. Marker 1 of an      rejoin_marker_in_flight (link unit
                                abandoned epoch is committed just after the   test). The old marker is let go at
                                rejoin of epoch 2 is loaded, and a            twelve phases from a marker timeout,
                                word-domain reset lets marker 2 and record 1  and a channel reset is placed inside
                                follow it.                                    the engine's training three times. The
                                                                              old marker must be seen as read before
                                                                              the new one, within 162.2 ns of its
                                                                              commit and, when on the link at the
                                                                              load, within 368.9 ns of the load
                                                                              (each with 4.4 ns for the testbench's
                                                                              synchronizer model), and the records
                                                                              of the rejoin must fit. It leaves out
                                                                              the word-domain reset.
link, FULL_CHECK false          The write side writes without the full        fifo_full_closed_core and
                                test. The marker of an epoch that a marker    slots_pile_up_closed_core (link unit
                                timeout abandoned, the fault token of the     test), fifo_overrun (top level).
                                next training and the next marker overflow
                                the FIFO behind a slow core.
link, FULL_CHECK false,         Without the training gap (TRAINING_GAP        word_reset_after_two_commits (link
FAST_DROP true, no gap          false). After a word-domain reset the drain   unit test).
                                test runs on a count that has not caught up
                                with a record and a fault token, and the new
                                marker overflows the FIFO (the first model's
                                DRAIN_SETTLED counterexample).
link, FULL_CHECK false,         After a lost clock the marker of the          slots_pile_up_closed_core (link unit
DRAIN_SETTLED true              abandoned epoch, the fault token of the next  test).
                                training and the next marker pile up behind
                                a slow core and overflow the FIFO (the first
                                model's FAST_DROP counterexample).
link, READ_AHEAD true           After a stop of the word clock a mix of two   read_count_mixed_after_stop (link unit
                                Gray codes shows the write side one slot      test), which fails on a write side that
                                read that the core has not read. A record     takes every synchronized sample, and
                                is written over an unread one and the FIFO    the planted row read_count_any.
                                overflows (22,559 states).
pipeline, FORWARD false         A record right after a rejected record of     Same-instrument records in back-to-back
                                the same row reads the tables before the      slots, accepted and rejected (R1).
                                quarantine landed.
pipeline, FORWARD_RULE 0        Rejected record, host write at the same       Record, empty slot, host write, held
                                sequence, then a record of that row. The      slot, record on one row. The record must
                                register still holds the rejected record's    see the written book.
                                tables and the follower is dropped instead
                                of checked.
pipeline, SNAPSHOT_STALL false  A snapshot right after a write of its         Snapshot directly after a record and
                                instrument (record or host write) captures    directly after a host write of its
                                a row or the tables before the write lands.   instrument.
pipeline, HOST_STALL false      A host write right after a dropped record     Host write directly after a dropped
                                reads the tables before the highest dropped   record of its instrument, S below the
                                sequence lands and is accepted instead of     dropped sequence. Must be refused.
                                refused.
pipeline, RECORD_STALL false    A record right after a host write of its      Record directly after a host write of
                                instrument reads the row and tables from      its instrument.
                                before the write and is rejected where the
                                written book drops it.
pipeline, SIGNED_COMPARE false  Reject at sequence 6, record 7 dropped,       Resync across the 32-bit wrap:
                                resync at 1 after the wrap. An unsigned       0xFFFFFFFF dropped, resync at 2 must
                                comparison refuses the resync for ever.       be taken, and a record at 0 after a
                                                                              resync at 0xFFFFFFFF is not dropped.
=============================== ============================================= =========================================

6. Limits of the Results
========================

A pass covers only the sizes and bounds of sections 2.2 and 3.2, the timing
rules of section 2.4 and what sections 2.5 and 3.4 leave out. The order
property of the link model is held in part by the core's own sequence test,
so its value lies mainly in the liveness, overflow, ownership and unexpected
message checks. The pipeline model checks the rules of the specification
against a reference written from the same checks, so it cannot find a check
that the specification itself gets wrong.
