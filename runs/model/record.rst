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
