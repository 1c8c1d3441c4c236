.. ===========================================================================
.. record.rst : model checks of the replay protocol and pipeline
.. ===========================================================================

============
Model Checks
============

1. Run
======

``make model`` was run on the work tree with rumur v2025.02.02 and gcc 12.4
(``-O2 -mcx16``), each verifier using the 15 threads of the host. It checked
the link replay model and the validator pipeline model as committed and then
the eleven variants of the Protocol Models document, section 5. Every check
ended as expected. The lines below are the target's summary and the closing
lines of the two checker logs, copied unchanged.

.. code-block:: text

   PASS link_replay: No error found, 1690240 states, 7780901 rules fired in 8s, 8 s wall
   PASS validator_pipeline: No error found, 2829009 states, 5946561 rules fired in 134s, 134 s wall
   CAUGHT link_replay_MARKER_TIMEOUT_false: liveness property "every record reaches the validator" violated, 94614 states, 366283 rules fired in 1s, 1 s wall
   CAUGHT link_replay_RESET_EPOCH_false: liveness property "every record reaches the validator" violated, 1748728 states, 8026853 rules fired in 10s, 10 s wall
   CAUGHT link_replay_CREDIT_RULE_0: record FIFO overflow, 24580 states, 87967 rules fired in 0s, 0 s wall
   CAUGHT link_replay_FAST_DROP_false: record FIFO overflow, 3808 states, 12415 rules fired in 0s, 0 s wall
   CAUGHT link_replay_DRAIN_SETTLED_false: record FIFO overflow, 221667 states, 774440 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_FORWARD_false: record decision differs from the reference, 160135 states, 290333 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_FORWARD_RULE_0: record decision differs from the reference, 146978 states, 316510 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SNAPSHOT_STALL_false: is stale, 12949 states, 13640 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_HOST_STALL_false: host write refusal differs from the reference, 261195 states, 527950 rules fired in 1s, 1 s wall
   CAUGHT validator_pipeline_RECORD_STALL_false: record decision differs from the reference, 68458 states, 124426 rules fired in 0s, 0 s wall
   CAUGHT validator_pipeline_SIGNED_COMPARE_false: host write refusal differs from the reference, 70689 states, 126965 rules fired in 0s, 0 s wall
   model checks: all passed

   link_replay.log
     cover "record FIFO full" hit 11280 times
     cover "every record delivered after every fault" hit 114120 times
     No error found.
     1690240 states, 7780901 rules fired in 8s.

   validator_pipeline.log
     cover "pipeline empty after every request" hit 7356 times
     No error found.
     2829009 states, 5946561 rules fired in 134s.

The verifiers are multithreaded, so a variant can stop at a different error
trace and state count from one run to the next. The counts of the two models
that pass do not change.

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
========================================== =========================== ==================

3. Not Checked
==============

Start of day, channel and core reset of the validator, the event output stall
and runs of four or more pipeline requests were not checked. The link model
does not check the bundle handshake, the CRC, skew and slip detail, or the
engine that ignores an aliased resume after a long back-channel outage. The
Protocol Models document, sections 2.5, 3.4 and 6, gives the reasons.
