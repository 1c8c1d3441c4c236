.. ===========================================================================
.. design_review.rst : faults found in the plan, fixes and tests
.. ===========================================================================

===========================
planigale-mdp Design Review
===========================

1. Method
=========

The plan was read before design work by engineers who had no part in it and
who had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and kept only faults that they could show
with a failing case. The findings are R1 to R13. A second reading of the plan
gave S1 to S6, and writing the functional specification gave D1 to D8. The
Murphi models gave M3 to M8, and building the units gave B1 to B11. The fix of
each is in the planigale-mdp Functional Specification (cited below as FS),
the planigale-mdp Interface Specification (IS) or the Clock and Reset Plan
(CP). Severity is serious when a book, a feed, a channel or a stated bound can
fail, moderate when a rate margin, a resource estimate or a check falls
short, and minor when only the coverage of a test falls short. The reading
of the trade plan gave T1 to T4 (section 7), that of the credit and margin
plan C1 to C6 (section 8) and that of the member recovery and regression
plan N1 to N5 (section 9), and that of the restart detection plan P1 to
P5 (section 10).

The status of each finding takes one of the values below.

==========  ===================================================================
Status      Meaning
==========  ===================================================================
planned     the test or run does not exist yet
in place    the test exists and has not yet run to a result
passed      the test ran and passed, in the run named in the row
failing     the test ran and failed, and the miss stays listed
==========  ===================================================================

The rows name the runs below. Each is the last run of that test set on the
work tree.

=========================  ====================================================
Run                        Result
=========================  ====================================================
top-level short set        ``make regress`` in the release 1.4 run, seeds 1 to
                           10, both images, 47 runs and 36 member runs on
                           every seed, all passed
top-level long set         long_rate, long_worst, long_link_burst,
                           long_random, long_pass_rate, long_full_books and
                           long_restarts with their member runs, figures in
                           the Release 1.4 Run Record
seed regression            ``make regress`` in the release 1.4 run: link
                           seeds 1 to 100, validator, feed, transmit,
                           management and stage seeds 1 to 20, top-level
                           short set seeds 1 to 10, every seed passed
link unit test             tb/link, 35 passed, 0 failed
validator unit test        tb/validator, 26 passed, 0 failed, and the link
                           drain test, 4 passed, 0 failed
transmit unit test         tb/tx, 24 passed, 0 failed, and its planted rows
                           sequence_channel_reset and snapshot_resend caught
feed unit test             tb/feed, 107,509 checks passed, 0 failed
management unit test       tb/mgmt, 65 passed, 0 failed, the receive read
                           count across a stopped clock, and the planted row
                           read_count_any caught on seeds 1 to 3
pytest                     ``python3 -m pytest tests``, 908 passed, commit
                           0b5478b, among them 67 restart and resync tests
                           written from the specification
Murphi models              ``make model``, no error, all 17 variants caught
                           (run record Model Checks, section 7)
=========================  ====================================================

2. Findings on the Plan
=======================

The first reading of the plan gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With a read-modify-write longer than eight cycles and a stall-only
       interlock, each record that follows another on the same instrument
       is issued 16 cycles after it. A 64-record message on one instrument at
       the full link rate reaches the validator 4.5 us late, and an 8-record
       sweep uses 0.5 us of the 1 us bound.
     - serious
     - The row in flight stays in the work row for the follower, and the
       summary and tables are forwarded from the write registers into its
       check stage (FS 4.8).
     - Top-level short set, r1_same_instrument_64 (531.5 ns worst
       latency). Validator unit test, same-instrument burst (issued 8 cycles
       apart). Model checks, pipeline variant FORWARD false caught.
     - passed
   * - R2
     - A 10-bit word pointer published in steps of eight changes two Gray
       bits at once (0 to 8), so the core can sample a count of 15 words and
       read words not yet written.
     - serious
     - The pointer that crosses is a Gray slot count, one step per slot, and
       every FIFO that commits whole frames does the same (FS 3.4, CP 4).
     - Top-level short set, record FIFO check in every run, with drifting
       link clocks and a synchronizer that takes a changing bit late at
       random. Link unit test, crossing_counts_every_cycle.
     - passed
   * - R3
     - A CRC error or lost framing is dropped in the word domain with no path
       to the core. The empty FIFO looks like an idle link, the channel stops
       for good and the open datagram never leaves.
     - serious
     - A fault token is written into the FIFO in order and starts the epoch
       change (FS 3.3).
     - Top-level short set, crc_in_message and pass_crc_in_message, every
       frame and member book checked. Link unit test, crc_error_replay.
     - passed
   * - R4
     - Training is sent only after a link start. A one-bit slip of one lane
       with the clock running makes every later record fail and the marker
       never matches.
     - serious
     - Every epoch starts with training and then its marker (FS 3.2, 3.5).
     - Top-level short set, lane_slip and half_word_rotation in both images.
       Link unit test, lane_slip_one_bit and lane_rotation_half_word.
     - passed
   * - R5
     - A toggle handshake whose link-side flops are reset while the clock is
       stopped misses the next toggle about half the time. A reset just
       after a capture sends epoch 0, sequence 0 and limit 0.
     - serious
     - A four-phase handshake whose word-side acknowledge synchronizer resets
       to one. The back channel is silent after a word-domain reset until a
       bundle loaded after the reset has been copied (FS 3.7).
     - Link unit test, clock_loss_after_odd_bundles,
       clock_loss_after_even_bundles and word_reset_after_capture (24 resets
       at varying phases, every bundle after a reset checked fresh).
       Top-level short set, clock_loss and word_reset.
     - passed
   * - R6
     - Records newer than the host's copy are dropped in quarantine, so the
       first record after the host write shows a gap. An instrument updated
       every 64 us almost never resyncs.
     - serious
     - The write carries S, the highest dropped sequence is kept, a write
       below it is refused, records at or below S are then dropped without a
       reject and the resynced book is published (FS 4.3, 4.4).
     - Top-level short set, resync_race (refused, then accepted, members'
       books checked). Pytest, test_resync_mid_message_and_refusal.
     - passed
   * - R7
     - After power-on or a core reset the core has no sequence to resume
       from. A core reset alone zeroes the FIFO read pointer while the write
       pointer stays.
     - serious
     - A rejoin takes the marker's sequence as the base, every instrument is
       quarantined and the FIFO is emptied on both sides together
       (FS 3.5, 8.3, 8.4).
     - Top-level short set, core_reset and pass_core_reset, and power-on in
       every run with engines starting at sequence 0, 1,000 or 2^40. Link
       unit test, core_reset_rejoin.
     - passed
   * - R8
     - A 160-bit back-channel message gives a credit round trip near 9 us,
       so a 64-record window allows only 7.3 M records/s against the full
       link's 9.375 M/s.
     - moderate
     - The record FIFO holds 128 records in two block RAMs (FS 3.4). The
       round trip recomputed with the message in progress and the engine's
       turnaround needs 89 (Interface Budgets, section 6).
     - Link unit test, burst_full_rate, 9.375 M records/s over 3,000
       records. Top-level long set, long_link_burst, 9.376 M records/s. Both
       figures are in the Interface Budgets.
     - passed
   * - R9
     - Two 1,024-bit rows leaving over a 64-bit port hold the read path for
       32 cycles, and an even share of slots with records brings back R1.
     - moderate
     - Records have priority, a snapshot is issued only when no record waits,
       and both rows go into a 2,048-bit capture register (FS 4.8, 5.5).
     - Top-level short set, r1_same_instrument_64, with the snapshot walk
       running through the burst (1,794 snapshots) and the 1 us bound
       checked. Validator unit test, snapshot during a burst.
     - passed
   * - R10
     - Best price and a depth of 0 to 16 need 32 + 5 = 37 bits, one more
       than a 36-bit block RAM word.
     - moderate
     - The summary holds the best price and a non-empty flag, 33 bits, which
       is all that the crossed-book check needs (FS 4.8).
     - Top-level short set, r10_full_side_cross. Validator unit test, full
       side then crossing order. Pytest,
       test_reason_3_full_side_then_crossing_order.
     - passed
   * - R11
     - Lint, simulation, synthesis and pack do not depend on FREQUENCY,
       LOCATE or the place-and-route options, so a mutated constraint
       survives CI.
     - moderate
     - A CI check compares the constraints and device options with the pin
       and clock tables, and pack runs with no allow-unconstrained option.
     - Pytest, test_check_pins, which sees the pin check fail on a changed
       FREQUENCY, speed grade, LOCATE and bank. The planted-fault table's
       constraint row and device-option row are caught in every CI run
       (run record Planted-Fault Table, First Run).
     - passed
   * - R12
     - Four block RAMs per packer make 12 against the 9 estimated.
     - moderate
     - Three block RAMs per packer (6 KB, four datagrams of 1,351 bytes).
     - The pass-through image places 9 block RAMs for the three channel
       packers (run record Pass-through Image, First Run). The routed full
       image of the release run places 3 block RAMs in each of packer0,
       packer1 and packer2, 9 in all (Release 1.0 Run Record, sections 4
       and 5).
     - passed
   * - R13
     - The feed margin is 9 bytes per 8-update datagram. A trade in its own
       template adds about 24 bytes, which gives 8 / 265 bytes x 125 MB/s =
       3.77 M updates/s if trades come on top of the book updates.
     - moderate, trade release
     - The budget records the trade arithmetic when the trade template is
       designed and keeps the external 4 M/s figure if the two disagree.
     - The Interface Budgets, section 1 (244 bytes, 4.10 M updates/s with
       trades that carry their own fill, T2), and the worst-datagram long
       run long_worst of release 1.1 (Release 1.1 Run Record, section 5).
     - passed

3. Findings of the Second Reading
=================================

The second reading of the plan gave the cases below. Each was settled in the
specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - After a fault the core sends a resume for epoch 7 and a bit error
       destroys marker 7. The word domain drops every record while it waits
       for the marker, so the core sees no token, gap or lost clock and
       never starts another epoch. The engine ignores the repeated resume and
       stops at its limit. A word-domain reset after marker 7 ends the same
       way.
     - serious
     - Markers pass through the FIFO to the core. The core starts a new
       epoch when the marker is 8,192 core cycles (91 us) late, counted from
       the word side taking the first bundle of the epoch, and after a
       word-domain reset of an open epoch (FS 3.4, 3.5).
     - Top-level short set, marker_lost and word_reset in both images. Link
       unit test, marker_lost_timeout. Model checks, variants MARKER_TIMEOUT
       false and RESET_EPOCH false caught.
     - passed
   * - S2
     - Records 100 to 107 are applied and acknowledged while their entries
       are still in the packer. A channel reset clears the packer but not the
       book, the engine resumes at 108 and no instrument shows a gap, so
       members miss eight updates on instruments that still count as good.
     - serious
     - A channel reset quarantines every instrument of the channel and
       publishes one all-quarantined status entry (FS 4.3, 8.3).
     - Top-level short set, channel_reset and pass_channel_reset.
     - passed
   * - S3
     - The bid side holds only level 1 at 100 and the best ask is 105. A new
       bid at level 3 with price 102 has no occupied neighbour and does not
       cross, so it is accepted and the levels are out of price order.
     - serious
     - A new at level k above 1 whose level k-1 is empty is rejected with
       reason 2, so occupied levels stay contiguous (FS 4.2).
     - Validator unit test, new beyond an empty level. Top-level short set,
       rejects_each_reason. Pytest, test_reason_2_new_beyond_empty_level.
     - passed
   * - S4
     - The descriptor queue of a pair is empty with both pointers at 5. A
       channel reset returns the core-side pointer to 0 while the reader
       stays at 5, so old datagrams 5, 6 and 7 leave again with a valid FCS.
       A transmit reset that clears the read and retire pointers sends
       retired datagrams again.
     - serious
     - Channel and core resets stop the reader and empty both sides by
       handshake. A transmit reset keeps the retire count and reads again
       from it (FS 6.4, 8.3, 8.5).
     - Transmit unit test, chan_reset_pointers_at_5, chan_reset_with_queue,
       core_reset_mid_traffic, tx_reset_mid_frame and
       tx_reset_frame_end_sweep. Top-level short set, tx_reset in both
       images.
     - passed
   * - S5
     - A quarantined instrument drops records 0xFFFFFFFE, 0xFFFFFFFF, 0, 1
       and 2, so the highest dropped sequence stays 0xFFFFFFFF and a correct
       resync at S = 2 is refused for ever. After a resync at 0xFFFFFFFF the
       next record, 0, is dropped. An instrument at a tenth of 4 M/s wraps
       in about three hours.
     - serious
     - Instrument sequences are compared by their signed 32-bit difference
       for the highest dropped sequence, the refusal and the drop rule
       (FS 2.3, 4.3, 4.4).
     - Top-level short set, resync_wrap. Validator unit test, resync across
       the sequence wrap. Pytest, test_sequence_wrap and
       test_sequences_across_the_wrap. Model checks, variant SIGNED_COMPARE
       false caught.
     - passed
   * - S6
     - On a quiet channel a resynced book stays in an open datagram until the
       engine next sends, so members cannot recover from the feed. In
       traffic, a dropped last record that loses its end-of-message bit holds
       the seven good updates of its message past the 1 us bound.
     - moderate
     - The datagram closes after the last entry of an accepted resync, and
       the end-of-message bit of every record reaches the packer
       (FS 4.6, 5.3).
     - Top-level short set, quiet_resync_close and rejects_each_reason, with
       the 1 us bound checked on every datagram of an idle port. Pytest,
       test_quiet_channel_resync_closes_datagram and
       test_dropped_end_of_message_closes_datagram.
     - passed

4. Findings While Writing the Specification
===========================================

Writing the functional specification gave the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - Lanes 0 to 2 arrive together and lane 3 four bit times late. The
       training pattern repeats every eight bits on a lane, so lane 3 looks
       the same as if it were four bit times early. A receiver that picks the
       early reading puts lane 3 one word out, every frame fails its CRC and
       each retraining makes the same choice.
     - moderate
     - The accepted lane skew is three bit times between any two lanes. Two
       lane groups exactly four bit times apart are taken in the other
       arrangement after a failed marker, at the cost of one marker timeout
       (FS 3.2).
     - Link unit test, training_random_skew_0 to 5 and
       training_ambiguous_skew (groups four bit times apart, both ways).
     - passed
   * - D2
     - The validator is stalled by a full packer while the FIFO is empty at a
       credit capture. The credit of 128 lets the engine fill the FIFO with
       128 records, and a CRC error in the idle frame after them finds no
       slot for its token. A lost token leaves the word domain hunting while
       the core sees an idle link, which is R3 again.
     - serious
     - One slot is always kept. The credit was 127 minus the occupancy
       until release 1.1 and is 127 in every message since release 1.2
       (finding C1). The word side holds a token until a slot is free, and
       the limit is frozen while an epoch is closed (FS 3.3, 3.6).
     - Model checks, variants CREDIT_RULE 0 and 3 caught (a record within
       its credit finds the FIFO full). Link unit test, burst_back_pressure
       (no record finds the FIFO full) and crc_idle_full_window (CRC error
       in an idle frame with the window used up behind a held validator,
       126 slots held since release 1.2, the token waits 0 cycles).
     - passed
   * - D3
     - Record A on instrument 5 bid is issued in slot 0, a host write of
       instrument 5 in slot 2 and record B on instrument 5 bid in slot 4.
       A forwarding register held until the next record still holds A's row,
       B matches it and writes back the book from before the host write.
     - serious
     - Forwarding is taken only from a record in the slot directly before
       (FS 4.8).
     - Validator unit test, record against a host write (records before and
       after a host write of one instrument, all applied to the written
       book). Model checks, variant FORWARD_RULE 0 caught. The variant with
       a snapshot in the slot between is not run.
     - passed
   * - D4
     - After an accepted resync at S = 50 a record at 50 that was in flight
       arrives. The gap check rejects it with reason 5, while the resync rule
       drops it without a reject, so a model and an RTL written from
       different rules disagree.
     - moderate
     - Records at or below the last applied sequence are dropped without a
       reject only while the instrument is resynced, until its first
       accepted record (FS 4.4).
     - Pytest, test_resync_drops_at_or_below_s and
       test_reason_5_sequence_gap_and_duplicate. Top-level short set,
       resync_race. Validator unit test, resync across the sequence wrap.
     - passed
   * - D5
     - Seven accepted entries of an 8-record message have passed to the
       packer without a close, and the eighth record is dropped with its
       end-of-message bit. The close event has no entry to ride on, since a
       beat carries 1 to 8 bytes, so the datagram waits for the next engine
       message.
     - moderate
     - The producer holds the last beat of every entry until the next event
       says whether the datagram closes (IS 2.4).
     - Feed unit test, cases close_event and random, with stalls. Pytest,
       test_dropped_end_of_message_closes_datagram. Top-level short set,
       rejects_each_reason, 1 us bound checked.
     - passed
   * - D6
     - A start of day runs at the lowest priority while records flow. A
       record of instrument 200 is applied to the old book before the walk
       reaches 200, and the step then clears the book that its update was
       published against.
     - moderate
     - The start of day begins in a slot where nothing issues, and the
       validator then issues nothing until all 512 rows are cleared. Its
       channel-wide status entry (start of day) tells members to empty the
       channel's books (FS 4.5, 5.4).
     - Validator unit test, start of day (books, sequences and status
       cleared, start-of-day event after the sweep). Top-level short set,
       start_of_day_books: members hold books, 24 records wait in the
       FIFO, and the members' books equal the stimulus engine's after it.
     - passed
   * - D7
     - The FIFO write pointer lives in the word domain. A word-domain reset
       that clears it while five slots wait makes the Gray count step back
       from 5 to 0, and the core reads 123 stale slots.
     - serious
     - A word-domain reset keeps both FIFO counts, and only a channel reset
       clears them, together (FS 3.4, 8.2).
     - Link unit test, word_reset_first_cycle_access (a word-domain reset
       while slots wait behind a held record) and
       crossing_counts_every_cycle. Top-level short set, word_reset, with
       the record FIFO check.
     - passed
   * - D8
     - The management receive buffer and the reply buffer each have one side
       outside the core domain. A core reset that clears only the core side
       sends old replies again or skips requests, as in S4.
     - moderate
     - A core reset empties both sides of both buffers through reset
       synchronizers in the receive and transmit domains (FS 8.4, CP 5).
     - Top-level short set, core_reset and pass_core_reset, with a request
       in the first management receive cycle after the reset answered
       exactly once. Transmit unit test, management.
     - passed

5. Findings of the Models
=========================

The Murphi models gave the findings below. Their counterexamples are
described in the planigale-mdp Protocol Models, section 5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M3
     - After a channel reset the core is slow to read. The marker of an
       abandoned epoch, a fault token and the next marker pile up and
       overflow the FIFO.
     - moderate
     - The first model required a closed core to drop a slot before the
       next one commits. The link receiver drops one slot every eight core
       cycles, slower than that, and relies instead on the word side's full
       check, so the excess becomes a framing fault and one further epoch
       (FS 3.3, 3.4). The model now contains that check.
     - Model checks, the link model now contains the full check and passes
       without the fast drop. Variants FULL_CHECK false and FULL_CHECK false
       with DRAIN_SETTLED true caught (FIFO overflow). Link unit test,
       slots_pile_up_closed_core (core closed by a clock-loss event while
       the validator holds it, one record finds the FIFO full, every record
       delivered once in order) and fifo_full_closed_core. Top-level short
       set, fifo_overrun.
     - passed
   * - M4
     - A word-domain reset comes with a record and a fault token committed
       but not yet synchronized. The core drains on the stale count, and the
       new marker overflows the FIFO.
     - moderate
     - The first model required the drain test to wait out the
       synchronizer. The link receiver does not wait and relies on the same
       full check as M3 (FS 3.4), which the model now contains.
     - Model checks, the link model drains on the synchronized count and
       passes with the full check. Variant FULL_CHECK false with FAST_DROP
       true caught (FIFO overflow). Link unit test,
       word_reset_after_two_commits (reset 1 ps after a record and then a
       fault token commit, with the core one slot behind).
     - passed
   * - M5
     - The specification sent a credit of zero in a resume or rejoin, while
       the link receiver sent 127 minus the occupancy (127 in every message
       since release 1.2).
     - moderate
     - The specification follows the link receiver (FS 3.6). The link
       model checks the open-epoch credit, as the link receiver sends it.
     - Link unit test, every run, whose engine takes the credit of a resume
       or rejoin. Model checks, link model.
     - passed
   * - M7
     - A rejoin after a channel reset delivers again records that were
       delivered before the reset but not acknowledged.
     - moderate
     - Allowed. It never leaves a gap, and the quarantine of every instrument
       drops the repeats (FS 3.5).
     - Model checks, link model (order property with rejoin repeats). Top-
       level short set, channel_reset.
     - passed
   * - M8
     - A marker in an open epoch is unexpected at the word domain and at the
       core.
     - moderate
     - The word domain reports a marker inside an epoch as a framing fault,
       and a marker slot read by an open core closes the epoch (FS 3.3,
       3.5).
     - Model checks, link model (a marker in an open epoch, at the word
       domain or the core, is handled as the design does and reported as an
       error). Link unit test, marker_inside_epoch (one framing fault, no
       sequence fault, replay).
     - passed

6. Findings While Building
==========================

Building and testing the units gave the findings below. Where the
specification and the RTL differed, the specification now follows the RTL,
except in B4, where the RTL is to change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - B1
     - A channel reset that restarts the epoch at 0 sends a rejoin with
       epoch 1. An engine whose last resume or rejoin had epoch 1 ignores it,
       and the channel waits one marker timeout.
     - moderate
     - The epoch survives a channel reset and only a core reset clears it
       (FS 3.5, 8.3).
     - Link unit test, chan_reset_rejoin (the rejoin epoch is one above the
       last).
     - passed
   * - B2
     - A resume marker whose sequence is not the last accepted plus one was
       taken without a check, so an engine that replays from the wrong
       record is caught only by the first record.
     - moderate
     - The core checks the sequence of a resume marker and treats a mismatch
       as a sequence fault (FS 3.5).
     - Model checks, link model (a resume marker with a wrong sequence
       closes the epoch as in the design and is reported as an error). Link
       unit test, resume_marker_wrong_sequence (one sequence fault, a second
       resume, no gap or duplicate).
     - passed
   * - B3
     - The specification counted the marker timeout from the resume being
       sent, which the core cannot see, and started a new epoch after every
       word-domain reset, even one that came before the word side had taken
       the pending resume, so each such reset cost another epoch.
     - moderate
     - The timeout counts from the word side taking the first bundle of the
       epoch, and a lost clock or word-domain reset closes only an open
       epoch or one whose resume was taken (FS 3.5).
     - Link unit test, marker_lost_timeout and clock_loss_after_odd_bundles.
     - passed
   * - B4
     - The specification keeps the link and validator counters through a
       channel reset, and the validator clears its accepted, rejected and
       dropped counts.
     - moderate
     - The counters are kept through a channel reset and cleared by a core
       reset (FS 8.3, IS 2.3), in the link receiver and the validator.
     - Top-level short set, channel_reset, which first failed with channel 1
       counts [8, 0, 4] against [44, 0, 12], then passed after the fix.
       Validator unit test, channel reset mid-traffic.
     - passed
   * - B5
     - The specification ran the snapshot walk from reset, while the
       snapshot enable bit resets to 0.
     - moderate
     - The walk starts when the host sets snapshot enable (FS 5.5, 9).
     - Top-level short set, every full-image run: no frame on the snapshot
       pair from power-on or a core reset until the enable request, with
       the bit set 20 us after reset in start_of_day_books. Feed unit test,
       snapshot_walk: no request and no entry while disabled.
     - passed
   * - B6
     - A core reset also reset the clock monitors, which held the management
       receiver in reset for about 0.8 us after the core reset, so the first
       request after a core reset was lost.
     - serious
     - The monitors are reset by the power reset alone (FS 8.1, CP 5).
     - Top-level short set, core_reset and pass_core_reset, first request
       after the reset answered.
     - passed
   * - B7
     - The specification walked the snapshot instrument by instrument with
       the channels in turn, while the publisher walks all instruments of
       channel 0, then of 1, then of 2. The reference model follows the
       specification's old order.
     - moderate
     - The specification and the reference model follow the publisher
       (FS 5.5).
     - Top-level short set, every full-image run: the snapshot check
       requires the walk order of FS 5.5 on A3 and B3, an instrument being
       missing only while its channel is in reset. Pytest,
       test_snapshot_walk, for the model's order.
     - passed
   * - B8
     - The specification ran the start of day as 256 slot operations, while
       the validator drains its pipeline and clears the 512 rows, one a
       core cycle.
     - moderate
     - The specification follows the validator (FS 4.5, 4.8, IS 2.3).
     - Validator unit test, start of day.
     - passed
   * - B9
     - The PLL lock bits reach the STATUS register without a synchronizer,
       so a read while a PLL gains or loses lock captures a changing bit in
       a core flop.
     - moderate
     - Each lock bit now reaches STATUS through a two-flop synchronizer in
       the clock and reset unit (CP 4).
     - Lint and synthesis of the full image; no test reads STATUS while a
       PLL changes lock.
     - in place
   * - B10
     - Synthesis of the full image warns that the channel reset input of the
       snapshot publisher is used but has no driver. If that holds in the
       netlist, a snapshot cut by a channel reset waits for ever.
     - serious
     - The warning came from a synthesis run before the top level connected
       the input. The top level now drives it from the three channel
       resets, and the full-image synthesis (runs/full-image) gives no
       such warning.
     - Full-image synthesis log. Top-level short set, channel_reset, with
       the snapshot walk running.
     - passed
   * - B11
     - After a core reset pair 3 restarts its packet sequence at zero with a
       Snapshot entry, not with an all-quarantined status entry, so a member
       that follows the restart rule of FS 6.4 takes the new snapshots as
       copies and discards them until the sequence passes the old one.
     - moderate
     - After power-on and every core reset the first datagram on pair 3
       is a restart mark, one all-quarantined status entry, sent when
       snapshot enable is set (FS 5.5, 6.4).
     - Top-level short set, core_reset and every full-image run: one mark
       after each core reset before any snapshot, bytes equal to the
       model's. Feed unit test, snapshot_walk. Pytest,
       test_snapshot_pair_restart_mark.
     - passed

7. Findings on the Trade Plan
=============================

The plan of the trade entries was read by one engineer with no part in it,
who had the requirements, the plan and the released specification and
budgets. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - The per-instrument table kept three bits of the reason, and zero
       means good. Bid level 1 of instrument 200 is 100 x 10 at sequence
       41. A trade at sequence 42 at price 101 is rejected with reason 8,
       which the table stores as 000, so a snapshot shows Status 0 and the
       record at sequence 43 is rejected again with reason 5.
     - serious
     - Every stored or carried reason holds codes 8 and 9, the table's
       reason included (FS 4.3).
     - Top-level short set, trade_rejects: each trade reject followed by
       a record of the instrument (dropped and counted, no second reject)
       and a snapshot of it (Status 1), 768 of 768 final snapshots equal
       to the model's. Validator unit test, trade rejects. Pytest,
       tests/test_trades.py.
     - passed
   * - T2
     - A trade that leaves the book alone needs a change or delete for its
       fill. Eight book updates in 2 us, one of them a fill with its trade,
       need 66 + 7 + 190 = 263 bytes against the 250 that 2 us carries,
       which is 3.80 M book updates/s.
     - serious
     - A trade carries its own fill, takes its size off the level and
       removes the level at zero, and the engine sends nothing else for
       it (FS 4.2). One record is one book update and one entry.
     - Top-level short set, trade_levels and trade_forwarding (decoded
       books equal the engine's at every sequence with fills that reduce
       and remove levels), and the worst-datagram run of T4.
     - passed
   * - T3
     - The routed count per hierarchy names cells after a neighbouring net,
       and about 1,700 LUT4 moved from validator 0 to validator 2 between
       two runs of the same RTL, against 775 to 952 LUT4 of headroom under
       the 10 % bar.
     - moderate
     - The bar is judged on each unit synthesized alone, by one script on
       the release 1.0 commit and on the trade commit. Routed counts are
       reported beside it with their limit.
     - Unit Growth Baseline Record (commit f709a6a) and the growth table
       of the Release 1.1 Run Record (``make growth``): validator +7.8 %,
       encoder +2.7 %, no added EBR.
     - passed
   * - T4
     - A rate run of whole trade or whole update messages never sends the
       worst datagram. Eight trades make 233 bytes on the wire and eight
       updates 241, neither with a template change.
     - minor
     - Each eight-record message of the rate run alternates Trade and
       BookUpdate on instruments whose prices lie at least 2^27 ticks
       apart, with sizes and sequences of at least 2^28.
     - Long run long_worst in ``make release``, which fails unless
       244-byte frames appear on both ports of every channel pair and
       every record is published. Release 1.1 Run Record, section 5:
       4.000 to 4.001 M/s offered, every record published, 2,500 frames
       of 244 bytes on each port.
     - passed

8. Findings on the Credit and Margin Plan
=========================================

The plan of the credit counted once and of the 5 % margin on every clock was
read by one engineer with no part in it, who had the requirements, the plan,
and the released specification, budgets, link model, link RTL and release
1.1 record. No serious fault was found. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A slot committed just before a word-domain reset is still in the
       core's write-count synchronizer when the core drains, so the core
       loads a resume with credit 127 and reads the slot afterwards. With
       the write side's lag bounded only by order, the straggler, the
       marker and 127 records need 129 slots.
     - moderate
     - The specification states the time bound (FS 3.6): the word side
       sees the read within a few word cycles, while the engine's answer
       needs the back-channel message and the training words. The link
       model encodes it as an assumption and says which size was cut.
     - ``make model`` with the credit of 127, and the variants with a
       credit one larger and without the assumption failing. Link unit
       tests held_validator_fill (126 records held, the token finds its
       slot) and word_reset_straggler (read seen 58.1 to 73.0 ns after the
       resume was loaded), and the top-level run held_validator (FIFO peak
       126, every record delivered once). The model passes and each
       variant fails (Protocol Models, section 2).
     - passed
   * - C2
     - A skid buffer on the snapshot request takes it twice, because the
       walk holds the request one cycle after the registered take, so the
       validator reloads its capture register during the read-out.
     - moderate
     - Skid buffers sit only on streaming interfaces. The snapshot and
       host-write requests pass through a request stage beside each
       validator, which offers a request once and asserts that every take
       answers a request not yet taken.
     - Top-level runs r1_same_instrument_64, r10_full_side_cross and
       trade_forwarding with the assertion armed (25 snapshot takes inside
       full-rate bursts, counted by a logging copy of the testbench), and a
       planted stage that latches its valid, which fires the assertion
       (tb/stages README, section on planted faults).
     - passed
   * - C3
     - The seed 1 core_clk path of release 1.1 (10.88 ns) runs inside the
       pair 2 packer, from a register beside the retire logic into the
       stage merge, and seed 4's tx_clk path from the reader's count into
       its ready register (9 levels). Neither is a unit interface.
     - moderate
     - The packer's ready takes registered copies of the run state and
       the room check beside the merge (the room check one cycle older),
       and the reader's phase ends are decided a cycle ahead. Every
       seed's worst path is listed with its change before each trial.
     - Release 1.2 Run Record, section 2: every clock at least 5 % above
       its frequency on all four seeds, core_clk 104.46 to 106.72 MHz,
       tx_clk 138.87 to 149.86 MHz.
     - passed
   * - C4
     - Added stages on the closing record's path can break the
       line-side latency reading with the 200 ns PHY figure (assumed).
     - minor
     - The planned total stays at or below 800 ns at the FPGA pins.
     - Latency budget (Interface Budgets, section 2), 779.0 ns planned at
       the pins, and the long runs of the release, worst 687.8 ns.
     - passed
   * - C5
     - Duplicated registers merge in synthesis, and a copy of the
       transmit reset taken behind its synchronizer asserts
       synchronously, so a stopped tx_clk leaves readers out of reset.
     - minor
     - Each copy is the synchronizer's last stage, set asynchronously by
       the request and instantiated as a flip-flop cell that synthesis
       keeps. The copies are in the reset table and the crossing map.
     - Stage test (tb/stages): transmit reset with tx_clk stopped, by the
       host and by PLL unlock, every reader and MAC in reset and every copy
       released on one edge. A planted synchronous copy and a copy taken
       from the last stage both fail it. The core and channel copies,
       separate chains of the same request, are tested the same way with
       core_clk stopped, and two planted copies fail that test.
     - passed
   * - C6
     - Skid buffers inside the validator or encoder would fail the growth
       bar, whose headroom is 131 and 68 LUT4.
     - minor
     - Every added stage sits in the top level or in the feed pair.
     - ``make growth`` in the release: validator and encoder as in release
       1.1 (+7.8 % and +2.7 %), no added EBR.
     - passed

9. Findings on the Member Recovery and Regression Plan
======================================================

The plan of member recovery and seed regression was read by one engineer
with no part in it, who had the requirements, the plan, and the released
specification and member-side decoder. The reading worked a late join,
double losses, quarantine, resync, start of day, restarts and the snapshot
cycle through the plan and recomputed its bounds. Its findings R1 to R5
(Design Review of the Architecture Plan, section 5) are N1 to N5 here, in
the same order, since R1 to R13 name the findings of section 1. They are
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - A channel reset restarts the pair's packet sequence, and its restart
       datagram is lost on A and B. The next datagram (packet 1, the host's
       first resync) is far below the expected 40,001, so the copy rule
       discards it and every later one up to 40,000, while all 256 books
       stay good and the resyncs are lost. The snapshot pair does the same
       after a lost restart mark.
     - serious
     - A datagram more than eight below the expected sequence, the resend
       depth of the feed buffer, is a restart whose restart datagram was
       lost, and a gap, so every instrument of the channel becomes unknown
       (FS 6.4, 10.2, 10.3).
     - Decoder unit tests, tests/test_member.py (copy window and lost
       restart, channel restart and snapshot restart mark lost on both
       feeds). Member runs of the top-level testbench
       (tb/top/member_runs.py) with each channel pair's restart datagram
       and the snapshot pair's restart mark removed from both captures,
       short set in CI and long runs in the release.
     - passed
   * - N2
     - A snapshot shows instrument 7 good at S = 100, and record 101 is
       rejected. Its quarantined status carries 100, so a rule that skips
       entries at or below S keeps 7 good while its records are dropped. A
       quarantined snapshot at 100 followed by a resync at 160 fails a
       one-step test, which throws a complete book away. A check of only
       the first applied entry lets 104 follow 102 when 103 was lost.
     - serious
     - A quarantined status or a resync batch at or above the instrument's
       sequence is applied, and a resync sets the sequence without the
       one-step rule. Every other applied BookUpdate and Trade must continue
       the sequence by one step, or the instrument becomes unknown. A
       snapshot is loaded only into an unknown instrument (FS 10.1, 10.4).
     - Decoder unit tests, tests/test_member.py (a status and a resync at
       and above S, one-step breaks among held and later entries, no
       snapshot loaded into a known instrument). Member runs with a
       datagram carrying a quarantined status and one inside a resync
       removed from both captures.
     - passed
   * - N3
     - Instrument 7 is captured at S = 5,000, and the start-of-day datagram
       that follows is lost on both feeds. The snapshot arrives after the
       gap, loads the previous book, entries from 1 on are skipped as below
       5,000, and a wrong book is reported good. A snapshot captured just
       before a channel reset can follow the restart in the same way and
       mark a quarantined instrument good.
     - serious
     - A member discards the snapshots of a channel whose frames are
       captured within W after a gap, a restart, a start of day or its
       join of the channel (FS 10.4). W is 40.8 us, the capture-to-pins
       bound of 30.8 us plus a member skew of 10 us (assumed). The bound
       is far above the plan's 6.6 us, because the snapshot pair's feed
       buffer queues up to eight datagrams (Interface Budgets, section 7).
     - Decoder unit tests, tests/test_member.py (the window after a gap, a
       restart, a start of day and the join). Member runs with a
       start-of-day datagram and a restart datagram removed from both
       captures, and the top-level run snapshot_before_reset, whose
       snapshot is captured just before a channel reset. The long run
       long_full_books measures the capture-to-pins time against the
       bound.
     - passed
   * - N4
     - A full walk takes about 2.6 ms with full books and 0.6 ms with
       empty ones, and one cycle at 4 M updates a second holds about
       10,400 entries of a channel. A lost snapshot, a break of the
       one-step rule and a discarded window each add a cycle, so a
       one-cycle bound fails on the plan's own loss cases.
     - moderate
     - The bound is (1 + L) cycles plus W, with L the snapshots lost or
       discarded on the instrument's path, 2,590.6 us for L = 0 with full
       books. The hold is sized over that time, 10,363 entries a channel
       for L = 0 and about 10,200 more for each further cycle (FS 10.6,
       Interface Budgets, section 7).
     - Decoder unit tests, tests/test_member.py (a lost snapshot delays
       recovery by one cycle). Member runs, each instrument's recovery time
       checked against its bound for the losses on its path. The long run
       long_full_books, which measures the cycle and W.
     - passed
   * - N5
     - The plan would have let only bits that changed within the routed
       bound be taken late. When the word clock stops while the core reads
       records, the read count moves several steps, and a runt first edge
       after the restart can upset every first-stage flip-flop whose input
       differs, which is the testbench's late-bit model. On seed 9 of the
       link unit test that mix showed the word side a read count of 65
       against 64, so the word side could write over an unread record, and
       the changed model could never have shown it.
     - serious
     - The late-bit model keeps mixing every changed bit at the first edge
       after a stop, start or glitch. The word side takes a new read count
       only when two successive synchronized samples agree, which can only
       ever show an older count (FS 3.6).
     - Link unit test on seed 9, which fails on the old RTL and must pass
       on the new. The link planted row that removes the two-sample
       read-count rule, which the link unit test must catch.
     - passed

10. Findings on the Restart Detection Plan
==========================================

The plan for restart detection and lowered resyncs was read by one engineer
with no part in it, who had the requirements, the plan, and the released
specification, packer, reader and member-side decoder. The reading worked
resets of each kind at awkward moments, losses around a restart, late joins
and lowered resyncs at each point relative to a snapshot through the plan.
The plan as read reused the numbers of discarded datagrams and skipped a
lowered resync before breaking on it, and both were replaced. The findings
are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - Pair 0 is sending datagram k with k+1 and k+2 queued, and the host
       resets channel 0. A transmit reset lands at the last FCS byte of k,
       so port B finishes the frame while port A and the retire are cut.
       The flush retires k, k+1 and k+2 unsent. If the restart datagram
       reused k, a member that took k from B would discard the restart as
       a copy and keep instrument 7 good without the updates of k+1 and
       k+2.
     - serious
     - Numbers are never reused. Every pair counts from zero only after a
       power reset, keeps counting through channel, core and transmit
       resets and steps for every datagram closed, so a discarded datagram
       shows as a gap (FS 5.3, 6.4, 8.3).
     - Transmit unit test (numbers across each reset, a gap after a flush)
       and its planted row sequence_channel_reset. Top-level run
       tx_reset_in_flush with the cut datagram complete on one port's
       capture, decoded by the member runs.
     - passed
   * - P2
     - Instrument 7 is captured at S = 100 and queued on pair 3. The host
       resyncs it at 50, and the transmit PLL then loses lock for 50 us.
       The old snapshot leaves after 74 us, past the member's W window
       after the resync, is loaded as good, and updates 51 to 60 are
       skipped. The same stall defeats the window after a gap, a restart or
       a start of day.
     - serious
     - Every transmit reset discards pair 3's queued and unretired
       datagrams, the one being built and the walk's captured entry, with
       no resend on that pair. Every other stall of pair 3 keeps the
       capture-to-pins bound or is a transmit reset (FS 6.4, 8.5).
     - Transmit unit test (pair 3 discards, a channel pair resends) and its
       planted row snapshot_resend. Top-level run tx_reset_snapshots_queued,
       a transmit reset held longer than the capture-to-pins bound with
       snapshots queued, decoded by the member runs.
     - passed
   * - P3
     - A late joiner holds updates 51 to 60 of instrument 7, then a resync
       at 40 and updates 41 and 42 arrive, after which the instrument is
       quiet. Every snapshot shows S = 42, held update 51 breaks the
       one-step rule, and the instrument stays unknown until its sequence
       passes 60, past the recovery bound and the hold.
     - serious
     - A complete resync batch is applied whatever its q and the
       instrument's state, makes the instrument good with N = q and
       discards the entries held for it before the batch. This replaces the
       skip of a batch below a snapshot's S, which kept a wrong book good
       when the batch followed the snapshot's capture (FS 10.1, 10.3).
     - Decoder unit tests written from the specification
       (tests/test_member_restart.py). Top-level runs
       late_join_lowered_resync and lowered_resync_after_snapshot, decoded
       by the member runs, and reproduced on the release 1.3 decoder.
     - passed
   * - P4
     - After a power reset a member takes datagrams 0 to 5 and expects 6.
       The core PLL loses lock, the new datagram 0 is lost on both feeds,
       and the new 1 to 5 are discarded as copies while the old books stay
       good.
     - moderate
     - After a power reset each pair sends its first datagram under every
       number from 0 to 16. The remaining case needs the new datagrams 0
       to e - 9 lost in a row on both feeds for a member that expected e,
       and is listed in the known issues (FS 6.4, 10.2).
     - Transmit unit test (17 copies, nothing before them). Top-level run
       power_reset_restart decoded with and without its first restart
       datagrams, and decoder unit tests.
     - passed
   * - P5
     - Once pair 3 keeps its count through a host core reset, its restart
       mark has a nonzero number, and the released decoder stops with an
       error.
     - moderate
     - A restart is recognized by its single all-quarantined status entry
       at any number, on every pair (FS 10.2).
     - Top-level run core_reset_snapshot_mark decoded by the member runs,
       and decoder unit tests.
     - passed

11. Findings on the A/B Arbitration Plan
========================================

The plan for A/B arbitration across path skew was read by one engineer with
no part in it, who had the requirements and the plan. The reading worked
single-feed losses at a few microseconds of skew, joins, power, channel and
transmit resets with one feed lagging, a feed down and back, skew above the
allowance and the sequence wrap through the plan, and recomputed the
windows. The first row is a fault of the released member rules that the
plan itself describes. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - A0
     - The released arbitration judges each datagram only against the
       merged expected number. B lags A by 1 us and datagram k is lost on
       A. A's k+1 arrives before B's k and is taken as a gap, and every
       instrument of the channel becomes unknown. With B 5.4 us late, B's
       copies are eight datagrams below the expected number and are taken
       as a lost restart.
     - serious
     - Per-feed arbitration with the highest number of each feed, a hold
       of at most the allowance T (10 us by default), a feed down only when
       it fails within T to deliver a number its twin delivered, and a
       copy discarded however late (FS 10.2).
     - Decoder unit tests of every row of the arbitration table, failing on
       the release 1.4 decoder. Member runs with B shifted against A by
       skews from 0 to 2T and one-feed losses, which in the first release
       1.5 run (commit e7aed74) failed on regression seeds 4 and 5: a
       single-feed loss in sparse traffic became a gap. After the change of
       A4 the same captures pass on seeds 1 to 10 and the long set with
       losses on opposite feeds no longer spaced apart, and the second
       release 1.5 run (commit 08d2738) decoded its own captures.
     - passed
   * - A1
     - T is 10 us, SB lags SA by 9 us and CB lags CA by 1 us. Snapshot
       datagram k is lost on SA, so SA's k+1 (instrument X, S = 500,
       captured before channel datagram g) is held until SB's k arrives
       8.24 us later. Datagram g, a resync that lowers X to 400, is lost on
       both channel feeds and the gap is declared at 3 us. The snapshot
       arrived before the gap, so a window after the gap does not discard
       it, and X is loaded good at 500.
     - serious
     - A snapshot is judged when it leaves the hold and is discarded when
       a gap, restart or start of day of its channel was declared before
       it is applied with a time at or after the snapshot's time less W
       (FS 10.4).
     - Decoder unit test of this case. Member runs with skew and one-feed
       losses on the snapshot pair.
     - passed
   * - A2
     - Datagram g lowers X from 500 to 400 by a resync. A member joins
       3 us later and takes g+1 first. The snapshot of X captured before g
       (S = 500) arrives after the join. A member that opened no window at
       its join would load X good at 500 and skip 401. The reading had only
       the plan, and took this for a fault of the released rules.
     - serious
     - A join is a window event, as the released specification already
       had it (FS 10.4 of release 1.4), and it stays one under the hold:
       every snapshot of a channel that arrives before, or within W after,
       the first datagram taken from its channel pair is discarded
       (FS 10.4).
     - Short top-level run join_after_lowered_resync, decoded by the member
       runs with the member joined after the resync, which fail on a
       decoder whose join opens no window. The release 1.4 decoder passes
       the run, because it has the window. Decoder unit tests.
     - passed
   * - A3
     - Every B feed lags A by 25 us. SA delivers nothing for 100 us, so
       snapshots come from SB. Datagram g, which lowers X, is lost on both
       channel feeds and CA's g+1 shows the gap at t. A snapshot of X
       captured before g reaches the member on SB at t + 23 us after its
       bound, past W, and X is loaded good.
     - serious
     - Each feed's lag behind its twin is measured from numbers taken on
       both, and the later feed's times are corrected by it. A snapshot
       feed of unmeasured lag is taken as lagging by T. A never-measured
       lag above T with the twin down remains and is listed in the known
       issues (FS 10.2, 10.4).
     - Decoder unit test. Member runs with B lagging beyond T and one
       snapshot feed silent.
     - passed
   * - A4
     - Channel 0 has been quiet for 1 ms and B lags A by 5 us. Datagrams
       1000 to 1002 leave 2 us apart and A loses 1001. If B were down after
       1 ms of silence the gap would be declared at once, although B's 1001
       arrives at 7 us.
     - moderate
     - A feed is down only when it fails to deliver, within T, a number
       that its twin delivered after a T of its own silence, never by
       silence alone. Because a feed that lost one datagram after a quiet
       spell still goes down although its path is whole, a down feed no
       longer lets a gap be declared at once: the gap waits until both
       feeds have passed the number or T expires, and a down feed's
       datagram that the other feed lost is in time while the member still
       expects it (FS 10.2).
     - Decoder unit tests after a quiet spell, among them the three
       sparse-traffic traces of the first release 1.5 run (lags 7.7, -3.5
       and -7.9 us), which fail on the decoder of that run. Member runs with
       one feed silent for a stretch and losses on opposite feeds adjacent.
     - passed
   * - A5
     - At 0.5 M datagrams a second network B fails for 80 minutes and the
       count advances by more than 2^31. B's first datagram on return
       compares as far below L_B and is taken as a power reset, every
       instrument goes unknown and e goes back.
     - moderate
     - A down feed's L is cleared, the going-back row applies only to a
       feed that is up, and when both feeds are down the next datagram is
       a new join (FS 10.2).
     - Decoder unit tests with a feed down across more than 2^31 numbers
       and with both feeds down across a power reset.
     - passed

12. Budgets Recomputed
======================

The budgets of the plan were recomputed by hand from the figures below while
writing the functional specification. They hold, with the notes given.
Figures marked assumed are not fixed by the requirements.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Budget
     - Arithmetic
     - Result
   * - feed port, 8-update datagram
     - 66 fixed wire bytes + 7 header bytes + 8 x 21 = 241 bytes, and
       8 / 241 bytes x 125 MB/s
     - 4.149 M updates/s, 3.7 % above 4 M/s
   * - feed port, 64-entry datagram
     - 66 + 7 + 64 x 21 = 1,417 bytes
     - 5.65 M updates/s
   * - feed port with trades, 8 entries
     - 66 + 7 + 20 + 4 x 22 + 3 x 21 = 244 bytes, and 8 / 244 bytes x
       125 MB/s. Loose bound 66 + 7 + 8 x 22 = 249 bytes
     - 4.098 M updates/s, 2.5 % above 4 M/s; 4.016 M/s for the loose
       bound
   * - feed port with trades, 64 entries
     - 7 + 20 + 32 x 22 + 31 x 21 = 1,382-byte payload, IPv4 total length
       1,410, 1,448 bytes on the wire
     - 5.52 M updates/s; 346 buffer words, four in 1,384 of 1,536
   * - link
     - 4 x 600 Mb/s = 300 MB/s, 32-byte frames, 150 MHz x 16 bits
     - 9.375 M frames/s
   * - core and validator
     - 90 MHz x 4 bytes = 360 MB/s, 90 MHz / 8 cycles
     - 1.2 x the link, 11.25 M operations/s
   * - back channel and credit round trip
     - 150 MHz / 4 = 37.5 Mb/s, 160 bits = 4.27 us a message. A freed slot
       waits for the message in progress and then its own (8.53 us), plus
       crossing, link and the engine's turnaround, 9.41 us in all with 0.5 us
       of turnaround assumed (Interface Budgets, section 6)
     - 89 records at 9.375 M/s. The credit window of 127 leaves 38 records,
       4.1 us of further turnaround.
   * - record FIFO
     - 128 slots x 8 words x 36 bits = 36,864 bits
     - exactly two 18-Kb block RAMs
   * - validator rows
     - 1,024 bits / 36 bits = 28.4, so 29 block RAMs, plus one for the
       33-bit summary
     - 30 per validator, 90 in all
   * - packer buffer
     - 3 block RAMs x 2,048 bytes = 6,144 bytes against 4 x 1,351 = 5,404
     - holds four of the largest datagrams
   * - snapshot entry
     - 1 + 1 + 2 + 1 + 5 + 10 + 2 + 32 x 10 = 342 bytes, 349-byte payload
     - one entry per datagram fits any buffer
   * - reject log
     - 512 entries x 160 bits in 512 x 36 mode
     - 5 block RAMs, so the management estimate of 6 leaves one for the
       receive buffer and the reply path must use distributed RAM
   * - marker timeout
     - 8,192 / 90 MHz
     - 91 us, against a resume round trip of 4.27 us + 3.4 us of 256
       training words + the engine's turnaround (assumed) + up to 5.4 us
       before the message leaves the pin
   * - start of day
     - pipeline drain of about 10 cycles + 512 rows at one a cycle, at
       90 MHz
     - about 5.9 us without issue
   * - instrument sequence wrap
     - 2^32 / 400,000 updates/s
     - 10,737 s, about three hours (S5)
   * - core PLL
     - 125 MHz x 18 / 25, VCO 90 MHz x 7
     - 90 MHz, VCO 630 MHz
   * - snapshot cycle
     - 768 frames of 415 bytes (full books) or 84 to 95 bytes (empty
       books) at 8 ns a byte, the pair setting the pace (Interface
       Budgets, section 7)
     - 2,549.8 us full, 516.1 to 583.7 us empty
   * - snapshot capture to pins, and W
     - eight largest frames in the feed buffer and six smallest entries
       between the walk and the packer, 8 x 3,320 + 6 x 672 + 201.9 ns,
       plus a member skew of 10 us (assumed)
     - 30.8 us bound, W = 40.8 us

13. Status Summary
==================

The findings stand as below.

==========  =====  ==============================================================
Status      Count  Findings
==========  =====  ==============================================================
passed      68     R1 to R13, S1 to S6, D1 to D8, M3 to M5, M7, M8, B1 to
                   B8, B10, B11, T1 to T4, C1 to C6, N1 to N5, P1 to P5,
                   A0 to A5
in place    1      B9
planned     0
failing     0
==========  =====  ==============================================================
