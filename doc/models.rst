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
of which must fail with its expected error. A time-out, a missing state count,
a verifier that does not compile or a variant that passes fails the target.
The checks are not part of CI.

The results below are from the run described in the run record Model Checks
(rumur v2025.02.02, 15 threads).

======================= ============ ============= ======== ===================
Model                   States       Rules fired   Time     Result
======================= ============ ============= ======== ===================
link replay             1,690,240    7,780,901     8 s      No error found
validator pipeline      2,829,009    5,946,561     134 s    No error found
======================= ============ ============= ======== ===================

2. Link Replay Model
====================

2.1 Contents
------------

Each actor of the model is listed below with what it does.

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
word domain    Hunts for training and then the marker of the epoch of its held
               bundle. In an open epoch it writes records, and a fault token
               on a CRC fault or on training. A slot is written and then
               committed in a separate step. A word-domain reset drops the
               slot being written, the held bundle and the message in flight.
record FIFO    Two slots with free, writing and committed states, and slot
               counts modulo four for the write side, the read side and the
               synchronized write count, which follows one step at a time.
core           Open, draining or waiting for a marker. Accepts a record only
               at the last accepted sequence plus one, closes on any other
               record or a fault token, drains, starts the next epoch and
               opens on its marker. Takes the marker's sequence as its base
               after a rejoin. Repeats its last message unchanged while it
               drains. Starts a new epoch after a marker timeout and after
               every word-domain reset.
back channel   One message in flight. The word side takes the core's current
               message when the line is free, so values are always absolute.
               A message is received or lost, and repeats come from the next
               message carrying the same values.
============== ================================================================

The environment may inject at most three of the following in one run: a bit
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
FAULTS          3       injected faults and resets in one run
=============== ======= =======================================================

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
ownership                          a slot is read only when committed, and the
                                   slot being written is not touched by reads
unexpected message or slot         a credit of an epoch the engine has not
                                   started, a credit before its marker, a
                                   resume below the acknowledged sequence or
                                   above the sent one, a marker in an open
                                   epoch, and a marker whose sequence is not
                                   the last accepted plus one are errors
no deadlock or livelock            liveness: from every reachable state a
                                   state with every record delivered is
                                   reachable
================================== ============================================

Two cover properties show that the FIFO fills (11,280 hits) and that every
record is delivered after all three faults (114,120 hits).

2.4 Timing rules
----------------

The model has no clock, so the rules below are written into it as guards.
Each is a rule that the link receiver must meet.

* The marker timeout is taken only when no frame, slot write or message of an
  earlier epoch is in flight and the FIFO has been read empty. The timeout is
  91 us, far longer than any of these.
* While no epoch is open, the core reads every slot before the word domain
  commits the next one. The link writes a slot at most every eight word clock
  cycles (53 ns), so the core must drop a slot in fewer than four core cycles
  while it drains or waits for a marker.
* The drain test holds for the synchronizer latency, so a slot committed just
  before it has been counted.
* Runs in which an epoch value comes round while a frame, slot or message of
  its earlier use is still in flight are removed (an assumption). With 8-bit
  epochs that needs 255 epochs within one frame or message time.

2.5 Left out
------------

The model leaves out the items below.

* CRC values, training detail, lane skew and bit slip. A slip is a flag that
  faults every frame until training.
* The handshake of the bundle crossing (level flag and identifier). A bundle
  is handed over in one step.
* The write side's view of the read count. The overflow check uses the true
  occupancy, which holds because a credit takes a back-channel message to
  reach the engine.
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

The liveness pass takes most of the 134 s. A cover property confirms that an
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
* Sizes other than one, and records of action trade.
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
M3  While no epoch is open the core drops a slot faster   not adopted: the RTL
    than the link writes one (within four core cycles).   drops one slot in 8
                                                          cycles and relies on
                                                          the write side, which
                                                          the model leaves out
M4  The drain test counts only after the synchronized     not adopted, see M3
    slot count has been stable for the synchronizer
    latency.
M5  A resume or rejoin may carry a credit of zero. The    section 3.6 gives
    model also passes with the open-epoch credit in a     every message the
    resume (5,318,156 states, 40 s, one run outside       open-epoch credit
    make model), so zero is a choice, not a need.
M6  The engine ignores a repeated resume or rejoin,       section 3.7, stated
    values included.
M7  A rejoin after a channel reset can deliver again      section 3.5, stated
    records that were delivered but not acknowledged.
    It never leaves a gap. The quarantine of every
    instrument covers the repeats.
M8  A marker seen by the word domain inside an open       section 3.3, stated
    epoch, or read by the core in an open epoch, cannot
    occur, and the model treats it as an error.
M9  The forwarding register is valid for the next slot    section 4.8, stated
    only, and any slot without a record leaves it
    invalid.
M10 Each wait of section 4.8 is needed (section 6).       section 4.8, stated
M11 The refusal test compares the highest dropped         sections 2.3 and 4.4,
    sequence with S by signed difference.                 stated
M12 A resynced instrument drops records at or below S     section 4.4, stated
    until its first accepted record.
M13 A rejected record is not a dropped one.               section 4.3, stated
=== ===================================================== =====================

5. Counterexamples
==================

Each variant below changes one switch of a model. ``make model`` runs every
variant and fails unless the variant reports the error shown, so every check
above is seen to fail on a bad input. Each counterexample becomes the test
named in its row.

=============================== ============================================= =========================================
Variant                         Counterexample                                Test
=============================== ============================================= =========================================
link, MARKER_TIMEOUT false      A lane slip and a bit error destroy the       Destroyed marker after a resume. The
                                marker of a new epoch. Nothing enters the     channel must recover within one marker
                                FIFO, and the core waits for ever.            timeout with no gap or duplicate.
                                Liveness fails.
link, RESET_EPOCH false         A word-domain reset after the core has read   Word-domain reset just after the marker
                                the marker leaves the core open and the       is read. The channel must recover.
                                word domain hunting. Liveness fails.
link, CREDIT_RULE 0             A window of two records fills the FIFO and    Full credit window, then a CRC error on
                                a bit error in the next idle frame needs a    an idle frame. An assertion that a fault
                                third slot for its fault token.               token always finds a free slot.
link, FAST_DROP false           After a channel reset the core is slow to     Repeated marker timeouts with a stalled
                                read. The marker of an abandoned epoch, a     core read side. An assertion on the
                                fault token and the next marker overflow      drop time of a closed core.
                                the FIFO.
link, DRAIN_SETTLED false       A word-domain reset comes with a record and   Word-domain reset in the cycle after two
                                a fault token committed but not yet           slots commit. An assertion that the FIFO
                                synchronized. The core drains on the stale    never overflows.
                                count, and the new marker overflows.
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
