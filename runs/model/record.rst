.. ===========================================================================
.. record.rst : model checks of the replay protocol and pipeline
.. ===========================================================================

============
Model Checks
============

1. Run
======

``MODEL_THREADS=3 make model`` was run on the work tree with rumur
v2025.02.02 and gcc 12.4 (``-O2 -mcx16``), each verifier using three
threads. It checked the link replay model and the validator pipeline model as
committed, the link model with three faults and no liveness property, and
then the twelve variants of the Protocol Models document, section 5. Every
check ended as expected. The lines below are the target's summary and the
closing lines of the link checker logs, copied unchanged.

.. code-block:: text

   PASS link_replay: No error found, 9904961 states, 44043424 rules fired in 234s, 234 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 266s, 266 s wall
   PASS link_replay_FAULTS_3_CHECK_LIVE_false: No error found, 33488358 states, 171695516 rules fired in 182s, 182 s wall
   CAUGHT link_replay_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 217718 states, 774518 rules fired in 3s, 3 s wall
   CAUGHT link_replay_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 10025633 states, 44449434 rules fired in 205s, 205 s wall
   CAUGHT link_replay_CREDIT_RULE_0: record within its credit found the FIFO full, 560 states, 1393 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false: record FIFO overflow, 1479 states, 3794 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_FAST_DROP_true: record FIFO overflow, 36401 states, 119132 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_DRAIN_SETTLED_true: record FIFO overflow, 2201 states, 6101 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_false: record decision differs from the reference, 109858 states, 193959 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 390942 states, 784094 rules fired in 5s, 5 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 114768 states, 196279 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 190707 states, 350975 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: differs from the reference, 415022 states, 825167 rules fired in 4s, 4 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 107388 states, 187382 rules fired in 1s, 1 s wall
   model checks: all passed

   link_replay.log
     cover "record FIFO full" hit 4514718 times
     cover "record finds the FIFO full" hit 745944 times
     cover "every record delivered after every fault" hit 212449 times
     No error found.
     9904961 states, 44043424 rules fired in 234s.

   link_replay_FAULTS_3_CHECK_LIVE_false.log
     cover "record FIFO full" hit 16864136 times
     cover "record finds the FIFO full" hit 3006032 times
     cover "every record delivered after every fault" hit 772512 times
     No error found.
     33488358 states, 171695516 rules fired in 182s.

The verifiers are multithreaded, so a variant can stop at a different error
trace and state count from one run to the next. In the first run of this
version (link model 201 s, pipeline model 264 s, the same state counts) the
RECORD_STALL variant stopped at "written row differs from the
reference" instead of "record decision differs from the reference", which
failed the target. Both are a difference from the reference, so the variant
now expects the common text "differs from the reference". The counts of the
models that pass do not change.

2. Findings and Fixes
=====================

The first link model followed the credit rule as first written, with the limit
at the last accepted sequence plus the free FIFO space. It overflowed the FIFO
at once: a full window left no slot for the fault token of a bit error in the
next idle frame. With one slot kept for the token, the checker then found
overflows that no credit rule cures. A marker of an abandoned epoch, a fault
token and the next marker could pile up while the core read slowly, and a
drain test on a synchronized count that had not caught up let the core start
an epoch with slots still arriving. Both were fixed by timing rules on the
core (a closed core drops a slot before the next is committed, and the drain
test waits out the synchronizer latency).

The epoch compared modulo four then aliased. Markers and messages of an epoch
four changes old were taken as current, which the 8-bit design cannot see
within a frame or message time. The runs in which that happens are removed
by an assumption, and the marker timeout is taken only when nothing of an
earlier epoch is in flight. After that the model was aligned with the
specification as it now stands (zero credit in a resume or rejoin, the last
message repeated while the core drains), and it passed.

The pipeline model passed as first written with the forwarding register valid
for the next slot only. The reading of the rule in which the register is held
until the next record write failed: a record after a host write of its
instrument took the older record's tables. The first pipeline run, with three
requests and wider record and host-write choices, reached about 40 million
states and was stopped. The choices were narrowed, and a run with four
requests was stopped at 13.9 million states after 168 s, so the committed
model has three.

2.1 Link model aligned with the link receiver
---------------------------------------------

The link receiver was built without the two timing rules above. It drops one
slot every eight core cycles whatever the epoch state, its drain test reads
the synchronized count, and it relies on its write side instead: a fault
token waits for a free slot and a record that finds the FIFO full is a
framing fault. The model was changed to follow it. The word domain now takes
a marker of any epoch, holds a waiting fault token, faults a record on a
full FIFO and drops a marker that finds no space. The core closes on a
marker in an open epoch and on a resume marker of the wrong sequence, as the
design does, and these two are still reported as errors. A lost clock or a
word-domain reset closes the epoch only once the resume has been taken, and
a resume and rejoin carry the open-epoch credit. A credit check was added: a
record that finds the FIFO full is an error unless a slot written before the
marker that opened framing is still in the FIFO.

The first version with these changes, with the write side's read count
lagging one step at a time, reported a record within its credit finding the
FIFO full. The core had read both slots and sent a credit, and the engine's
record arrived before the write side saw the reads. In the design a credit
takes at least 448 word-clock cycles to reach the engine and the read count
three, so the lag was taken out of the model and the reason is written in
the Protocol Models document, section 2.5. With that lag, the epoch of
every slot and the read count that each credit was taken at as ghost
variables, the run with three faults was stopped by the 300 s limit after
68.9 million states. Without them the safety pass with three faults ended
at about 30 million states in 141 s, but the liveness proof still had 29
million constraints left at 300 s. The committed model keeps one stale bit
per slot, checks liveness with two faults (234 s) and safety with three
(182 s).

The outcome of each rule is below.

========================================== =========================== ==================
Rule                                       Before                      After
========================================== =========================== ==================
open-epoch credit                          free space: overflow        free space less
                                                                       one: no error
closed core read rate                      not stated: overflow        drop before next
                                                                       commit: no error
drain test                                 on the synchronized count:  count settled:
                                           overflow                    no error
forwarding register                        held until the next record  next slot only:
                                           write: wrong decision       no error
write side full check (link receiver)      left out: model needed the  in the model, no
                                           two core rules above        core rule: no error
full check removed (FULL_CHECK false)      not in the model            overflow
========================================== =========================== ==================

3. Not Checked
==============

Start of day, channel and core reset of the validator, the event output stall
and runs of four or more pipeline requests were not checked. The link model
does not check the bundle handshake, the CRC, skew and slip detail, the write
side's lag in seeing the read count, the eight-beat write of a fault token,
liveness with three faults, or the engine that ignores an aliased resume
after a long back-channel outage. The earlier rule set (FULL_CHECK false
with FAST_DROP and DRAIN_SETTLED both true) is not part of ``make model``.
It was run once by hand on a copy of this version (3,204,985 states, 13 s):
every invariant and the liveness property held, and the checker reported
only the cover "record finds the FIFO full" as not hit, which cannot be hit
without the full check. The Protocol Models document, sections 2.5, 3.4 and 6, gives the
reasons.

The run was made with three verifier threads on a host shared with
place-and-route runs (load average about 17 on 15 cores). The link model
took 234 s and the validator pipeline model 266 s of the 300 s limit, so a
more heavily loaded host can time the pipeline model out.

4. Run With the Trade Entries
=============================

The models were run again, unchanged, on the work tree after commit 5cc1fdb,
which adds the trade entries to the specification. The validator pipeline
model represents a trade by the change or delete that its fill makes to the
row (Protocol Models, section 3.4), so the model itself did not change.

The first run failed one variant. Without forwarding, the verifier with
three threads reported the follower's reject reason before its decision, so
the check that looked only for "record decision differs from the reference"
failed with

.. code-block:: text

   FAIL validator_pipeline_FORWARD_false: variant did not report "record decision differs from the reference" (status 1)
   Assertion failed: build/validator_pipeline_FORWARD_false.m:333.5-80: reject reason differs from the reference

Which assertion a multi-threaded search reaches first depends on thread
timing. The variant now accepts either message ("differs from the
reference"), and the second run passed every check.

.. code-block:: text

   PASS link_replay: No error found, 9904961 states, 44043424 rules fired in 92s, 92 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 163s, 163 s wall
   PASS link_replay_FAULTS_3_CHECK_LIVE_false: No error found, 33488358 states, 171695516 rules fired in 83s, 83 s wall
   CAUGHT validator_pipeline_FORWARD_false: differs from the reference, 8449 states, 14449 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 100038 states, 164750 rules fired in 0s, 0 s wall
   model checks: all passed

The other ten variants were caught with the same messages as in section 1.

5. Run With the Credit of 127
=============================

The link model was changed for the credit of 127 in every message. Each
message now carries a credit of DEPTH - 1 (CREDIT_RULE 2), and the write side
sees the read count through its own synchronized count, which trails the
core's count by any number of steps. The engine takes a message only once the
write side has seen every read made before the message was loaded
(READ_ORDER). Two variants were added, a credit of DEPTH (CREDIT_RULE 3) and
the read order dropped (READ_ORDER false). The sizes did not change.

``MODEL_THREADS=3 make -C models BUILD=...`` was run on the work tree after
commit de9b6dd with rumur v2025.02.02 and gcc 12.4 (``-O2 -mcx16``), on a host
shared with place-and-route runs (load average 17 to 29 on 15 cores). Every
check ended as expected. The summary is below, copied unchanged.

.. code-block:: text

   PASS link_replay: No error found, 11734981 states, 54953381 rules fired in 116s, 116 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 170s, 170 s wall
   PASS link_replay_FAULTS_3_CHECK_LIVE_false: No error found, 32374298 states, 173829034 rules fired in 101s, 101 s wall
   CAUGHT link_replay_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 238182 states, 854228 rules fired in 2s, 2 s wall
   CAUGHT link_replay_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 11846817 states, 55358619 rules fired in 110s, 110 s wall
   CAUGHT link_replay_CREDIT_RULE_0: record within its credit found the FIFO full, 3727 states, 11359 rules fired in 0s, 0 s wall
   CAUGHT link_replay_CREDIT_RULE_3: record within its credit found the FIFO full, 2153 states, 6551 rules fired in 0s, 0 s wall
   CAUGHT link_replay_READ_ORDER_false: record within its credit found the FIFO full, 490 states, 1361 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false: record FIFO overflow, 7728 states, 23313 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_FAST_DROP_true: record FIFO overflow, 430790 states, 1467582 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_DRAIN_SETTLED_true: record FIFO overflow, 2359 states, 6848 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_false: differs from the reference, 107365 states, 188175 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 587923 states, 1248727 rules fired in 6s, 6 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 135365 states, 238954 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 268205 states, 513532 rules fired in 2s, 2 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: differs from the reference, 411584 states, 841599 rules fired in 3s, 3 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 36813 states, 60979 rules fired in 0s, 0 s wall
   model checks: all passed

   link_replay.log
     cover "record FIFO full" hit 2951907 times
     cover "record finds the FIFO full" hit 1382640 times
     cover "every record delivered after every fault" hit 273916 times

   link_replay_FAULTS_3_CHECK_LIVE_false.log
     cover "record FIFO full" hit 9630684 times
     cover "record finds the FIFO full" hit 4092512 times
     cover "every record delivered after every fault" hit 761924 times

The link checks compare with section 1 as below. The validator pipeline
model did not change.

======================== ======================== ========================
Check                    Credit 127 - occupancy   Credit 127, read lag
======================== ======================== ========================
link replay              9,904,961 states, 234 s  11,734,981 states, 116 s
link replay, 3 faults    33,488,358 states, 182 s 32,374,298 states, 101 s
======================== ======================== ========================

The three variants that give "record FIFO overflow" were also run by hand on
one thread, on this model and on the model of section 1, and each stops on
the same shortest trace in both. Without the full check, and with
DRAIN_SETTLED, a rejoin with a credit of one lets the marker and record 1
fill both slots, and the fault token of a bit error in the next idle frame is
written into a full FIFO. With FAST_DROP, a word-domain reset leaves a record
and a fault token outside the core's count at the drain, and the next marker
overflows the FIFO. The only difference is one step of the read count
crossing in the FAST_DROP trace. The variants therefore still fail on the
missing full check.

5.1 Findings
------------

The first version of this change counted, as before, only committed slots in
the exception for a slot of an earlier epoch. The safety pass with two faults
stopped after 3,317 states with "record within its credit found the FIFO
full". A fault token, written when the word domain saw training in an open
epoch, had been read by the core but not yet seen by the write side, so the
marker and record 1 of the new epoch found both slots counted. A slot that
the write side still counts is now part of the exception whether or not the
core has read it, since the record would have found it full a moment earlier
in the same way.

The straggler of a word-domain reset stays reachable. Two copies of the model
were run by hand on one thread with the safety properties only. In the first
the exception was narrowed back to committed slots (58,689 states). In the
second the straggler was marked as a ghost flag at the load of the first
resume or rejoin of an epoch, and a record that finds the FIFO full behind a
read straggler was reported as its own error (92,523 states). Both stopped
on the trace below.

.. code-block:: text

   rejoin 1 (credit 1) taken by the engine, training sent
   channel reset
   marker 1 written into slot 0 and committed
   word-domain reset request
   core, draining on a count that has not seen slot 0, starts epoch 2
   rejoin 2 (credit 1) loaded and taken by the engine, training, marker 2
   marker 2 written into slot 1, record 1 sent
   core sees slot 0 and drops it, the write side has not seen the read
   record 1 finds both slots counted

The read order does not hold the engine back here, because slot 0 is read
after the load. In the committed model the record becomes a framing fault
and costs a further epoch. The design excludes it only by the time bound.

The safety pass with three faults ended in 101 s. The same model with three
faults and the liveness property was stopped by the 300 s limit. It had
explored about 32.4 million states in 76 s and had about 16.7 million of its
liveness constraints left. Run again by hand with a limit of 900 s, it ended
with no error found.

.. code-block:: text

   32374298 states, 173829034 rules fired in 314s.

That is past the five-minute limit, so ``make model`` still checks liveness
with two faults only.

The earlier rule set (FULL_CHECK false with FAST_DROP and DRAIN_SETTLED both
true) was run by hand on this model. The checker reported only the cover
"record finds the FIFO full" as not hit (26,837,808 states, 57 s), which
cannot be hit without the full check, and it counts that as an error and
skips the liveness pass. A copy without that cover kept every invariant and
the liveness property.

.. code-block:: text

   26837808 states, 120355402 rules fired in 220s.

5.2 Not Checked
---------------

The time bound on the read count is not checked in cycles. The model leaves
out a straggler read within a few word-clock cycles of the load, and accepts
the framing fault that follows in its place. The variants of this section
were caught with a multi-threaded search, so their state counts vary from run
to run. The other items of section 3 still apply, except the write side's
lag, which is now in the model.

5.3 Time Bound
--------------

The exception of section 5.1 was taken out of the link model. A record within
its credit that finds the FIFO full while the word domain has an epoch open is
now an error, whatever the FIFO holds, and the straggler is to be excluded by
the time bound of the Functional Specification, section 3.6, instead. Each
resume or rejoin carries as a ghost count the slots committed before its load
that the write side still counts (TIME_BOUND), and the engine acts on it only
when that count is zero. A credit message keeps the count of reads before its
load (READ_ORDER), because inside an open epoch a committed record waits for
the validator and the time bound does not hold for it. The stale bit of each
slot was removed with the exception.

The model of this step failed, on the trace below (one thread, safety
properties only, 42,113 states). The rejoin of epoch 2 is loaded while marker
1 of the epoch that the channel reset abandoned is still being written, so
its slot is committed after the load and no rule covers it.

.. code-block:: text

   rejoin 1 (credit 1) taken by the engine, training sent
   channel reset
   training and marker 1 taken, slot 0 being written
   core starts epoch 2, rejoin 2 loaded with no slot committed, and taken
   engine sends training
   marker 1 committed into slot 0
   word-domain reset request
   training taken, marker 2 written into slot 1 and committed
   record 1 finds both slots counted, slot 0 not yet in the core's count

A copy that also counted the slot being written at the load failed on the
same trace with marker 1 still on the wire at the load (43,261 states). In
the design both slots arrive within about one record time of the load and a
closed core drops them at once, while the engine's marker follows 4.27 us of
message and 1,706.7 ns of training. The specification states this for records
of the closed epoch in its last paragraph of section 3.6, but gives it no
bound in figures. It was added as a switch, TRAINING_GAP, then set false:
the engine sends the marker of its answer only when no slot is being written,
no fault token waits and every slot committed since the load has been read
and seen. With it the model passed, and every link variant of that
``make model`` but one started from that copy.

The exception is the rule set without the full check and with FAST_DROP.
On the copy with the training gap it reached 6,659,197 states with no
overflow and failed only on the cover "fault token waits for a slot", which
cannot be hit without the full check, so the first ``make model`` run of this
version failed that variant with ``variant did not report "record FIFO
overflow"``. A copy without that cover, run by hand, kept every invariant
and the liveness property (6,659,197 states, 46 s). Its counterexample is a record and a fault token left outside
the core's count at a drain, which the training gap keeps away from the next
marker. The variant was then run without the training gap, where it
overflows as before (853,114 states on one thread).

The ghost counts were checked on a copy, run by hand, that also keeps each
set as one flag per slot (set at the load or at the commit, cleared when the
write side sees the read, and emptied by a channel reset) and asserts in every
state that each count equals its set and that the marker guard is true
exactly when the set of slots committed since the load is empty. The first
run of that copy failed the last assertion after a channel reset, because the
copy did not empty its set there, and the guard itself was right. With the
set emptied the copy passed.

.. code-block:: text

   2 faults, safety   No error found.  9807051 states, 39489566 rules fired in 22s.
   3 faults, safety   No error found.  26460794 states, 129154628 rules fired in 79s.

``MODEL_THREADS=3 make -C models BUILD=...`` was then run on the work tree
after commit 4992b06 (host load average about 6 to 10 on 15 cores). The
summary is below, copied unchanged. The two link checks of the model of that
step failed, which is the finding above, and every other check ended as
expected.

.. code-block:: text

   FAIL link_replay: record within its credit found the FIFO full, 10428 states, 31795 rules fired in 0s, 0 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 154s, 154 s wall
   FAIL link_replay_FAULTS_3_CHECK_LIVE_false: record within its credit found the FIFO full, 44121 states, 155769 rules fired in 0s, 0 s wall
   PASS link_replay_TRAINING_GAP_true: No error found, 6676918 states, 26733410 rules fired in 55s, 55 s wall
   PASS link_replay_TRAINING_GAP_true_FAULTS_3: No error found, 18681050 states, 90549411 rules fired in 178s, 178 s wall
   CAUGHT link_replay_TRAINING_GAP_true_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 161184 states, 532305 rules fired in 1s, 1 s wall
   CAUGHT link_replay_TRAINING_GAP_true_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 6705614 states, 26798884 rules fired in 55s, 55 s wall
   CAUGHT link_replay_TRAINING_GAP_true_CREDIT_RULE_0: record within its credit found the FIFO full, 1262 states, 3083 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_true_CREDIT_RULE_3: record within its credit found the FIFO full, 270 states, 674 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_true_READ_ORDER_false: record within its credit found the FIFO full, 8518 states, 26760 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_true_TIME_BOUND_false: record within its credit found the FIFO full, 6586 states, 18264 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_true_FULL_CHECK_false: record FIFO overflow, 1932 states, 4825 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_true_FULL_CHECK_false_DRAIN_SETTLED_true: record FIFO overflow, 3433 states, 9302 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_FAST_DROP_true: record FIFO overflow, 2370203 states, 9770922 rules fired in 3s, 4 s wall
   CAUGHT validator_pipeline_FORWARD_false: differs from the reference, 8245 states, 14081 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 117916 states, 206302 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 1967 states, 2107 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 235433 states, 441203 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: differs from the reference, 19630 states, 29781 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 31050 states, 51353 rules fired in 1s, 1 s wall
   model checks: 2 failed

The link checks compare with section 5 as below.

=========================== ============================ ============================
Check                       Credit 127, exception        Time bound, no exception
=========================== ============================ ============================
link replay                 11,734,981 states, no error  10,428 states, FIFO full
link replay, 3 faults       32,374,298 states, no error, 44,121 states, FIFO full
                            no liveness
training gap                not in the model             6,676,918 states, no error
training gap, 3 faults      not in the model             18,681,050 states, no error
=========================== ============================ ============================

The variant without the time bound (TIME_BOUND false, with the training gap)
stops, on one thread, on the trace of Design Review row C1: marker 1 is
committed into slot 0 before a word-domain reset, the core drains on a count
that has not seen it and loads rejoin 2, and marker 2 and record 1 find both
slots counted (43,411 states). The credit of DEPTH and the variant without the
read order stop, on one thread, on the traces that the Protocol Models
document gives in section 5 (4,371 and 35,456 states).

5.4 Not Checked
---------------

At this step the training gap was not a rule of the specification with a
bound, so the link model of this step failed and ``make model`` failed.
Section 6 records the model once the specification stated the bound. The
model has no validator, so the case of a validator that holds the last
accepted record while a closed core should drop the slots behind it
(Functional Specification, section 3.6, last paragraph) is outside every
rule and was not checked. Runs with four or more faults were not checked.

6. Committed Model With the Training Gap
========================================

The Functional Specification, section 3.6, now bounds a slot that is still on
the link or being written when the core loads a resume or rejoin. It commits
at most 206.7 ns after the load and is seen as read at most 362.2 ns after
it, while the marker that the message allows cannot be written earlier than
5,986.7 ns after the load (Interface Budgets, section 6). The link model
therefore sets TRAINING_GAP true, beside READ_ORDER and TIME_BOUND, with a
credit of DEPTH - 1 in every message (CREDIT_RULE 2). ``models/run.sh`` checks
the committed model with two faults and every property, with three faults
with and without the liveness property, and the variants that must fail,
now with TRAINING_GAP false among them. The variant without the full check
and with FAST_DROP also drops the training gap, because with the gap it
keeps every invariant (section 5.3).

``MODEL_THREADS=3 make -C models BUILD=...`` was run with rumur v2025.02.02
and gcc 12.4 (``-O2 -mcx16``), three threads a verifier, and ended with exit
status 0. rumur generates the same C from the models of commit ffea01e as the
verifiers of this run were built from, for both models, so the run checked
the committed models. The summary is below, copied unchanged, with the
closing lines of the passing link logs.

.. code-block:: text

   PASS link_replay: No error found, 6676918 states, 26733410 rules fired in 53s, 53 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 169s, 169 s wall
   PASS link_replay_FAULTS_3_CHECK_LIVE_false: No error found, 18681050 states, 90549411 rules fired in 45s, 45 s wall
   PASS link_replay_FAULTS_3: No error found, 18681050 states, 90549411 rules fired in 168s, 169 s wall
   CAUGHT link_replay_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 161184 states, 532305 rules fired in 0s, 0 s wall
   CAUGHT link_replay_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 6705614 states, 26798884 rules fired in 56s, 56 s wall
   CAUGHT link_replay_CREDIT_RULE_0: record within its credit found the FIFO full, 1371 states, 3810 rules fired in 0s, 0 s wall
   CAUGHT link_replay_CREDIT_RULE_3: record within its credit found the FIFO full, 1393 states, 3654 rules fired in 0s, 0 s wall
   CAUGHT link_replay_READ_ORDER_false: record within its credit found the FIFO full, 5207 states, 16289 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TIME_BOUND_false: record within its credit found the FIFO full, 11956 states, 32850 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_false: record within its credit found the FIFO full, 1953 states, 4978 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false: record FIFO overflow, 2940 states, 7362 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_DRAIN_SETTLED_true: record FIFO overflow, 1394 states, 3518 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_false_FULL_CHECK_false_FAST_DROP_true: record FIFO overflow, 2017285 states, 7761730 rules fired in 3s, 3 s wall
   CAUGHT validator_pipeline_FORWARD_false: differs from the reference, 8459 states, 14440 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 109313 states, 182058 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 100262 states, 171836 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 12485 states, 19723 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: differs from the reference, 22359 states, 33308 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 83028 states, 130067 rules fired in 0s, 0 s wall

   link_replay.log
     cover "record FIFO full" hit 1175511 times
     cover "fault token waits for a slot" hit 347877 times
     cover "every record delivered after every fault" hit 222990 times

   link_replay_FAULTS_3.log
     cover "record FIFO full" hit 3944532 times
     cover "fault token waits for a slot" hit 1174900 times
     cover "every record delivered after every fault" hit 557048 times

The two models that pass reach the same state counts as the copy with the
training gap in section 5.3, which is the same link model with the switch
set the other way. The link checks compare with the release 1.1 model run
(section 4) as below.

=============================== ============================== ==============================
Item                            Release 1.1 model (section 4)  Committed model (this run)
=============================== ============================== ==============================
credit in every message         127 minus the occupancy        127 (DEPTH - 1)
write side's lag on the read    left out                       in the model, bounded by
count                                                          READ_ORDER, TIME_BOUND and
                                                               TRAINING_GAP
link replay, 2 faults           9,904,961 states, 92 s,        6,676,918 states, 53 s,
                                no error                       no error
link replay, 3 faults, safety   33,488,358 states, 83 s,       18,681,050 states, 45 s,
                                no error                       no error
link replay, 3 faults, with     not run, over 300 s            18,681,050 states, 168 s,
liveness                                                       no error
validator pipeline              2,829,009 states, 163 s        2,829,009 states, 169 s
variants caught                 12 of 12 (6 link, 6 pipeline)  16 of 16 (10 link, 6 pipeline)
=============================== ============================== ==============================

The link model's counterexample without the training gap was made into the
link unit test rejoin_marker_in_flight (Link Receiver Testbench, section 4).
It places the load of the next rejoin at twelve phases from the old marker's
frame and measured the old marker seen as read 140.8 to 242.2 ns after the
load, within the 362.2 ns of the specification, over seeds 1 and 2. After a
channel reset, which is the start of the model's trace, the old marker is
sent only after the load, and the specification gives that slot no figure
from the load (Protocol Models, section 2.3).

6.1 Not Checked
---------------

The model has no validator, so a validator that holds the last accepted
record while a closed core should drop the slots behind it is not checked.
Runs with four or more faults, the eight-beat write of a fault token, the
bundle handshake and any bound in cycles on the write side's lag are not in
the model. The three time bounds are assumptions of the model, and their
figures come from the Interface Budgets, section 6, and the link unit tests,
not from the model. The variants were caught by a multi-threaded search, so
their state counts vary from run to run, and only the passing runs' cover
lines were read. The models were not run again for this record.

7. Run With the Read-Count Agreement
====================================

The word side of the link now takes a new read count only when two
successive synchronized samples agree (Functional Specification, section
3.6). The link model keeps its write side's lagging copy of the read count,
which can only ever show an older count, and a variant was added that lets
the write side see one read that the core has not made (READ_AHEAD true), as
a Gray count mixed at the first edge after a stopped word clock did in the
link unit test on seed 9 of release 1.2. The committed model does not
change otherwise.

``MODEL_THREADS=3 make model`` was run on the tree of commit 824fb70, whose
models are those of commit 0cd0997, with rumur v2025.02.02 and gcc 12.4, on a
host shared with the release 1.3 place-and-route runs. It ended with exit
status 0 and ``model checks: all passed``. The summary is below, copied
unchanged.

.. code-block:: text

   PASS link_replay: No error found, 6676918 states, 26733410 rules fired in 49s, 49 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 165s, 165 s wall
   PASS link_replay_FAULTS_3_CHECK_LIVE_false: No error found, 18681050 states, 90549411 rules fired in 40s, 41 s wall
   PASS link_replay_FAULTS_3: No error found, 18681050 states, 90549411 rules fired in 154s, 154 s wall
   CAUGHT link_replay_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 161184 states, 532305 rules fired in 1s, 1 s wall
   CAUGHT link_replay_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 6705614 states, 26798884 rules fired in 48s, 49 s wall
   CAUGHT link_replay_CREDIT_RULE_0: record within its credit found the FIFO full, 1733 states, 4568 rules fired in 0s, 0 s wall
   CAUGHT link_replay_CREDIT_RULE_3: record within its credit found the FIFO full, 1472 states, 3953 rules fired in 0s, 0 s wall
   CAUGHT link_replay_READ_ORDER_false: record within its credit found the FIFO full, 1035 states, 2727 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TIME_BOUND_false: record within its credit found the FIFO full, 7120 states, 19628 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_false: record within its credit found the FIFO full, 1424 states, 3800 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false: record FIFO overflow, 3865 states, 10581 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FULL_CHECK_false_DRAIN_SETTLED_true: record FIFO overflow, 894 states, 2366 rules fired in 0s, 0 s wall
   CAUGHT link_replay_READ_AHEAD_true: record FIFO overflow, 25512 states, 91377 rules fired in 0s, 0 s wall
   CAUGHT link_replay_TRAINING_GAP_false_FULL_CHECK_false_FAST_DROP_true: record FIFO overflow, 2092344 states, 8042168 rules fired in 3s, 3 s wall
   CAUGHT validator_pipeline_FORWARD_false: differs from the reference, 7938 states, 13899 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 298355 states, 568219 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 14012 states, 22067 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 256856 states, 483108 rules fired in 2s, 2 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: differs from the reference, 21304 states, 32113 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 20616 states, 31048 rules fired in 0s, 0 s wall
   model checks: all passed

The models that pass reach the state counts of section 6, so the committed
model is unchanged by the new switch at its default. The variant READ_AHEAD
true overflows the FIFO: the write side counts a slot free that the core has
not read, and a record is written over it. 17 of 17 variants were caught
(11 link, 6 pipeline).

7.1 Not Checked
---------------

The model does not check the agreement itself in cycles. It shows that a
write side that sees a read before it is made loses a record, and that a
write side that only ever lags keeps every property; the RTL's claim that
two agreeing samples can only show an older count rests on the link unit
test read_count_mixed_after_stop, the planted row read_count_any and the
crossing plan (Clock and Reset Plan). Only the summary lines above were
read, not the cover lines.
