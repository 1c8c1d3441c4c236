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
fix of each is in the plan and, where it sets a rule, in the planigale-mdp
Functional Specification (cited below as FS) or the planigale-mdp Interface
Specification (IS). Severity is serious when a book, a feed, a channel or a
stated bound can fail, and moderate when a rate margin, a resource estimate
or a check falls short.

The status of a test or run is planned until it exists and has passed.

2. Findings on the Plan
=======================

The first reading of the plan gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 25 21 5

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
     - The row, summary and tables in flight are forwarded from the
       write-data register into the follower's check stage (FS 4.8).
     - A 64-record message on one instrument, alternating sides, at the full
       link rate, with the 1 us bound measured, and the same case in the
       validator pipeline model.
     - planned
   * - R2
     - A 10-bit word pointer published in steps of eight changes two Gray
       bits at once (0 to 8), so the core can sample a count of 15 words and
       read words not yet written.
     - serious
     - The pointer that crosses is a Gray slot count, one step per slot, and
       every FIFO that commits whole frames does the same (FS 3.4).
     - An assertion that the synchronized count never passes the written
       count, under drifting clocks.
     - planned
   * - R3
     - A CRC error or lost framing is dropped in the word domain with no path
       to the core. The empty FIFO looks like an idle link, the channel stops
       for good and the open datagram never leaves.
     - serious
     - A fault token is written into the FIFO in order and starts the epoch
       change (FS 3.3).
     - A CRC error inside an engine message, with the feed checked for no gap
       or duplicate and the closing datagram sent after the resume.
     - planned
   * - R4
     - Training is sent only after a link start. A one-bit slip of one lane
       with the clock running makes every later record fail and the marker
       never matches.
     - serious
     - Every epoch starts with training and then its marker (FS 3.2, 3.5).
     - A one-bit slip of one lane in mid-traffic, and a half-word rotation of
       all lanes.
     - planned
   * - R5
     - A toggle handshake whose link-side flops are reset while the clock is
       stopped misses the next toggle about half the time. A reset just
       after a capture sends epoch 0, sequence 0 and limit 0.
     - serious
     - After a word-domain reset the back channel is silent until the word
       side has asked for and received a fresh bundle, with a level flag and
       a bundle identifier (FS 3.7).
     - Link clock loss after an odd and after an even number of earlier
       bundles, and a reset just after a capture.
     - planned
   * - R6
     - Records newer than the host's copy are dropped in quarantine, so the
       first record after the host write shows a gap. An instrument updated
       every 64 us almost never resyncs.
     - serious
     - The write carries S, the highest dropped sequence is kept, a write
       below it is refused, records at or below S are then dropped without a
       reject and the resynced book is published (FS 4.3, 4.4).
     - A resync while records of the instrument keep arriving, refused and
       accepted, with the members' books checked.
     - planned
   * - R7
     - After power-on or a core reset the core has no sequence to resume
       from. A core reset alone zeroes the FIFO read pointer while the write
       pointer stays.
     - serious
     - A rejoin takes the marker's sequence as the base, every instrument is
       quarantined and the FIFO is emptied on both sides together
       (FS 3.5, 8.3, 8.4).
     - A core reset alone in mid-traffic with the engine far into its
       sequence, and a power-on into a running engine.
     - planned
   * - R8
     - A 160-bit back-channel message gives a credit round trip near 9 us,
       so a 64-record window allows only 7.3 M records/s against the full
       link's 9.375 M/s.
     - moderate
     - The record FIFO holds 128 records in two block RAMs (FS 3.4). The
       round trip recomputed with the message in progress and the engine's
       turnaround needs 89 (Interface Budgets, section 6).
     - A full-link burst longer than the FIFO, with the measured rate
       recorded in the Interface Budgets.
     - planned
   * - R9
     - Two 1,024-bit rows leaving over a 64-bit port hold the read path for
       32 cycles, and an even share of slots with records brings back R1.
     - moderate
     - Records have priority, a snapshot is issued only when no record waits,
       and both rows go into a 2,048-bit capture register (FS 4.8, 5.5).
     - A snapshot walk over near-empty books during a full-rate 64-record
       burst, with the 1 us bound measured.
     - planned
   * - R10
     - Best price and a depth of 0 to 16 need 32 + 5 = 37 bits, one more
       than a 36-bit block RAM word.
     - moderate
     - The summary holds the best price and a non-empty flag, 33 bits, which
       is all that the crossed-book check needs (FS 4.8).
     - A full 16-level side followed by a crossing order on the other side.
     - planned
   * - R11
     - Lint, simulation, synthesis and pack do not depend on FREQUENCY,
       LOCATE or the place-and-route options, so a mutated constraint
       survives CI.
     - moderate
     - A CI check compares the constraints and device options with the pin
       and clock tables, and pack runs with no allow-unconstrained option.
     - The CI mutation table holds a constraint mutant that this check
       catches.
     - planned
   * - R12
     - Four block RAMs per packer make 12 against the 9 estimated.
     - moderate
     - Three block RAMs per packer (6 KB, four datagrams of 1,351 bytes).
     - The resource report of the full image.
     - planned
   * - R13
     - The feed margin is 9 bytes per 8-update datagram. A trade in its own
       template adds about 24 bytes, which gives 8 / 265 bytes x 125 MB/s =
       3.77 M updates/s if trades come on top of the book updates.
     - moderate, trade release
     - The budget records the trade arithmetic when the trade template is
       designed and keeps the external 4 M/s figure if the two disagree.
     - The budget document and a full-rate run with trades.
     - planned

3. Findings of the Second Reading
=================================

The second reading of the plan gave the cases below. Each was settled in the
specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 25 21 5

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
       epoch when the marker is 8,192 core cycles (91 us) late and after
       every word-domain reset (FS 3.4, 3.5).
     - A destroyed marker, and a word-domain reset just after a marker, each
       with recovery within the timeout and a feed with no gap or duplicate,
       and both cases in the link replay model.
     - planned
   * - S2
     - Records 100 to 107 are applied and acknowledged while their entries
       are still in the packer. A channel reset clears the packer but not the
       book, the engine resumes at 108 and no instrument shows a gap, so
       members miss eight updates on instruments that still count as good.
     - serious
     - A channel reset quarantines every instrument of the channel and
       publishes one all-quarantined status entry (FS 4.3, 8.3).
     - A channel reset with entries in the packer, with every member book of
       the channel shown as quarantined afterwards.
     - planned
   * - S3
     - The bid side holds only level 1 at 100 and the best ask is 105. A new
       bid at level 3 with price 102 has no occupied neighbour and does not
       cross, so it is accepted and the levels are out of price order.
     - serious
     - A new at level k above 1 whose level k-1 is empty is rejected with
       reason 2, so occupied levels stay contiguous (FS 4.2).
     - This record in the reject tests, expecting reason 2.
     - planned
   * - S4
     - The descriptor queue of a pair is empty with both pointers at 5. A
       channel reset returns the core-side pointer to 0 while the reader
       stays at 5, so old datagrams 5, 6 and 7 leave again with a valid FCS.
       A transmit reset that clears the read and retire pointers sends
       retired datagrams again.
     - serious
     - Channel and core resets stop the reader and empty both sides by
       handshake. A transmit reset keeps the retire pointer and reads again
       from it (FS 6.4, 8.3, 8.5).
     - A channel reset and a transmit reset, each alone in mid-traffic with
       an access in the first cycle after it, checking that only the
       datagram in progress at a transmit reset is sent twice.
     - planned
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
     - All three rules across the wrap, in the model tests and at the top
       level.
     - planned
   * - S6
     - On a quiet channel a resynced book stays in an open datagram until the
       engine next sends, so members cannot recover from the feed. In
       traffic, a dropped last record that loses its end-of-message bit holds
       the seven good updates of its message past the 1 us bound.
     - moderate
     - The datagram closes after the last entry of an accepted resync, and
       the end-of-message bit of every record reaches the packer
       (FS 4.6, 5.3).
     - A resync on a quiet channel, and an 8-record message whose last record
       is dropped, each with the datagram's departure time checked.
     - planned

4. Findings While Writing the Specification
===========================================

Writing the functional specification gave the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 25 21 5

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
     - The accepted lane skew is three bit times between any two lanes
       (FS 3.2). The board and the budget must hold it.
     - Skews of plus and minus three bit times on each lane in turn, in
       mid-traffic after a retraining.
     - planned
   * - D2
     - The validator is stalled by a full packer while the FIFO is empty at a
       credit capture. The credit of 128 lets the engine fill the FIFO with
       128 records, and a CRC error in the idle frame after them finds no
       slot for its token. A lost token leaves the word domain hunting while
       the core sees an idle link, which is R3 again.
     - serious
     - The credit is the free space minus one slot kept for the token.
       Resume and rejoin carry a credit of zero, and the limit is frozen
       while an epoch is closed (FS 3.6).
     - A stalled validator with the FIFO filled to its credit, then a CRC
       error in an idle frame, with a no-overflow assertion and the R2
       assertion, and the same case in the link replay model.
     - planned
   * - D3
     - Record A on instrument 5 bid is issued in slot 0, a host write of
       instrument 5 in slot 2 and record B on instrument 5 bid in slot 4.
       A forwarding register held until the next record still holds A's row,
       B matches it and writes back the book from before the host write.
     - serious
     - The forwarding register is loaded only by a record and is valid for
       the next slot only (FS 4.8).
     - This sequence in a validator test, with slot 3 empty and with a
       snapshot in slot 3, and the same case in the validator pipeline model.
     - planned
   * - D4
     - After an accepted resync at S = 50 a record at 50 that was in flight
       arrives. The gap check rejects it with reason 5, while the resync rule
       drops it without a reject, so a model and an RTL written from
       different rules disagree.
     - moderate
     - Records at or below the last applied sequence are dropped without a
       reject only while the instrument is resynced, until its first
       accepted record (FS 4.4).
     - A resync with records at S in flight followed by S + 1, and a record
       at the last applied sequence on a good instrument, expecting
       reason 5.
     - planned
   * - D5
     - Seven accepted entries of an 8-record message have passed to the
       packer without a close, and the eighth record is dropped with its
       end-of-message bit. The close event has no entry to ride on, since a
       beat carries 1 to 8 bytes, so the datagram waits for the next engine
       message.
     - moderate
     - The producer holds the last beat of every entry until the next event
       says whether the datagram closes (IS 2.4).
     - That message, with the 1 us bound measured from the dropped record.
     - planned
   * - D6
     - A start of day runs at the lowest priority while records flow. A
       record of instrument 200 is applied to the old book before the walk
       reaches 200, and the step then clears the book that its update was
       published against.
     - moderate
     - Once the first step is issued, records, host writes and snapshots wait
       until the last step has issued (FS 4.5).
     - A start of day with records waiting in the FIFO, with the members'
       books checked.
     - planned
   * - D7
     - The FIFO write pointer lives in the word domain. A word-domain reset
       that clears it while five slots wait makes the Gray count step back
       from 5 to 0, and the core reads 123 stale slots.
     - serious
     - A word-domain reset keeps both FIFO pointers, and only a channel reset
       clears them, together (FS 3.4, 8.2).
     - A word-domain reset with slots waiting in the FIFO, with the R2
       assertion.
     - planned
   * - D8
     - The management receive buffer and the reply buffer each have one side
       outside the core domain. A core reset that clears only the core side
       sends old replies again or skips requests, as in S4.
     - moderate
     - A core reset empties both sides of both buffers (FS 8.4).
     - A core reset alone while a request is received and a reply is sent,
       with the first request after the reset answered exactly once.
     - planned

5. Budgets Recomputed
=====================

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
       training words + the engine's turnaround (assumed)
   * - instrument sequence wrap
     - 2^32 / 400,000 updates/s
     - 10,737 s, about three hours (S5)
   * - core PLL
     - 125 MHz x 18 / 25, VCO 90 MHz x 7
     - 90 MHz, VCO 630 MHz
