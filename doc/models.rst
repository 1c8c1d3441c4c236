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

The results below are from the run described in the run record Model Checks
(rumur v2025.02.02, 3 threads).

======================= ============ ============= ======== ===================
Model                   States       Rules fired   Time     Result
======================= ============ ============= ======== ===================
link replay             9,904,961    44,043,424    234 s    No error found
link replay, 3 faults   33,488,358   171,695,516   182 s    No error found,
                                                            no liveness
validator pipeline      2,829,009    5,946,561     266 s    No error found
======================= ============ ============= ======== ===================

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
wire           One frame in flight (training, marker, record). A bit error
               turns a frame or an idle frame into a CRC fault. A lane slip
               turns every frame but training into a fault until training is
               seen. A lost clock cuts the frame in flight.
word domain    Hunts for training and takes the next frame as a marker of any
               epoch, written only when the FIFO is not full and no fault token
               waits. In an open epoch it writes records. A CRC fault,
               training, a marker or a record that finds the FIFO full ends
               framing and leaves a fault token waiting, which is written as
               soon as a slot is free. A record or marker slot is written and
               then committed in a separate step. A word-domain reset drops
               the slot being written, the waiting token, the held bundle and
               the message in flight.
record FIFO    Two slots with free, writing and committed states, and slot
               counts modulo four for the write side, the read side and the
               synchronized write count, which follows one step at a time.
core           Open, draining or waiting for a marker. Accepts a record only
               at the last accepted sequence plus one and closes on any other
               record, a fault token or a marker. Drains until the FIFO is
               empty by its synchronized count, starts the next epoch and
               opens on its marker, or closes again when a resume marker is
               not at the last accepted sequence plus one. Takes the marker's
               sequence as its base after a rejoin. Starts a new epoch after a
               marker timeout, a lost clock or a word-domain reset, the last
               two only once the word side has taken the resume of the epoch.
back channel   One message in flight. While the core is open or waiting, the
               word side takes the core's current message when the line is
               free, so values are always absolute. While the core is closed
               it repeats the bundle it holds, and after a word-domain reset it
               is silent until it takes a fresh one. A message is received or
               lost.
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
FAULTS          2       injected faults and resets in one run with every
                        property; 3 in a second run without the liveness
                        property
=============== ======= =======================================================

With three faults the safety pass reaches about 33 million states and the
liveness proof does not end within 300 s on three threads, so liveness is
checked with two faults and safety with three.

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
credit                             a record that finds the FIFO full is an
                                   error unless the FIFO still holds a slot
                                   written before the marker that opened
                                   framing (Functional Specification, section
                                   3.4)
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

Three cover properties show that the FIFO fills, that a record finds it full
(745,944 hits) and that every record is delivered after every fault
(212,449 hits).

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

An earlier version of the model needed two further rules, which the link
receiver does not meet: a closed core dropping each slot before the next is
committed, and a drain test that waits for the synchronized count to settle.
Both are kept as switches (FAST_DROP, DRAIN_SETTLED), set false. The write
side's full check (FULL_CHECK) takes their place. With both rules and no full
check, a copy of the model run by hand keeps every invariant and the
liveness property (3,204,985 states), so either rule set is enough.

2.5 Left out
------------

The model leaves out the items below.

* CRC values, training detail, lane skew and bit slip. A slip is a flag that
  faults every frame until training.
* The handshake of the bundle crossing (level flag and identifier). A bundle
  is handed over in one step. The bundle repeated while the core is closed is
  the core's message at the close, which can be newer than the bundle that
  the word side copied last.
* The write side's lag in seeing the read count. Its full test uses the true
  occupancy. In the design the read count arrives within three word-clock
  cycles, which only makes the test earlier and is far shorter than a credit
  message (at least 448 word-clock cycles). A copy of the model with the lag
  reported a record that met a stale full flag within its credit, which the
  design cannot do for that reason.
* The write of a fault token in eight beats. The model writes and commits a
  token in one step. In the design a frame that starts meanwhile abandons the
  write, fails for want of space and the write begins again, which the model
  covers as the frame first and the token second.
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
M1  The open-epoch credit keeps one slot for a fault      section 3.6, stated
    token (free space minus one).
M2  The core starts a new epoch after a marker timeout    section 3.5, stated
    and after every word-domain reset.
M3  The first model needed a closed core that drops a     not adopted. The
    slot faster than the link writes one. The link        model now has the
    receiver drops one slot in eight core cycles and      full check and passes
    relies on the write side's full check instead.        without this rule
M4  The first model needed a drain test that waits for    not adopted, see M3
    the synchronized slot count to settle.
M5  A resume or rejoin carries the open-epoch credit, as  section 3.6, stated
    the link receiver does. The first model passed with
    zero as well.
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
M14 A record that finds the FIFO full while its engine    section 3.4, stated
    keeps to its limit needs a slot of an earlier epoch
    still in the FIFO. The credit check of section 2.3
    holds with two and with three faults.
M15 The word domain takes the marker of any epoch and     section 3.3, stated
    the core drops markers of other epochs.
=== ===================================================== =====================

5. Counterexamples
==================

Each variant below changes one or two switches of a model. ``make model`` runs every
variant and fails unless the variant reports the error shown, so every check
above is seen to fail on a bad input. Each counterexample becomes the test
named in its row.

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
link, FULL_CHECK false          The write side writes without the full        fifo_full_closed_core and
                                test. The marker of an epoch that a marker    slots_pile_up_closed_core (link unit
                                timeout abandoned, the fault token of the     test), fifo_overrun (top level).
                                next training and the next marker overflow
                                the FIFO behind a slow core.
link, FULL_CHECK false,         After a word-domain reset the drain test      word_reset_after_two_commits (link
FAST_DROP true                  runs on a count that has not caught up with   unit test).
                                a record and a fault token, and the new
                                marker overflows the FIFO (the first model's
                                DRAIN_SETTLED counterexample).
link, FULL_CHECK false,         After a lost clock the marker of the          slots_pile_up_closed_core (link unit
DRAIN_SETTLED true              abandoned epoch, the fault token of the next  test).
                                training and the next marker pile up behind
                                a slow core and overflow the FIFO (the first
                                model's FAST_DROP counterexample).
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
