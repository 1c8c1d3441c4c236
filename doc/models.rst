.. ===========================================================================
.. models.rst : protocol and pipeline models checked with rumur
.. ===========================================================================

=============================
planigale-mdp Protocol Models
=============================

1. Models
=========

Three Murphi models are checked with rumur. The link replay model holds the
engine, the wire, the word domain, the record FIFO, the core and the back
channel as message-passing actors. The validator pipeline model steps the
validator slot cycle by cycle, with its block RAM and distributed RAM tables
and an in-order reference book. The feed recovery model (section 7) holds the
numbering of a channel pair and pair 3, their four feeds and a member that
rebuilds the books from them. Each is built at the smallest size at which
requests collide, and each checks ownership, data, order and deadlock.

``make model`` runs ``models/run.sh``, which generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16 ... -lpthread`` in ``build/model``,
runs it with a limit of 300 s and then runs the variants of sections 5 and
7.5, each of which must fail with its expected error. ``MODEL_THREADS`` sets the
verifier threads (3 by default) and ``MODEL_TIMEOUT`` the limit. A
time-out, a missing state count, a verifier that does not compile or a
variant that passes fails the target. The checks are not part of CI.

The link model as committed holds the rules of the Functional Specification
and the read order and two time bounds that it states (section 2.4), and it
passes with every property. The results below are from the run of the run
record Model Checks, section 6, and for the feed recovery model section 8.4
(rumur v2025.02.02, 3 threads).

========================== ============ ============= ======== ================
Model                      States       Rules fired   Time     Result
========================== ============ ============= ======== ================
link replay                6,676,918    26,733,410    53 s     No error found
link replay, 3 faults      18,681,050   90,549,411    168 s    No error found
link replay, 3 faults,     18,681,050   90,549,411    45 s     No error found
safety only
validator pipeline         2,829,009    5,946,561     169 s    No error found
feed recovery              6,186,206    10,016,238    103 s    No error found
feed recovery, 2 events    8,950,528    13,739,627    137 s    No error found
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
that the specification itself gets wrong. The feed recovery model checks
the member against the publisher's own books, so it can find a rule of the
specification that is wrong, and it did (section 7.4). A pass covers its
sizes of section 7.2 and what section 7.6 leaves out.

7. Feed Recovery Model
======================

7.1 Contents
------------

The feed recovery model holds the publisher's side of one channel pair and
of pair 3, four feeds, and one member that follows the Functional
Specification, section 10, with the publisher rules of sections 2.3, 4.4,
5.3, 5.5, 6.4, 8.3 to 8.5 and 9. It follows section 10 as it now stands,
which states the changes that the model found in it (section 7.4). Time is
counted in datagram steps, the time of the shortest frame (672 ns in the
design). In each step the member first takes the deadlines
and hold expiries that fall due, then the publisher acts, and then every
datagram due on a feed is delivered or lost, in any order of the feeds. The
actors are listed below.

=============== ===============================================================
Actor           Behaviour
=============== ===============================================================
publisher       One or two instruments, each with a status, a last applied
                sequence and a book version (a ghost count that steps at every
                change of book or status). In a step it may make one event:
                an accepted record, a rejected record (quarantine), a resync
                that lowers or raises the sequence by one, a start of day, a
                channel reset, a channel reset during which a transmit reset
                cuts the frame in progress on A, B or both, a core reset, a
                power reset, or a transmit reset that cuts the frame in
                progress. Each closes at most one datagram, except the power
                reset.
channel pair    Numbers modulo 32. One datagram leaves the pins a step. A
                power reset sets the count to zero and sends the restart
                datagram under numbers 0 to COPIES - 1. A channel or core
                reset completes the frame in progress, discards every queued
                datagram, which keeps its number, and closes the restart
                datagram under the next number. A transmit reset stops the
                pins until it ends, and the cut frame is sent again ahead of
                the queue, unless a flush is under way.
pair 3          The walk captures the next instrument (S, status and book
                version) as soon as the pair has room, and the snapshot
                leaves the pins CAPTURE_MAX steps later. Marks go out first
                after a power or core reset. A transmit reset discards the
                captured snapshot, which keeps its number.
feeds           Each feed has its own delay, fixed for the run, so it keeps
                order. B lags A by 0 to LAG_MAX steps on each pair, and the A
                feeds of the two pairs differ by up to SKEW steps (the
                assumed skew of W). Any delivered datagram may be lost, up to
                LOSSES in a run, and the member starts capturing at any step.
member          The per-feed arbitration of section 10.2 with e, L_A, L_B,
                up and down feeds, the down rule judged by what a feed
                delivers around a request after a quiet T, the in-time test
                that brings a down feed up, the requests made by a down
                feed's copies, the hold and its allowance T, the gap declared
                when both feeds have passed e or T has expired, the behind
                flags and their change-over tests, a new join after both
                feeds went down, lag measurement and correction. The entry
                rules of 10.1 and 10.3, the snapshot rules of 10.4 with the W
                window and the discard of held entries at a load, and the
                events of 10.5.
=============== ===============================================================

Datagrams carry one entry each. Every channel datagram also carries a ghost
identity, and the publisher keeps the book versions of every instrument
after each identity, so that the member's position in the channel (the
identity of the last datagram it applied) names a publisher book. Pair 3
numbers are kept relative to the pair's next number, and the identities are
moved down to the oldest still in use, so that runs that differ only in
history already passed are one state. A power reset comes with the pairs'
count at one of three classes (section 7.2). The instruments are a
scalarset.

For each feed the member records the first delivery of each of its last
RECENT = LAG_MAX + 1 numbers since the join or the last restart, with its
age, whether the other feed had been silent for T before it, and whether
its request of the other feed is still open. The records serve the down
rule, the in-time test and the lag. A feed records at most one number a
step, and its copy of a number arrives at most LAG_MAX steps after the
other feed's, so a number at or below the other feed's L that has no
record was either passed by that feed without being delivered (a record
lies below it) or delivered before its records began.

7.2 Size
--------

The model runs at the sizes below, chosen so that each comparison of the
rules meets its boundary.

=============== ======= =======================================================
Constant        Value   Reason
=============== ======= =======================================================
DEPTH           1       resend depth (8). A resend repeats the cut frame, and
                        a number more than 1 below L is a lost restart, so
                        both sides of the test are reached.
COPIES          3       power-up restart datagrams (17), 2 x DEPTH + 1 as in
                        the design, so a feed with L = 2 takes copy 0 as a
                        lost restart and one with L = 1 takes copy 2 as new.
NUMBERS         32      packet numbers with the signed comparison (2^32). The
                        channel starts at 30, so a run passes the wrap, and
                        the count at a power reset is a choice (below).
T               1 step  arbitration allowance (10 us). A copy T after its
                        twin's is in time, and one 2 steps after it is not.
LAG_MAX         2 steps B behind A on each pair: 0, exactly T and beyond T.
                        A lag of 2 puts B's copies more than DEPTH below the
                        merged number of the released rule.
RECENT          3       numbers recorded for each feed, LAG_MAX + 1 (section
                        7.1).
SKEW            1 step  skew between the A feeds of the two pairs, either way,
                        so a snapshot can arrive before or after the channel
                        datagrams closed around its capture.
CAPTURE_MAX     2 steps capture to pins bound, so a transmit reset can meet a
                        captured snapshot. W = CAPTURE_MAX + SKEW = 3 steps.
INSTRUMENTS     2, 1    two instruments in the first check, one in the second
EVENTS          1, 2    publisher events in a run
LOSSES          2, 0    single-feed losses in a run (two make a loss on both
                        feeds)
POWER_RESETS    1       power resets in a run
=============== ======= =======================================================

The power reset takes the pairs' count before it as a choice. Counts within
SPAN = COPIES + EVENTS + LAG_MAX + LOSSES + DEPTH above zero, where the old
and the new numbers meet, and within SPAN of 16 above the new numbers, where
the signed comparison turns over, are left out (section 7.4, F3). Every
count between compares alike, so one count of each class is taken: SPAN + 1
(the new numbers go back), 16 + SPAN (they jump ahead) and 31 (they follow
the old ones, as after a channel reset).

The sizes were cut to stay within the limit. With two instruments, one
event and two losses the check takes under two minutes on three threads,
and one instrument with two events and no loss under two and a half. A run
with two events and one loss (one instrument) is past the limit and is run
by hand (section 7.7). Three events were not run on the whole model. rumur's
liveness pass was tried on the first check and left about one million
constraints unproved after four minutes, so the model checks recovery with a
bound instead (section 7.3).

The scaled times differ from the design in one way that matters. W and T
are a few steps, as is the snapshot cycle (INSTRUMENTS x CAPTURE_MAX steps),
while in the design the cycle (2.6 ms) is far longer than W (40.8 us). An
instrument stays unknown for long after its window only when its snapshots
are lost, so such cases need the model's losses.

7.3 Properties
--------------

The checker proves the properties below on every reachable state, the book
property also after every datagram applied within a step.

================================== ============================================
Property                           Form
================================== ============================================
book                               an instrument held good has a book version
                                   that the publisher had at or after the
                                   member's position in the channel and not
                                   after the publisher's current point
no datagram applied twice          the identities of the channel datagrams
                                   applied rise strictly, so none is applied
                                   twice or after a later one, and none from
                                   before a restart after one from after it
recovery                           once the channel pair has delivered a
                                   datagram and the member expects its next
                                   number, RECOVERY steps with no
                                   event, loss or stall leave every instrument
                                   good, or quarantined where the publisher
                                   holds it so
no gap within T                    while channel B lags A by T or less, no gap
                                   is declared for a channel datagram that a
                                   feed has delivered and the member
                                   discarded, or that is still on its way to
                                   a feed (in a path or sent again after a
                                   transmit reset)
no deadlock                        every state has a successor (rumur)
unexpected datagram                an all-quarantined entry outside a restart
                                   (released rule only) and a snapshot on the
                                   channel pair are errors
model size                         the hold, the held entries and the channel
                                   queue never overflow
================================== ============================================

RECOVERY = 1 + DELAY_MAX + INSTRUMENTS x CAPTURE_MAX + W + 2T steps (13 at
the first check's size): the event's datagram leaves the pins a step after
the event and reaches the member at most DELAY_MAX = SKEW + LAG_MAX steps
later, and the bound of section 10.6 (a cycle plus W plus 2T) follows.

The gap property is the first row of the skew table of section 10.2, checked
on the channel pair. Pair 3 is not checked by it, because a gap there loses
only snapshots, and the recovery property covers those.

7.4 Counterexamples of the Rules and the Changes They Forced
------------------------------------------------------------

The model found the counterexamples below. F1 to F5 were found in section
10 as committed in e60272d, and the specification now states their changes
(sections 10.2, 10.4 and 10.6). F6 and F7 were found in section 10 as it
stood on commit 3ccb3cb, and the specification and the decoder took their
changes on commits 58063c5 and c2fd923. Each change is in the model behind a switch or in the bound, the
final model passes with it, and the old rule is a variant of section 7.5
that must fail. The step-by-step traces and the design figures are kept
with the run record.

=== ============================================== ============================
No. Counterexample                                 Change
=== ============================================== ============================
F1  A member starts capturing between A's last     a twin with no L is behind
    datagram before a power reset and B's, which   every restart taken, and a
    lags. It joins on A's restart datagram 0, and  join on a restart datagram
    the twin is up with no L, so B's old start of  marks the twin behind with
    day is held and applied at T, or B's own new   its L set to the joining
    0 is a second lost restart and the copies are  number (section 10.2,
    applied twice. The same follows a join just    BEHIND_NO_L)
    before the power reset.
F2  An instrument holds an update from before a    a load discards the held
    resync that lowered it by one. The resync is   entries that arrived more
    lost (on B, with A's copy passed before the    than W before the snapshot,
    member started), the channel goes quiet, and   whose datagrams left the pins
    the snapshot captured after the resync is      before its capture (section
    loaded with the held update applied on top.    10.4, HELD_WINDOW)
F3  A power reset with the count just after the    listed with the overlap of
    wrap applies the old start of day as new       section 10.2, and left out by
    after the new restart datagram. With the       the power reset's count
    count 16 above the new numbers, A takes a      (OLD_CHOICE)
    lost restart, B is not marked behind (-16
    has no positive twin) and takes a second one.
F4  A member that joins a quiet channel discards   the bound of section 10.6
    every snapshot, because the channel pair has   runs from the channel pair's
    delivered nothing, and never recovers.         first datagram
                                                   (BOUND_AFTER_DATAGRAM)
F5  A datagram lost on B and passed on A before    the bound runs from the
    the member started is shown only by the next   datagram after the last one
    channel datagram, so a quiet channel keeps     lost on both feeds (section
    books good that the publisher has quarantined. 10.6; ghost: the member
                                                   expects the pair's next
                                                   number)
F6  B lags A by more than T. A member starts       a copy asks the other feed
    capturing between A's and B's copies of the    for nothing, because its
    last datagram before a power reset and joins   number is already taken or
    on B's. A has no L, so its restart datagram 0  declared lost. B then keeps
    is a copy below e and asks B for 0. B goes     L_B and takes its own 0 as a
    down at T and loses L_B, its later datagrams   lost restart (section 10.2,
    are copies not in time, and A's are all below  COPY_ASKS)
    e, so the member takes no datagram of the
    pair until the count passes e.
F7  A feed goes down after a quiet T, the other    a number that the other
    feed loses the next datagram, and the down     feed has not delivered is in
    feed's copy arrives after the other feed's     time while the member still
    following datagram. Read as "above the other   expects it (e or above), also
    feed's L", the in-time test takes the copy as  where the other feed passed
    delivered long before and discards it, and     it by losing it (section
    the gap is declared at T.                      10.2, IN_TIME_PASSED)
=== ============================================== ============================

F2 has a remaining case that the change does not remove and the model does
not reach at its sizes: an entry held from a datagram that arrived within W
before the snapshot, a lowering resync or a start of day after it lost on
both feeds, and no later channel datagram before the load. The member cannot
tell such an entry from one after the capture without the snapshot's
capture point in the channel pair's numbering. By the same reasoning, a
snapshot that overtakes by more than one datagram an update and a lowering
resync after it, both of its instrument, loads a book that the update then
breaks until the resync arrives. The model's skew of one step cannot reach
that case, and a run of an earlier version with a skew of two (one
instrument, two events, no loss) ran out of time with no error found.

At the first check's sizes the model reaches F6 only with B lagging beyond
T. With LAG_MAX = 1 those sizes pass with the rule as stated (1,006,328
states, one thread). Under the rule as it stood, in the design, B losing
every datagram in the T after A's first request reached it with any lag.

F7 is the sparse-traffic failure of the release 1.5 member runs in another
place: the rule that now waits T beside a down feed is undone when the
down feed's copy is judged by the other feed's L alone, which is how the
member decoder read the in-time test before commit c2fd923.

Writing the model required the decisions below, beside those of section 4.

=== ===================================================== =====================
No. Decision                                              Specification
=== ===================================================== =====================
M19 Deadlines and hold expiries at exactly t + T are      section 10.2, stated
    taken after the datagrams that arrive at t + T.
M20 The deliveries that set deadlines and the lag are     section 10.2, stated
    forgotten at a join and at a lost restart.
M21 Every offered datagram, one discarded as from before  not stated
    a restart or as a copy included, counts as a delivery
    of its feed for the quiet T of the down rule and for
    the datagrams numbered n or above that answer a
    request.
M22 A datagram whose number is held is a copy.            section 10.2, stated
M23 A gap declared when both feeds have passed the        section 10.4, stated
    missing number has the time of the datagram released  for a gap at T
    after it.
M24 "Since the pair's join or last restart" means a join  not stated
    or a lost restart.
M25 A down feed's copy of a number that its own feed      not stated
    delivered before (a resend) makes no second request.
=== ===================================================== =====================

7.5 Variants
------------

Each variant below puts one rule back and must fail with the error shown.
The first six are the released and release 1.3 rules that section 12.4 of
the plan names, the next four the changes of F1 to F4, then the gap rule of
section 10.2 before both feeds had to pass e, and the rules of F7 and F6.

================================ =========================================== ===============================
Variant                          Counterexample                              Error
================================ =========================================== ===============================
PER_FEED false (one merged       Power reset. B lags A by one step. The      channel datagram applied twice
number, copies within DEPTH      member joins on A's copy 1 (e = 2), and     or out of order
below it, lost restart below     B's copy 0, two below e, is taken as a
that, no hold)                   lost restart and applied after copy 1.
JOIN_WINDOW false, 2 events      Start of day, then an update. The member    good instrument differs from
                                 joins on the update, and a snapshot         the publisher's book
                                 captured before the start of day arrives
                                 and is loaded with the previous day's book.
NUMBER_KEPT false, 2 events,     A transmit reset during a channel reset     an instrument has not recovered
                                 cuts the start of day on A. The flush       within the recovery bound
1 instrument                     gives its number to the restart datagram,
                                 which the member discards as a copy of B's
                                 start of day, and the instrument stays
                                 good while the publisher has it
                                 quarantined.
RESYNC_ANY false, 2 events       The member joins on an update of Y. A       good instrument differs from
                                 resync lowers X and is held (X unknown),    the publisher's book
                                 a snapshot of X captured before it loads
                                 S = 14, and the held resync at 13 is
                                 skipped.
SNAPSHOT_DISCARD false, 2        A snapshot of Y waits in the walk. A        good instrument differs from
events                           transmit reset during a channel reset       the publisher's book
                                 keeps it through a stall of four steps,
                                 and it arrives after the join's window and
                                 is loaded without the update that the
                                 member applied at the join.
RESTART_CONTENT false            A core reset sends pair 3's restart mark    all-quarantined entry outside a
                                 under the next number, not zero.            restart
BEHIND_NO_L false, 2 events      F1 (the join on restart datagram 0).        channel datagram applied twice
                                                                             or out of order
HELD_WINDOW false, 2 events,     F2.                                         good instrument differs from
1 loss, 1 instrument                                                         the publisher's book
OLD_CHOICE 0, 2 events           F3 (a count just after the wrap).           channel datagram applied twice
                                                                             or out of order
BOUND_AFTER_DATAGRAM false       F4.                                         an instrument has not recovered
                                                                             within the recovery bound
GAP_BOTH_PASSED false (a gap at  Power reset, channel B lags by T. The       gap declared for a datagram that
once when the other feed is      member joins on A's restart copy 0, and B,  a feed delivers within T
down)                            silent before, loses its 0 and goes down at
                                 T. A loses copy 1, and A's copy 2 arrives
                                 in the step of B's copy 1, so the gap for 1
                                 is declared at once.
IN_TIME_PASSED false             F7, the same datagrams. B's copy 1 is       gap declared for a datagram that
                                 discarded, A's L being 2, and the gap for 1 a feed delivers within T
                                 is declared when B's copy 2 arrives.
COPY_ASKS true                   F6 on pair 3, B lagging by 2 steps and      an instrument has not recovered
                                 losing the first two restart marks.         within the recovery bound
================================ =========================================== ===============================

The gap at once beside a down feed fails at the first check's sizes with the
quiet spell before the member's first datagram. A copy restricted to record
updates, with four events, one instrument and two losses, reaches it with
the spell in mid-stream (1,965,285 states, 65 s, one thread, run by hand).
The same copy with the rule as it now stands was stopped by its 1,800 s
limit with no error found and states still queued (run record Model
Checks, section 8.4).

7.6 Left out
------------

The model leaves out the items below.

* Datagrams of more than one entry, a resync batch split across two
  datagrams, and capture points inside a datagram. A channel datagram
  carries one entry and a snapshot is captured between datagrams.
* Changes of a feed's delay within a run (jitter, a path change). The lag is
  fixed, so the measured lag is the true one except after a resend.
* Two power resets in a run, and power resets with the count in the
  overlaps of F3. The 17 copies and the nine losses in a row of section 10.2
  are scaled to 3 copies, and the losses needed to miss them are beyond
  LOSSES.
* The snapshot enable delay after a power or core reset (the mark goes out
  at once), a restart mark discarded by a transmit reset, and the cut of a
  frame in progress on pair 3 or at a power reset (those frames complete).
* Lags above LAG_MAX, so the case of a lag above T never measured on the
  pair whose other feed is down (section 10.2) is not reached, and a join
  whose lagging feed still carries datagrams from before a power reset
  beyond the restart copies.
* More than two events, losses beyond the sizes of section 7.2 and three or
  more instruments.
* The publisher rules changed after e60272d: the restart mark sent again
  after a transmit reset (section 5.5), which the model never discards, and
  the restart copies left to a reset during them (section 6.4). The model
  sends a channel or core reset's restart datagram under the pair's next
  number and leaves the numbers of the copies not sent as a gap.
* Both feeds down after one path failed and then the other across a power
  reset (section 10.2). That needs each feed to lose more datagrams in a row
  than LOSSES allows. The rejoin itself is in the model, but no run shows
  whether it was reached.
* A quiet spell between channel datagrams after the member has taken some,
  in ``make model``. It needs four channel datagrams, so four events, and
  only the restricted copies of section 7.5 reach it.
* The gap property on pair 3, and numbers delivered before a feed's last
  RECENT records, which the in-time test takes as delivered long before.

7.7 Run
-------

``MODEL_THREADS=3 make model`` was run on commit f603e1e with rumur
v2025.02.02 and gcc 12.4, three threads a verifier, on a machine shared with
other work (run record Model Checks, section 8.4). It ended with
``model checks: all passed`` after 36 checks. The feed recovery checks of
that run are below, with the run by hand of section 7.2 beside it.

================================ ============ ============= ======== ================
Check                            States       Rules fired   Time     Result
================================ ============ ============= ======== ================
2 instruments, 1 event, 2 losses 6,186,206    10,016,238    103 s    No error found
1 instrument, 2 events, no loss  8,950,528    13,739,627    137 s    No error found
1 instrument, 2 events, 1 loss   76,323,231   122,972,822   1,210 s  No error found,
(by hand, not in make model)                                         past the limit
================================ ============ ============= ======== ================

The thirteen variants of section 7.5 were caught in 0 to 126 s. The slowest
were HELD_WINDOW false (10,323,197 states, 126 s), COPY_ASKS true
(7,002,375 states, 110 s) and NUMBER_KEPT false (4,893,735 states, 66 s),
which needs a transmit reset, a channel reset, a start of day and the
member's join in one order.
