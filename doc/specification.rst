.. ===========================================================================
.. specification.rst : functional specification of the publisher
.. ===========================================================================

======================================
planigale-mdp Functional Specification
======================================

1. Design
=========

The publisher takes price-level records from three matching-engine partitions
over three source-synchronous links, one channel per link. Each channel applies
its records to a shadow book of 256 instruments with 16 levels a side, rejects
inconsistent records, FAST-encodes the accepted updates and sends them as UDP
multicast datagrams on its A and B feed ports. A snapshot publisher walks the
three books and sends them on a fourth A/B pair. A management port gives the
host register access, counters, the reject log and the resync path.

The device is one LFE5U-85F, speed grade 8, in the CABGA756 package. The
clocks below are used throughout this specification.

=============== ========= ===================================================
Clock           Frequency Use
=============== ========= ===================================================
word clock      150 MHz   one per link, the forwarded 300 MHz clock divided
                          by two, the word domain of the link receiver
core_clk        90 MHz    validators, encoders, packers, register bus
tx_clk          125 MHz   the nine RGMII transmitters
mgmt_rx_clk     125 MHz   the management receiver, from the PHY
=============== ========= ===================================================

Channels are numbered 0 to 2. Feed pairs are numbered 0 to 3, where pair n
carries channel n for n below 3 and pair 3 carries the snapshot feed. Levels
are numbered 1 to 16 from the best price outward and are coded 0 to 15 in the
4-bit level fields.

2. Record
=========

2.1 Frame layout
----------------

Every frame on a link is 32 bytes, sent as eight 32-bit words W0 to W7. Words
are big-endian and byte 0 of a frame is the most significant byte of W0. The
record frame carries the fields below.

============ ======= ==========================================================
Word         Bits    Field
============ ======= ==========================================================
W0           31:24   frame type, 0xA1 for a record
W0           23:22   reserved, zero
W0           21:20   action: 0 new, 1 change, 2 delete, 3 trade
W0           19      side: 0 bid, 1 ask
W0           18:17   reserved, zero
W0           16      end of message
W0           15:12   reserved, zero
W0           11:8    level, 0 to 15 for levels 1 to 16
W0           7:0     instrument, 0 to 255
W1           31:0    price in ticks, unsigned
W2           31:0    size, unsigned
W3           31:0    instrument sequence
W4           31:0    channel sequence, bits 63:32
W5           31:0    channel sequence, bits 31:0
W6           31:0    reserved, zero
W7           31:0    CRC-32C of bytes 0 to 27
============ ======= ==========================================================

The CRC is the Castagnoli CRC-32C with reflected input and output, initial
value 0xFFFFFFFF and final XOR 0xFFFFFFFF. The check value of the ASCII string
"123456789" is 0xE3069283. The CRC covers bytes 0 to 27 in link order and is
stored in W7 as a big-endian number. Reserved bits are sent as zero and are
not checked, and the receiver does not pass them on.

2.2 Other frames
----------------

The link also carries the frames below. Each has a valid CRC in W7 and zero in
every field not listed.

============ ============ =====================================================
Frame        Type (W0)    Content
============ ============ =====================================================
record       0xA1         as in section 2.1
idle         0xA2         nothing, sent when the engine has no record to send
marker       0xA3         W1 bits 7:0 epoch, W4 and W5 the channel sequence
                          of the next record
============ ============ =====================================================

2.3 Sequences
-------------

The channel sequence numbers every record on one link, one step per record,
and drives acknowledge and replay. The instrument sequence counts the updates
of one instrument and is the sequence that the validator checks for gaps. Both
are compared modulo their width. Two instrument sequences a and b compare by
the signed 32-bit difference a - b, so a is above b when that difference is
positive and at or below b when it is zero or negative. Every comparison of
instrument sequences in section 4 uses this rule, so an instrument sequence
may wrap from 0xFFFFFFFF to 0 at any time.

2.4 Engine messages
-------------------

An engine message is 1 to 64 consecutive records. Its last record has the
end-of-message bit set and no other record of the message has it. Messages of
one channel never interleave. A full-rate message carries at least eight
records.

3. Link
=======

3.1 Lanes
---------

A link is four LVDS data lanes at 600 Mb/s, a 300 MHz forwarded clock and one
back-channel pair. The data changes on both clock edges and the engine places
the clock edges at the centre of the data eye. The stream is sent as 16-bit
half-words, the high half of each word first. Lane L carries bits 4L+3 to 4L
of each half-word, most significant bit first, so one half-word takes four bit
times on every lane.

The link rates follow from the lane rate as below.

======================== ===================================== ==============
Quantity                 Derivation                            Value
======================== ===================================== ==============
link payload             4 lanes x 600 Mb/s                    300 MB/s
frame rate               300 MB/s / 32 bytes                   9.375 M/s
word clock               300 MHz / 2, 16 bits a cycle          150 MHz
core transfer            90 MHz x 4 bytes                      360 MB/s
validator issue rate     90 MHz / 8 cycles                     11.25 M/s
back channel             150 MHz / 4                           37.5 Mb/s
======================== ===================================== ==============

3.2 Training and framing
------------------------

Training is the word 0x11117777 repeated. Each lane then sees the 8-bit
sequence 0001 0111 repeated, whose eight rotations are all distinct. The
receiver therefore finds each lane's bit slip, and the skew between lanes
modulo eight bit times, from any eight consecutive bits. The engine sends at
least 128 training words (256 at start of day) and then, with no gap, the
marker frame of the new epoch. The first word that is not a training word is
W0 of that marker, which fixes the frame boundary. Frames then follow back to
back with no gap, so every frame boundary after the marker is exactly eight
words after the one before.

The receiver accepts lane skew of up to three bit times between any two lanes
and is aligned within the first 64 words of every training sequence. Two
groups of lanes exactly four bit times apart cannot be told apart by the
pattern, because a skew of four looks the same as a skew of minus four. The
receiver then takes one of the two arrangements, and when the marker that
follows fails its CRC or type, it takes the other at the next training. Such
a link opens after at most one marker timeout (section 3.5).

3.3 Faults
----------

The word domain writes whole good record and marker frames and fault tokens
into the record FIFO, and drops idle frames. It reports faults only inside an
epoch, which begins when it has committed the marker of the epoch. The first
frame after training must be a marker with a good CRC. Any other frame there
is dropped without a fault token, the word domain hunts for training again and
the core recovers through the marker timeout of section 3.5.

Inside an epoch each frame is judged at the end of its eighth word. The first
event below that applies gives the fault token its cause. The word domain then
ends framing and drops every word until it has seen training and a marker
again.

==================================== ========================================
Event, in order of precedence        Fault token cause
==================================== ========================================
training word at a frame boundary    2, framing
CRC error                            1, CRC
unknown frame type                   2, framing
marker frame                         2, framing
record that finds the FIFO full      2, framing
==================================== ========================================

The fault token is a FIFO slot of kind 2, written after the last good slot, so
the core reads it in order. When the FIFO is full the token waits for a free
slot, and nothing else is written meanwhile. A frame cut by a stopped clock is
never written. A lost link clock is detected in the core domain by the clock
monitor and acts as a fault of cause 3. A record cannot find the FIFO full
while the engine keeps to its limit, except in the case given at the end of
section 3.6.

3.4 Record FIFO
---------------

The record FIFO holds 128 slots of eight 36-bit words. Bits 31:0 of each word
are the frame word and bits 35:32 of the first word give the slot kind below.
The write side commits a slot only after its eighth word, and the pointer that
crosses to the core is the Gray-coded slot count, which changes by one step per
slot. A slot that is being written when the word domain is reset is never
committed. Both pointers are kept through a word-domain reset and are cleared
together only by a channel reset.

====== =========== ============================================================
Kind   Name        Content
====== =========== ============================================================
0      record      the record frame, W0 to W7
1      marker      the marker frame, so the core sees the start of the epoch
2      fault       W1 bits 7:0 the cause, other words zero
====== =========== ============================================================

The core reads the slots in order, one every eight core cycles at most, and
judges a slot only after the validator has taken the record before it. While
the epoch is open, a record slot waits until the validator takes the record.
While no epoch is open, every slot is read and dropped at that rate (89 ns),
which is faster than the link brings records (107 ns). The read count moves
at the last read beat of a slot, before the slot is judged.

The drain test of section 3.5 uses the synchronized write count and does not
wait for a slot still in the count synchronizer. A slot committed just before
a word-domain reset or a lost clock can therefore reach the core's count only
after the core has drained and loaded its resume. The core then reads it at
once and drops it, and section 3.6 bounds the time this takes against the
engine's answer. The FIFO never overflows, whatever the engine sends, because
the write side holds a fault token until a slot is free and turns a record
that finds the FIFO full into a framing fault, which costs one further epoch.

3.5 Epochs and replay
---------------------

The core holds the replay state. It is the current epoch (8 bits), the last
accepted channel sequence, whether that sequence is known, and the send
limit.

While the epoch is open, a record is accepted when its channel sequence is
exactly one above the last accepted one. An accepted record is delivered to
the validator even if the epoch closes before the validator takes it, and it
counts in the acknowledged sequence. Any other record, a fault token, a marker
or a lost clock closes the epoch. A marker cannot reach an open core in
practice, because the word domain reports a marker inside an epoch as a
framing fault. After the close the core reads and drops every slot until the
FIFO is read empty by its synchronized count, increments the epoch and sends a
resume message for it. The engine answers a resume for a new epoch with
training, the marker of that epoch and the records from the acknowledged
sequence plus one. The core opens the epoch when it reads that marker and the
marker's channel sequence is the last accepted plus one. A resume marker with
any other sequence is a sequence fault and closes the epoch again. Until the
epoch opens the core drops every other slot, records, fault tokens and markers
of other epochs alike.

A rejoin is sent instead of a resume when the core has no sequence to resume
from, which is after power-on, a core reset and a channel reset. The engine
answers it with training and a marker that carries the sequence of its oldest
unacknowledged record, and the core takes that sequence as the one it expects.
After a channel reset this can deliver again records that the core delivered
before the reset but had not yet acknowledged. It never leaves a gap, and the
reset quarantines every instrument of the channel (section 8.3), so the
repeats are dropped.

The epoch is cleared only by a core reset and survives a channel reset, so the
rejoin after a channel reset carries an epoch that the engine has not acted
on. After a core reset the epoch starts again at 0 and the first rejoin has
epoch 1. An engine whose last resume or rejoin also had epoch 1 ignores it,
and the marker timeout then moves the link on to epoch 2.

The core starts a further epoch when the marker of the current epoch has not
arrived 8,192 core cycles (91 us) after the word side took the first resume or
rejoin bundle of the epoch. That message leaves the pin up to about 5.4 us
after the bundle is taken, which the timeout covers. A lost link clock or a
word-domain reset also starts a further epoch, but only when the current
epoch is open or its resume or rejoin has already been taken by the word side.
Before that, the pending message is still sent and nothing is lost. A
destroyed marker, a reset after the marker or an ambiguous lane skew
therefore cannot stop the channel. A lost link clock or lost framing stops
only its own channel, at a record boundary, and a resume delivers every record
exactly once.

While no epoch is open the core answers no bundle request, so the word side
keeps sending the last message it took, unchanged.

3.6 Credits
-----------

The engine never sends a record above its send limit. The limit is the
acknowledged sequence of the latest message of the current epoch plus its
credit, and the credit is 127 in every message, resume, rejoin and credit
alike. A rejoin has no acknowledged sequence, so its limit is the sequence of
the engine's marker minus one plus 127. An engine may also ignore the credit
of a resume or rejoin and wait for the first credit message of the epoch.

The acknowledged sequence moves only when the core accepts a record that it
has already read out of the FIFO. Within an epoch the records above it, on the
link, in the word domain or in the FIFO, are therefore never more than 127,
and one of the 128 slots stays free. That slot holds the marker at the start
of an epoch and a fault token inside one. After the token the word domain
writes nothing until training and a marker. Behind a held validator the FIFO
stops with 126 records, because one accepted record waits at the validator
and the next has been read and waits to be judged.

While no epoch is open the core answers no bundle request and the word side
repeats its last message, so the limit is never raised while the FIFO drains.

The window leaves no spare slot, so it relies on an order. The read that
frees a slot moves the read count at least one core cycle before the record is
accepted, and the bundle that carries the higher acknowledged sequence is
loaded after the acceptance. The read count reaches the write side through
its own Gray synchronizer, and the write side takes a new read count only
when two successive synchronized samples agree, so a stop, start or glitch of
the word clock never shows it a slot that the core has not read. The bundle must pass the four-phase handshake of
section 3.7, through two synchronizers, and then be sent as a 160-bit message
at 37.5 Mb/s (4.27 us). The engine acts on the message only after its CRC,
and on the link the first record that the message allows follows every record
sent before it, or after a resume or rejoin at least 128 training words and
the marker. The write side must have seen every read made before a message was
loaded by the time the first record that the message allows arrives.

A slot committed just before a word-domain reset or a lost clock and read only
after the core has loaded its resume (section 3.4) is not covered by that
order, and a time bound covers it instead. The write side sees a read at most
five word cycles (33.3 ns) after the core edge that moves the read count. The
late slot reaches the core's count, is read and is seen by the write side at
most 162.2 ns after the resume was loaded. The first record that the resume
allows cannot reach the write side's full check earlier than 6,093 ns after
the load, which is two synchronizer stages of the handshake, one whole
message, 128 training words and the marker. After a lost clock the same
comparison holds counted from the return of the word clock, because the write
side's synchronizer and the back channel both stop with it. Both figures are
derived in the Interface Budgets, section 6.

A slot that is still on the link or being written when the core loads a
resume or rejoin commits after the load, so neither bound above counts it.
It commits at most 206.7 ns after the load and is seen as read by the write
side at most 368.9 ns after the load, while the marker that the message
allows follows a whole message and the training words and cannot be
written earlier than 5,986.7 ns after the load. The figures are derived in
the Interface Budgets, section 6.

Records of the closed epoch that reach the FIFO after the resume was loaded
are dropped faster than the link brings them, and the training words
separate the last of them from the marker. Every such slot, a marker of an
abandoned epoch included, is committed before the engine starts the
training of its answer and is seen as read 162.2 ns after its commit,
while the 128 training words alone take 1,706.7 ns. This holds once the validator has
taken the last accepted record, which the drain test does not wait for. While
the validator holds that record the core reads one such slot and leaves the
rest in the FIFO, so if the validator holds it until the records of the new
epoch arrive, one of them can find the FIFO full. This costs one further
epoch and loses no record.

3.7 Back channel
----------------

The back channel is one LVDS output pair at 37.5 Mb/s, one bit every four word
clock cycles, sent as non-return-to-zero, most significant bit first. Messages
are sent back to back and each is 160 bits.

======= ====== ================================================================
Bits    Width  Field
======= ====== ================================================================
0       16     preamble 0x5555
16      16     sync 0xF628
32      8      kind: 1 resume, 2 rejoin, 3 credit
40      8      epoch
48      64     acknowledged channel sequence, zero in a rejoin
112     16     credit in records (section 3.6)
128     32     CRC-32C of the kind to credit fields (12 bytes)
======= ====== ================================================================

The CRC-32C is that of section 2.1, taken over the 12 bytes of bits 32 to 127
in the order sent and sent as a 32-bit number, most significant bit first.

The core sends resume or rejoin messages for a new epoch until the marker of
that epoch arrives and credit messages after it. Every message carries
absolute values, so a lost or repeated message does no harm. The engine acts
on a resume or rejoin only when its epoch differs from that of the last resume
or rejoin it acted on, and ignores a message with a bad sync or CRC.

The word side takes each message from the core as a bundle through a
four-phase handshake. It raises a level request, the core loads the bundle and
raises its acknowledge, the word side copies the bundle and drops the request,
and the core then drops the acknowledge. The bundle changes only while the
acknowledge is low. The word side sends the last bundle it copied until it
copies the next.

After a word-domain reset the back channel holds the line low and sends
nothing until the word side has copied a fresh bundle. Its acknowledge
synchronizer resets to one, so a new request waits until the core has dropped
the acknowledge of any exchange that the reset cut, and every bundle copied
after the reset was loaded after it. A second level flag tells the core that
the word side holds a bundle, and its fall marks a word-domain reset
(section 3.5). The bundle also carries an identifier, which only the
testbench reads to check that every bundle after a reset is fresh, and which
synthesis removes.

4. Shadow Book and Validator
============================

4.1 Book
--------

Each channel holds 256 instruments with a bid and an ask side. A side is 16
levels of {price, size}. A level with size zero is empty. The occupied levels
of a side are always contiguous from level 1. Bid prices fall strictly and ask
prices rise strictly from level 1 outward. Each instrument also has its last
applied instrument sequence, a status, the highest instrument sequence dropped
in quarantine and a flag that says whether one was dropped.

The channel keeps the channel sequence of the last record it accepted, for
the snapshot of section 5.5. It is zero after configuration and is kept, like
the books and sequences, through channel and core resets.

4.2 Checks
----------

A record is checked against its instrument as it stands after every earlier
record. The checks and their reject reasons are below, in the order in which
they are applied. The first that fails gives the reason.

====== ================ =========================================================
Code   Reason           Rule
====== ================ =========================================================
5      sequence gap     the instrument sequence is not exactly one above the
                        last applied one
4      zero size        a new, change or trade with size zero
1      absent level     a change, delete or trade of an empty level
2      price order      a new at level k above 1 whose level k-1 is empty, or
                        a new or change whose price is not strictly between
                        its occupied neighbours
3      crossed book     a record that leaves the best bid at or above the best
                        ask while both sides are occupied
8      trade price      a trade whose price differs from its level's price
9      trade size       a trade whose size is above its level's size
====== ================ =========================================================

Code 6 (action) is reserved. It was given to the trade action before trades
were defined and can no longer occur. A trade cannot fail the price-order or
crossed-book check, because it only shrinks or removes a level, so its checks
are, in order, 5, 4, 1, 8 and 9.

The neighbours of a new at level k are level k-1 and the present level k,
which moves out to k+1. The neighbours of a change at level k are levels k-1
and k+1. An empty neighbour sets no bound. A new at level k moves levels k to
15 out by one and drops level 16. A change replaces price and size at level k.
A delete removes level k and moves the levels beyond it in by one, leaving
level 16 empty. The price and size of a delete are not checked, and its book
update carries the record's own price and size.

A trade at level k is a fill of the resting level k by the traded quantity
in the record's size. It takes that size off level k. A level whose size
reaches zero is removed as a delete removes it, and the outer levels move in
by one. Otherwise only the size of level k changes. The engine sends no
other record for a fill, so a trade is one book update and one entry, like
any other record. Its book update carries the trade price and the traded
size, and a member applies it to its own book by the same rule.

An accepted record sets the instrument's last applied sequence to its own,
sets the channel's last accepted channel sequence to its own and publishes
one book update (section 5). An accepted trade also adds one to the
channel's trade counter.

4.3 Quarantine
--------------

A rejected record changes no book. Its instrument is quarantined, a status
entry (quarantined, with the reason and the last applied sequence) is
published on the feed and an entry is written to the reject log. The reason
is kept with the instrument's status in four bits, so every code of section
4.2 is kept, and a quarantined instrument always has a nonzero reason. Quarantine
clears the dropped flag. Later records of a quarantined instrument are counted
and dropped without a reject. Each drop sets the highest dropped sequence to
the record's sequence if the flag is clear or the record's sequence is above
it, and then sets the flag. The rejected record itself is not a dropped one,
and a record dropped while its instrument is resynced (section 4.4) does not
change the highest dropped sequence.

Code 7 (channel) marks quarantine by a channel or core reset, which
quarantines every instrument of the channel and publishes one status entry
(all quarantined) for the whole channel.

4.4 Host resync
---------------

A host resync writes both rows of an instrument at instrument sequence S. It
is refused when the dropped flag is set and the highest dropped sequence is
above S, and the reply then carries that sequence. A refused resync changes
nothing. A resync is taken for an instrument in any status.

An accepted resync sets both rows, sets the last applied sequence to S,
clears the quarantine and the dropped flag, and sets the status to resynced.
It publishes a status entry (resynced, S) followed by one book-update entry
with action new and sequence S for every occupied level, bid levels first,
each side from level 1 outward. The datagram closes after the last of these
entries, which is the status entry itself when the book is empty.

While an instrument is resynced, a record whose sequence is at or below its
last applied sequence is dropped without a reject. The first accepted record
returns the status to good. A record above S + 1 is rejected with reason 5 as
usual. This lets records that were in flight when the host took its copy pass
harmlessly, because the host holds the instrument at the engine while it
resyncs. The validator does not check the written rows. The host must write
contiguous levels in price order and a book that is not crossed.

4.5 Start of day
----------------

A start-of-day command clears every book of a channel, sets every last
applied sequence to zero and every status to good, and clears every dropped
flag, so the first record of an instrument is expected with sequence 1. It
publishes one status entry for the whole channel (start of day, section 5.4),
which closes its datagram. A member empties every book of the channel on that
entry, as it marks every book stale on the all-quarantined entry of a reset,
so its books equal the shadow books again without waiting for the snapshot
feed.

The command starts in the first slot in which no record, host write or
snapshot is issued. The validator then issues nothing more, waits until its
pipeline is empty and clears the 512 rows, one row a core cycle, together
with the tables of each instrument. The start-of-day event is sent to the
encoder in the last cycle of the sweep, so its entry follows the entries of
every operation issued before the start and comes before those of every
record after it. The validator then returns to normal issue, about 530 core
cycles (5.9 us) after the start. Records wait in the record FIFO meanwhile
and the credits stop the engine, so every record issued after the start sees
the cleared book. A datagram closed by a record that waited in this way is
not held to the 1 us bound of the requirements. A command that arrives during
the reset sweep of section 4.8 is ignored.

4.6 Events and end of message
-----------------------------

Every record gives exactly one outcome, accepted, rejected or dropped, and the
end-of-message bit passes to the packer with every record, so a datagram
always closes with its engine message. The events that the validator sends to
the encoder are listed below.

==================================== ==========================================
Operation                            Events
==================================== ==========================================
accepted record                      book update, end of message as the record
rejected record                      status (quarantined, reason), end of
                                     message as the record
dropped record with end of message   close
dropped record without it            none
accepted resync                      status (resynced, S), then one book update
                                     per occupied level, the last entry with
                                     end of message
refused resync                       none
channel or core reset                status (all quarantined, reason 7) with
                                     end of message, before any record
start of day                         status (start of day) with end of message,
                                     after the last row is cleared
snapshot                             none, the capture goes to the snapshot
                                     publisher
==================================== ==========================================

4.7 Reject log
--------------

Every reject writes one entry into a ring of 512 entries shared by the three
channels. Entries of one channel are in record order. The order of entries of
different channels written in the same cycle is free. A full ring overwrites
its oldest entry. An entry is five 32-bit words, laid out as below.

====== ======= ================================================================
Word   Bits    Field
====== ======= ================================================================
0      31:24   channel
0      23:16   reason
0      15:8    instrument
0      7:6     action
0      5       side
0      4       end of message
0      3:0     level, 0 to 15
1      31:0    price
2      31:0    size
3      31:0    instrument sequence
4      31:0    channel sequence, bits 31:0
====== ======= ================================================================

4.8 Pipeline
------------

Each validator starts one operation every eight core cycles, in a slot. The
operations are records, host writes and snapshots, issued in one ordered
stream with the priority record, host write, snapshot. The reset sweep below
and a start of day (section 4.5) stop issue while they run. An operation held
by a rule below leaves its slot to the next operation in priority order that
may issue, and the slot stays empty if there is none. No operation is issued
while the event output cannot take its events.

The side row of 1,024 bits and its 16 occupied flags are held in 29 block
RAMs, read through their own output registers, and the side summary (best
price and a non-empty flag, 33 bits) in a 30th. Both are addressed by
{instrument, side}. The instrument sequence, status, highest dropped sequence
and dropped flag are in two further block RAMs. One 1,040-bit work row holds
the row being checked, is shifted in place and is the write data. The cycles
of one slot, counted from its issue, are below. Cycle 9 is cycle 1 of the
next slot, so the next operation's read of the same address returns
undefined data.

====== ========================================================================
Cycle  Record
====== ========================================================================
0      issue
1      read the row {instrument, side}, the summary {instrument, not side}
       and the tables
2 to 3 block RAM read and output register
3      work row loaded from the RAM, unless forwarding keeps it
4 to 5 checks on the work row
6      outcome registered, shift selects formed
7      work row shifted in place to insert or remove a level
8      write data taken into the register beside the RAMs
9      write the row, its summary and the tables
====== ========================================================================

A snapshot reads the bid row at cycle 1 and the ask row at cycle 2, with the
tables, and loads each row into the validator's 2,048-bit capture register
from the RAM output register at cycles 3 and 4. The snapshot publisher reads
the capture one 64-bit level a cycle. A
host write reads the tables at cycle 1 for the refusal test. An accepted host
write then streams the 32 staged levels into the top of the work row, one a
cycle from cycle 7, bid levels first. It writes the bid row and summary at
cycle 25 and the ask row and summary at cycle 41, each with the tables, and
then publishes the resynced book. No operation issues until it is done.

A record that follows a record on the same instrument in the next slot does
not wait. The forwarding source is the work row and the write registers of
the record in the slot directly before. They hold that record's row, the
summary of its side, its instrument and side, and the instrument's tables,
whatever the record's outcome. A rejected or dropped record carries its row
unchanged. The follower keeps the work row instead of loading it at cycle 3
when {instrument, side} matches, and at cycle 4 takes the opposite summary
when the record before wrote that side of the same instrument, and the tables
when the instrument matches. Forwarding is taken only from a record in the
slot directly before. After a host write, a snapshot or an empty slot the
follower reads the RAMs, whose writes have landed by then.

Snapshots and host writes never use forwarding. The waits below keep them and
the records after them from reading a stale row.

* A snapshot or host write does not issue in the slot directly after a record
  or host write of the same instrument.
* A record does not issue in the slot directly after a host write of the same
  instrument.

After a channel or core reset the validator writes the quarantine (reason 7)
into the tables of the 256 instruments, one a core cycle (the reset sweep),
and sends the all-quarantined status event before it takes the first record.
Its ready outputs stay low meanwhile. The book RAMs are not cleared.

5. FAST Encoding
================

5.1 Primitives
--------------

Integers are stop-bit coded, seven data bits per byte, most significant group
first, with bit 7 set only on the last byte. Unsigned values use the fewest
bytes. Signed values use two's complement in the fewest bytes whose first
data bit is the sign. A presence map is one byte with bit 7 set. Its bit 6
says that a template identifier follows. Its other bits are zero.

5.2 Templates
-------------

The template file (templates/mdp_templates.xml) is the definition that the
model, the decoder and the RTL are built from. It contains the templates
below. Template ID 0 is not in the file and is used only by the pass-through
image (section 5.6).

==== ================ =======================================================
ID   Name             Fields in order
==== ================ =======================================================
1    BookUpdate       Action, Side, Instrument, Level (1 to 16), Price
                      (delta), Size, InstrumentSeq
2    InstrumentStatus Instrument, Status, Reason, InstrumentSeq
3    Snapshot         Channel, Instrument, Status, InstrumentSeq,
                      ChannelSeq, BidLevels (length, then Price (delta) and
                      Size for each), AskLevels (the same)
4    Trade            Instrument, Side, Level (1 to 16), Price (delta), Size,
                      InstrumentSeq
==== ================ =======================================================

An accepted new, change or delete is sent as a BookUpdate entry and an
accepted trade as a Trade entry. A Trade entry's Price is the trade price
and its Size the traded quantity. Templates 1 to 3 are unchanged from the
first release of the template file.

The Price delta base is zero at the start of every datagram and is the last
price coded in the same datagram after that, in any template, so a status
entry leaves it unchanged. The largest
entries are below, each without a template ID byte.

================ ====== =======================================================
Template         Bytes  Make-up
================ ====== =======================================================
BookUpdate       21     presence map 1, action 1, side 1, instrument 2, level
                        1, price delta 5, size 5, sequence 5
InstrumentStatus 10     presence map 1, instrument 2, status 1, reason 1,
                        sequence 5
Snapshot         342    presence map 1, channel 1, instrument 2, status 1,
                        sequence 5, channel sequence 10, two counts of 1 and
                        32 levels of price delta 5 and size 5
Trade            20     presence map 1, instrument 2, side 1, level 1, price
                        delta 5, size 5, sequence 5
================ ====== =======================================================

An entry whose template differs from the previous entry's in the same
datagram carries its template ID and is one byte longer. A BookUpdate that
follows a Trade or an InstrumentStatus entry is therefore 22 bytes, and a
Trade that follows a BookUpdate is 21 bytes. The Price of a Trade entry and
that of a BookUpdate entry share one delta base.

5.3 Datagram payload
--------------------

Every UDP payload has the layout below.

======= ====== ===============================================================
Offset  Size   Field
======= ====== ===============================================================
0       4      packet sequence number, big-endian, one step per datagram of
               the pair
4       1      presence map 0xC0
5       1      template ID of the first entry, stop-bit coded
6       1      entry count, stop-bit coded (1 to 64)
7       ...    entries
======= ====== ===============================================================

Each entry begins with its own presence map. The template ID follows only
where it differs from the previous entry's, the first entry's being given by
the header. A datagram never has zero entries.

The packet sequence number of every pair (the three channel pairs and pair 3)
is set to zero only by the power reset (section 8.1). It is kept through
channel, core and transmit resets and steps by one for every datagram that
the pair's packer closes, whether or not that datagram is sent. A number is
therefore never given to two different datagrams between two power resets,
within 2^31 datagrams. A closed datagram that a flush retires unsent (sections
8.3 to 8.5) keeps its number, and members see a gap.

A channel datagram closes after the first of the entries below.

* the entry of the record that ends an engine message, or a close event
  (section 4.6) when the datagram holds at least one entry
* the last entry of an accepted resync (its status entry when the book is
  empty)
* the all-quarantined status entry of a channel or core reset
* the start-of-day status entry
* the 64th entry

A datagram therefore never spans two engine messages. The largest channel
payload alternates Trade and BookUpdate entries, because only a change of
template adds a byte. It is 7 + 20 + 32 x 22 + 31 x 21 = 1,382 bytes, an
IPv4 total length of 1,410 bytes.

5.4 Status values
-----------------

The Status field of InstrumentStatus and Snapshot takes the values below.
InstrumentStatus entries carry 1 to 4, and Snapshot entries carry 0 or 1.

====== ================== ====================================================
Code   Status             Meaning
====== ================== ====================================================
0      good               updates are being applied
1      quarantined        a record was rejected, Reason gives the code and
                          InstrumentSeq the last applied sequence
2      resynced           the host wrote the book at InstrumentSeq, the levels
                          follow as BookUpdate entries, Reason is 0
3      all quarantined    a channel or core reset quarantined every instrument
                          of the channel, Instrument and InstrumentSeq are zero
                          and Reason is 7
4      start of day       every book of the channel was cleared, Instrument,
                          Reason and InstrumentSeq are zero
====== ================== ====================================================

A member clears an instrument's book on a resynced status and applies the
BookUpdate entries that follow. On a start-of-day status it empties every book
of the channel, sets every last applied sequence to zero and counts every
instrument as good. An instrument that is resynced counts as good in a
snapshot.

5.5 Snapshot feed
-----------------

The snapshot publisher walks instruments 0 to 255 of channel 0, then those of
channel 1 and then those of channel 2, and then starts again. The walk runs
while the snapshot enable bit of the CONTROL register is set. That bit resets
to 0, so after power-on and after every core reset the walk starts only when
the host sets it. Clearing the bit lets the instrument in progress finish,
and setting it again resumes the walk at the next instrument. The pace of the
walk is set by the snapshot pair. An instrument of a channel that is in reset
when its turn comes is skipped.

Each snapshot is one operation in the channel's validator (section 4.8),
issued only in a slot where no record or host write waits. It reads both rows
at one point of the record order, and InstrumentSeq, ChannelSeq and Status
are taken at that point, in the cycle in which the capture is filled. A
channel reset after that cycle does not stop the entry.

After power-on and after every core reset, pair 3 starts with the restart
mark. It carries one InstrumentStatus entry, all quarantined with Reason 7
and Instrument and InstrumentSeq zero, the same entry as the restart datagram
of a channel pair (section 6.4), and changes no book. The walk sends it when
the host sets snapshot enable, before its first snapshot. After a power reset
it is sent under the numbers 0 to 16 (section 6.4), and after a core reset
under the pair's next number. Nothing is sent on pair 3 before snapshot
enable is set.

After every power reset and every core reset, at least one restart mark leaves
pair 3 whole, on each port enabled at that time, before any Snapshot datagram
of an instrument captured after that reset. After a transmit reset whose
discard (section 8.5) may have taken the mark, the walk therefore sends it
again, under the pair's next number and before any snapshot. The mark counts
as possibly taken from the reset until a datagram of pair 3 retires outside a
flush, which is the mark itself, and for as long as power-up copies are still
owed (section 6.4). A port that is disabled while the mark is sent misses it,
and a mark that retires while both ports of pair 3 are disabled counts as sent
and is not sent again.

The mark can leave whole twice, under two numbers and with no Snapshot
datagram between them. This happens when the transmit reset comes within a
few core cycles after the mark retired, before the retire count has reached
the core domain, or when the mark is the datagram that a short transmit
reset lets out after the discard (section 8.5). That short reset is also the
one case outside the rule above. When the mark was taken by the discard and
the datagram let out is a Snapshot datagram, that snapshot reaches the pins
ahead of the mark sent again. Only a lock glitch of the transmit PLL gives a
reset that short, because every transmit reset that the host requests lasts
at least 16 core cycles.

Each snapshot is sent as one datagram on pair 3 that carries exactly one
Snapshot entry, also for an instrument whose book is empty. The entry's
presence map is 0x80, with no template ID byte. Channel and Instrument name
the instrument. Status is 1 for a quarantined instrument and 0 otherwise.
InstrumentSeq is the instrument's last applied sequence. ChannelSeq is the
channel sequence of the last record that the channel accepted before the
snapshot. Only levels with a nonzero size are sent, BidCount and AskCount
giving their number, each side from level 1 outward. A quarantined instrument
is sent with its rows as they stand. A member that applies a snapshot skips
every later channel update of that instrument at or below its InstrumentSeq
(section 10.4).

5.6 Pass-through datagrams
--------------------------

The pass-through image replaces the validators, encoders and snapshot
publisher with a pass-through core that proves the pins and clocks. Each
accepted record is sent on its channel's pair as one entry with template ID 0
and no presence map. The entry is the record's 32-byte frame of section 2.1,
rebuilt from the record's fields with the reserved bits zero and the CRC
computed again, so it equals the received frame whenever the reserved bits
were zero. A datagram closes after the record that ends an engine message or
at 32 entries. Pair 3 sends nothing in this image.

6. Feed Frames
==============

6.1 Frame layout
----------------

Both ports of a pair send the same UDP payload, starting in the same tx_clk
cycle. Each port adds its own headers from its own registers. The frame is
sent as below.

============== ====== =========================================================
Field          Bytes  Value
============== ====== =========================================================
preamble, SFD  8      0x55 seven times, then 0xD5
destination    6      port register, a multicast MAC address
source         6      port register
EtherType      2      0x0800
IPv4 header    20     version 4, IHL 5, DSCP and ECN 0, total length,
                      identification 0, flags DF (0x4000), TTL from the port
                      register, protocol 17, header checksum, source and
                      destination address from the port registers
UDP header     8      source and destination port from the port registers,
                      length, checksum
payload        ...    as in section 5.3
pad            ...    zero bytes up to a 60-byte frame before the FCS
FCS            4      CRC-32 of destination to pad, least significant byte
                      first
gap            12+    idle
============== ====== =========================================================

The UDP checksum covers the pseudo-header, the UDP header and the payload. A
computed value of zero is sent as 0xFFFF.

6.2 Port registers
------------------

The port registers reset to the values below, where p is the pair number.

=================== ============================ ============================
Register            Port A                       Port B
=================== ============================ ============================
enable              1                            1
destination MAC     01:00:5E:00:01:p             01:00:5E:00:02:p
source MAC          02:00:00:00:0A:p             02:00:00:00:0B:p
source IPv4         10.0.1.p                     10.0.2.p
destination IPv4    239.0.1.p                    239.0.2.p
source UDP port     20000 + p                    20000 + p
destination UDP     20000 + p                    20000 + p
TTL                 16                           16
=================== ============================ ============================

A write to an address, port or TTL register takes effect only while its port
is disabled. The write is ignored while the port is enabled and the register
keeps its value. The host must write these fields while the port is disabled,
in a write before the one that sets enable, because the transmit side copies
them only while the port is disabled and idle. The port is ready about five
tx_clk cycles after the enable has crossed into the transmit domain. A core
reset returns these registers to their reset values, but a port that stays
enabled through it keeps sending with the fields it copied before, until it
is next disabled.

Enable and disable act at the start of the next datagram, and a frame in
progress is completed. A disabled port sends nothing and never holds back the
other port of its pair. A datagram whose ports are both disabled is retired
unsent. It counts in the DATAGRAMS register of the pair but in neither FRAMES
register.

6.3 RGMII
---------

Every port drives RGMII at 125 MHz. TXD carries bits 3:0 of a byte on the
rising edge of TXC and bits 7:4 on the falling edge. TX_CTL carries TX_EN on
the rising edge and TX_EN XOR TX_ER on the falling edge. TX_ER is never
asserted. Between frames TX_CTL and TXD are low. TXC runs whenever the
transmit PLL is locked. The PHY adds the clock delay in both directions.

6.4 Retire and resend
---------------------

A datagram is retired in the cycle in which the last FCS byte of its frames
enters the output cells. A transmit reset cuts the frames in progress without
asserting TX_ER, so the PHY sends them with a wrong FCS. On a channel pair,
after a full 12-byte gap the oldest unretired datagram is sent again from its
start on both ports, with the same packet sequence number, unless a flush of
the pair is under way (section 8.3). A port that had
already finished that frame therefore sends it twice, and members discard the
copy by its packet sequence number as they do between the A and B feeds.

Pair 3 sends no datagram again. A transmit reset discards every datagram of
pair 3 that has not retired, the cut frame included, the datagram that its
packer is building and every entry between the walk and the packer (at most
six, Interface Budgets, section 7.3), which have no number. The walk waits
until the discard has ended and then goes on with the next instrument, after
a new restart mark where section 5.5 owes one. The discarded datagrams that
had closed keep their numbers, so members see a gap for the discarded
datagrams that had closed. Every snapshot
that reaches the pins therefore keeps the capture-to-pins bound of section
10.6, however long the transmit reset lasts.

After a channel or core reset a channel pair sends the all-quarantined status
entry in a datagram of its own, the restart datagram, under the pair's next
number. After a power reset every pair sends its first datagram (the restart
datagram of a channel pair, the restart mark of pair 3) 17 times, under the
numbers 0 to 16 and identical apart from the number, before anything else. A
member recognizes a restart by its content, a datagram whose only entry is
the all-quarantined status entry, at any number (section 10.2).

The packer counts the copies as it takes them from the entry stream, and
only a power reset sets the count again. A reset during the copies leaves
those not yet taken to the pair's next restart datagram, as below.

=============================== ================================================
Reset during the copies         Effect
=============================== ================================================
channel or core reset           the copies queued are discarded (section 8.3),
                                and the restart datagram or mark of the reset
                                goes out under the numbers left up to 16, with
                                no number of its own
transmit reset, on pair 3       the marks not retired are discarded, and the
                                mark sent again (section 5.5) goes out under
                                the numbers left up to 16
transmit reset, on a channel    the copies still owed are sent after the reset,
pair                            the cut one sent again
=============================== ================================================

The numbers 0 to 16 therefore still carry the restart datagram or show as
gaps, and the next datagram of the pair is number 17. A channel reset or a
discard that comes in the few core cycles between the packer's take of a
copy and its close loses that copy with no number, so the copies then end at
number 15 and the next datagram is number 16. A channel reset after the last
copy was taken sends its restart datagram under the next number, as any
channel reset does.

7. Management Protocol
======================

7.1 Port
--------

The management port answers ARP requests for its own IPv4 address and UDP
requests to port 5555. Its own addresses reset to MAC 02:00:00:00:0C:00 and
IPv4 10.0.3.1. A reply goes to the MAC, IPv4 address and UDP port that the
request came from, with source port 5555 and TTL 64. The reply to a write of
MAC_HIGH, MAC_LOW or IP leaves from the new address. The port runs at
1000 Mb/s.

An ARP request is answered when its target is the port's own IPv4 address and
its protocol type is IPv4 (0x0800). A UDP request is served when it is
addressed to the port's own MAC and IPv4 addresses and to port 5555, and when
its FCS, IPv4 header (version 4, IHL 5, protocol 17, header checksum and total
length) and UDP length and checksum are correct. A UDP checksum of zero counts
as wrong, so the host must send one. The fragment fields are not checked, so
the host must not fragment a request. Every other frame is dropped.

7.2 Request and reply
---------------------

A request payload has the layout below. Registers are 32 bits wide and word
addressed, and every multi-byte field is big-endian.

======= ====== ===============================================================
Offset  Size   Field
======= ====== ===============================================================
0       2      magic 0x4D50
2       1      operation: 1 read, 2 write
3       1      word count N, 1 to 64
4       4      tag, returned in the reply
8       4      first word address, incremented for each word
12      4N     write data, absent in a read
======= ====== ===============================================================

The reply has the layout below. A read reply carries N data words and a
write reply none.

======= ====== ===============================================================
Offset  Size   Field
======= ====== ===============================================================
0       2      magic 0x4D50
2       1      operation with bit 7 set
3       1      status: 0 success, 1 bad magic or operation, 2 unmapped address
4       4      tag
8       4      first word address
12      4N     read data
======= ====== ===============================================================

A request is handled by the rules below, in order.

* A payload shorter than 12 bytes gets no reply.
* A bad magic or operation gets a reply with status 1 and no data.
* A count outside 1 to 64, or a length other than 12 bytes for a read or
  12 + 4N bytes for a write, gets no reply.
* Otherwise every word is read or written in address order. An unmapped
  address reads as zero and ignores writes, and the reply then has status 2.
  An address whose upper 16 bits are not zero is unmapped.

Requests are served one at a time in the order received, and replies leave
in the same order. Every reply carries a computed UDP checksum. A request
that arrives when the receive buffer has no room for it is dropped whole and
counted.

8. Resets
=========

8.1 Reset domains
-----------------

Each clock domain has its own reset, asserted asynchronously and released in
step with its own clock. The resets and their sources are below. The power
reset is board reset or the core PLL unlocked. A reset that the host requests
lasts at least 16 core cycles.

=================== ============ ===============================================
Reset               Clock        Asserted by
=================== ============ ===============================================
word-domain reset   word clock   its channel reset, a core reset, a host
                                 request, a lost word clock
channel reset       core_clk     a host request, a core reset
core reset          core_clk     the power reset, a host request
transmit reset      tx_clk       the power reset, transmit PLL unlocked, a host
                                 request
management receive  mgmt_rx_clk  the power reset, a lost management receive
                                 clock
=================== ============ ===============================================

A clock monitor in the core domain watches each word clock and the management
receive clock through a divide-by-8 toggle. The clock counts as lost after 64
core cycles (711 ns) with no toggle edge and as present again at the 17th
toggle edge with no such gap. The monitors are reset by the power reset alone,
so a core reset neither restarts them nor holds the management receiver in
reset. A host core reset does not reach the transmit domain.

No port accepts a transfer while the logic behind it is in reset. A transfer
offered in the first cycle after a reset ends is held by its valid signal and
taken when the ready signal rises. The delays below apply.

======================================= ========================================
Port                                    Ready again
======================================= ========================================
encoder event input, pass-through       in the second cycle after the channel
record input                            reset ends
validator record, host-write and        after the reset sweep of 256 core cycles
snapshot inputs, and the record stage   and the all-quarantined event, the
before the validator                    record stage one cycle after the
                                        validator
feed pair entry input                   after the flush handshake, about 8 core
                                        cycles on an idle pair with no queued
                                        descriptor, 2 tx_clk cycles more for
                                        each queued descriptor, up to about
                                        11 us while a frame is on the wire,
                                        never while tx_clk is stopped
management receive                      the first frame whose preamble starts
                                        after the reset ends
======================================= ========================================

8.2 Word-domain reset
---------------------

A word-domain reset alone retrains the link. The word domain drops the frame
in progress, keeps both FIFO counts and every committed slot, and the back
channel stays silent until it has a fresh bundle (section 3.7). The core
keeps its sequence state. When the epoch was open or its resume had been
taken by the word side, the core closes it and starts a new one with a
resume, so the engine replays from the acknowledged sequence plus one and the
feed shows no gap or duplicate. Otherwise the pending resume is sent after
the reset.

8.3 Channel reset
-----------------

A channel reset clears the link state of its channel except the epoch. The
record FIFO is emptied on both sides together and the word domain is held in
reset with it. The validator pipeline and the encoder are stopped, and a
record in flight may or may not have written its row, because every
instrument is quarantined afterwards. The channel's feed buffer is flushed on
both sides by a handshake with the transmit domain. The frame in progress on
the pair is completed on both ports and every other unsent datagram is
discarded. A datagram
whose frames a transmit reset cuts during the flush is retired unsent too and
is not sent again. The discarded datagrams keep their numbers, and the packet
sequence goes on counting (section 5.3).

The flush clears no descriptor count, because the transmit domain keeps
running through the reset and would sample a cleared count as a jump of
several Gray bits. The write count is kept. The reader retires each queued
descriptor unsent, one every two tx_clk cycles at most, and acknowledges when
its retire count equals the write count it has synchronized. The packer
accepts entries again once the acknowledge has fallen and the retire count it
has synchronized equals its write count. Every descriptor count therefore
moves by one Gray step per descriptor at all times, resets included.

When the reset ends, the validator quarantines every instrument of the
channel (reason 7) and publishes one all-quarantined status entry, which
closes its datagram. The link sends a rejoin with the next epoch, which the
engine has not acted on (section 3.5). The counters of the link and the
validator, the books, the sequences and the last accepted channel sequence
of section 4.1 are kept.

A snapshot of the channel whose rows have not both reached the capture
register when the reset asserts is skipped, and so is an instrument of the channel whose turn
comes during the reset. The snapshot publisher and pair 3 are not reset.

8.4 Core reset
--------------

A core reset acts on every channel as a channel reset does, and it also
clears the epoch of every link, so the first rejoin has epoch 1. It resets
the snapshot publisher and flushes pair 3 in the same way, restarts the
snapshot walk at instrument 0 of channel 0 and returns every register to its
default. Snapshot enable is then 0, so the walk waits until the host sets it.
The management receive buffer and the reply path are emptied on both sides,
so a request or reply in progress is lost. A core reset that the host
requests starts after the reply to that write has been sent. A request whose
frame starts less than 1 us after the end of that reply can be lost.

Books, sequences and the last accepted channel sequences are kept. The
counters of the links, the validators and the management port are cleared.
The frame and datagram counters of the feed pairs count in the transmit
domain, which a host core reset does not reach, so their core copies show the
transmit count again within a few core cycles. The clock monitors are not
reset.

8.5 Transmit reset
------------------

A transmit reset alone cuts the frames in progress on every port and holds
TX_CTL and TXD low. The retire count of each pair is kept, so after the reset
and a full 12-byte gap each channel pair sends its oldest unretired datagram
again from its start (section 6.4) and no retired datagram is sent again. A
management reply in progress is also sent again from its start. A reply
retires when its last FCS byte enters the output cells, so a reply cut by a
transmit reset is sent again whole and none goes out twice. The frame and
datagram counters of every pair are cleared.

Pair 3 discards instead. Its reader holds a flag from the start of the
transmit reset until it sees pair 3's flush request, and starts no frame
while the flag is set. The flag crosses to core_clk, where it holds pair 3's
packer in its flush reset and the snapshot walk at its next request, and
drops the rest of the entry that the walk holds. The flush handshake of
section 8.3 then retires every queued descriptor of pair 3 unsent. When the
restart mark is still owed (section 5.5), the walk sends it again before its
next snapshot. Apart from this and from backpressure, the core domain is not
affected.

A datagram that pair 3's packer closes in the few core cycles before the
synchronized flag arrives is counted before the flush. It is retired unsent
with the others unless the transmit reset ends before its write count has
reached the transmit domain. The reader then acknowledges the flush first and
sends that datagram once, after the discard.

The other ways in which pair 3 can stall keep the capture-to-pins bound of
section 10.6, as below.

=========================== ===================================================
Stall                       Effect on pair 3
=========================== ===================================================
transmit reset              discard as above
transmit PLL unlocked,      the same discard, because the unlocked PLL asserts
tx_clk stopped              the transmit reset
one port disabled           none, because a disabled port never holds back the
                            other port of its pair
both ports disabled         each datagram is retired unsent at once
full feed buffer            none beyond the bound, which is derived for eight
                            queued datagrams of the largest size
=========================== ===================================================

8.6 Management receive reset
----------------------------

A management receive reset alone drops the frame being received. Frames
already in the receive buffer are kept and served, because the slot and drop
counts are cleared only by a core reset.

9. Power-On and Start of Day
============================

At power-on the book RAMs and tables are zero, so every book is empty with
last applied sequence zero. The power reset holds the core and transmit
resets. When it ends, every channel goes through the start-up of a core
reset. It quarantines every instrument, publishes the all-quarantined status
entry on its pair and sends a rejoin. Every pair numbers its datagrams from
zero again, and its first datagram goes out under the numbers 0 to 16
(section 6.4). The snapshot walk starts at instrument 0
of channel 0 once the host sets snapshot enable, and members then see every
instrument as quarantined.

The link of each channel opens when the engine's marker arrives, and records
are then checked and dropped while their instruments are quarantined. Before
trading, the host sends a start of day for each channel, after which records
from instrument sequence 1 are applied and published. Its status entry tells
members to empty the channel's books. During the day the host
resyncs each quarantined instrument instead (section 4.4).

10. Member Recovery
===================

A member rebuilds the books of a channel from the channel pair and the
snapshot pair. A member that has taken every datagram of the channel since
its start of day needs the channel pair alone. A member that joins later, or
that loses a datagram on both feeds of the channel pair, takes each
instrument's book from the snapshot feed and then applies the channel entries
that follow it. The member-side decoder applies exactly the procedure of this
section.

10.1 Instrument states
----------------------

A member keeps a state, a book and a sequence N for every instrument of a
channel. The states are below. Good and quarantined instruments are called
known.

============ ==================================================================
State        Meaning
============ ==================================================================
good         the book and N are those that the publisher last published, and
             the instrument's entries are applied
quarantined  the publisher holds the instrument in quarantine (section 4.3),
             and the book and N are kept until a resync
unknown      the member has no base for the instrument, and its entries are
             held and not applied
============ ==================================================================

In normal operation every instrument is known, and the entries of each
channel datagram are applied in order by the rules below. Here q is the
entry's InstrumentSeq. Sequences are compared by the signed 32-bit difference
of section 2.3, and N + 1 is taken modulo 2^32.

================================= ================= ===========================
Entry                             Condition         Effect
================================= ================= ===========================
BookUpdate or Trade               q at or below N   skipped
                                  q = N + 1 and     applied to the book, N = q
                                  good
                                  any other q       break, the instrument
                                                    becomes unknown
InstrumentStatus, quarantined     q at or above N   quarantined, N = q, book
                                                    kept
                                  q below N         skipped
resync batch                      any               book replaced by the
                                                    batch, good, N = q
InstrumentStatus, all quarantined any               every good instrument of
                                                    the channel becomes
                                                    quarantined
InstrumentStatus, start of day    any               every instrument of the
                                                    channel good, with an
                                                    empty book and N = 0
================================= ================= ===========================

A resync batch is an InstrumentStatus entry with status resynced and
sequence q, together with the BookUpdate entries of the same instrument and
sequence q that follow it, up to the first other entry or the end of its
datagram (section 4.4). When the 64th entry
closes that datagram inside the batch, the batch goes on with the BookUpdate
entries of the same instrument and sequence q at the start of the next
datagram, up to the first other entry. The BookUpdate entries of a batch all
carry q, so they are taken with their status and are not held to the
one-step rule. Every other BookUpdate and Trade that is applied must continue
the instrument's sequence by exactly one step, and any break makes the
instrument unknown. The publisher sends no BookUpdate or Trade for a
quarantined instrument until its resync, so one above N is a break there as
well.

The host may resync an instrument at any sequence, below its last applied
one too (section 4.4). A resync batch is the publisher's complete book of its
instrument, and every later entry of the channel reaches the member after it
on the arbitrated pair. A complete batch is therefore applied whatever its q
and whatever the instrument's state, unknown included. The instrument becomes
good with the batch's book and N = q, and the entries held for it before the
batch are discarded. A batch that is older than a snapshot already loaded is
followed by the same updates that took the publisher from the batch to the
snapshot, so the book ends right in either order. A batch is complete at
the first entry that does not belong to it, or at the end of a datagram of
fewer than 64 entries. Until then the instrument keeps its state and book.
When a gap follows a datagram that the 64th entry closed inside a batch, the
batch is not complete and is not applied, and the gap makes the instrument
unknown (section 10.3).

10.2 Packet sequence and A/B arbitration
----------------------------------------

Each feed of a pair is sent by its own MAC and carried by its own network
path, so the two copies of a datagram reach the member at different times.
The member merges them by the numbers that each feed has delivered and not
by arrival order alone. A datagram lost on one feed is then taken from the
other whatever the difference between the two paths, up to the arbitration
allowance T. T is a member setting. Its default of 10 us equals the member
path skew that W assumes (section 10.6).

The rules rest on one assumption. Each feed delivers its datagrams in the
order of their numbers, apart from a resend after a transmit reset, which
goes back by at most the resend depth of eight datagrams (section 6.4), and
apart from a power reset, after which the numbers start again from zero
(section 5.3). Only frames with a good FCS are taken, as a network
interface takes them, so a frame cut by a transmit reset is never seen.
Every comparison of numbers below is the signed 32-bit difference of
section 2.3.

For each pair the member keeps the number e that it expects next, and for
each feed f the highest number L_f taken from that feed since the pair's
last restart. A feed is up or down. A feed goes down only when it has failed
to deliver, within T, a number that the other feed delivered after a time T
in which the feed delivered nothing, that is when the other feed delivered
number n at time t, feed f delivered no datagram from t - T to t, and f
delivers no datagram numbered n or above from t to t + T. A copy that
arrives exactly T after the first is in time. The test looks at what f
delivers around t and not at L_f, because after a long silence L_f can
belong to an earlier numbering. Silence alone never makes a feed down, because a quiet channel
sends nothing on either feed. A feed that delivers within the T before a
number lags or has lost single datagrams, and a loss on the other feed then
still waits for its copy, also after a quiet spell. A feed that goes down loses its L_f, so that an
outage across more than 2^31 numbers cannot be taken for a power reset. A
down feed is up again with the first datagram that it delivers in time,
that is with a number that the other feed delivered at most T before, or
one that the other feed has not delivered and the member still expects (e
or above), as where the other feed lost it. L_f is then that datagram's
number. Its other datagrams
are copies, and it stays down. A copy from a down feed of a number that the
other feed has not delivered since the pair's join or last restart still
asks the other feed for that number, as a delivered number does, so that
the other feed goes down by the rule above when it has gone silent. A feed that lags by more than T therefore
stays down, and one that returns alone after a power reset, whose numbers
the other feed delivered long before, stays down until the other feed goes
down too. Both feeds are down before the member's first
datagram of the pair. The datagram that joins the pair makes its own feed
up, and the other feed up with no L, so that it has passed no number and a
loss on the first feed just after the join waits for the other feed's copy
as at any other time.

A datagram with number n delivered on feed f at time t is judged by the
first row below that applies, and L_f then becomes n where n is above it.

=========================== ================================== ===============
Case                        Verdict                            Datagram
=========================== ================================== ===============
both feeds down             join, e = n                        applied
f behind a restart, n more  f has reached the restart, the     judged again by
than 8 below L_f            flag is cleared and L_f = n        the rows below
f behind a restart,         before the restart                 discarded
otherwise
f up, n more than 8 below   lost restart, a gap                applied
L_f
n below e                   copy                               discarded
n equal to e                new                                applied, then
                                                               the held ones
                                                               now in order
n above e, the other feed   gap, the datagrams from e to n - 1 applied
up and past e               are lost on both feeds
n above e otherwise         held until the gap is declared or  held
                            the missing datagrams arrive
=========================== ================================== ===============

A feed that has passed e has delivered a number above e. A feed that is
down has passed no number, and a feed behind a restart has passed no number
of the new numbering. A datagram whose number
is already held is a copy, and its feed has then passed every number below
it. A copy on a feed that is up raises its L but asks the other feed for
no number, because its number is already taken or declared lost. Were it to
ask, a member that joins on the later feed's last datagram before a power
reset, with that feed lagging by more than T, would take the later feed
down with the leading feed's first restart datagram, and both feeds would
then discard the new numbering until it passed e. Because each feed
delivers in order, a number that both feeds have passed without delivering
it will not come. A held datagram waits for the missing numbers below it.
Where they arrive they are applied in order, followed by the held ones. The
gap is declared when both feeds have passed the first missing number, or
when T has passed since the first held datagram arrived. A feed that is
down therefore still has T to deliver a number that the other feed lost. In
sparse traffic a feed that loses one datagram after a quiet spell goes down
by the rule above although its path is whole, and its copy of the next
datagram that the other feed loses arrives within the skew. The
declared datagrams are then applied in order as after a gap, and the rules
start again with the next missing number. A copy is discarded however late
it arrives, and a resend after a transmit reset on one feed is a copy.

A feed can only go back by more than the resend depth after a power reset,
so a datagram more than 8 below L_f on a feed that is up is taken as a
restart whose restart datagrams were lost on that feed, which is a gap as
well. The held datagrams are dropped, e and L_f become n, and the datagram
is applied. As at a join, the member also forgets the times at which each
feed delivered its numbers, with the requests that they made of the other
feed and the measured lag, because they belong to the old numbering. The other feed can still deliver datagrams from before the power
reset, however late. It is therefore marked as behind the restart when n
is more than 8 below its L, the same test as for the restart itself, or when
it is down or has no L, in which case its L is set to the e that the member
expected before the restart less one. A join on a restart datagram marks the
other feed as behind that restart in the same way, with its L set to the
joining number, because the member may have started to capture between the
two feeds' copies of a power reset's first datagram, and the other feed's
datagrams from before the reset are then still to come. A feed behind
the restart has its datagrams discarded until it delivers a number that is
not more than 8 above the other feed's L in the new numbering (e less one
while the other feed has none), or, where its L is its own, a number more
than 8 below its L, which is its own view of the power reset. The first
test also takes a feed that had changed to the new numbering without seeing
the reset, because it lost the datagrams that would have shown it. The
second is not applied to an L set from e, because a down feed usually lags,
and its late datagrams from before the restart then lie more than 8 below
that L. Datagrams from before a restart lie far above the numbers
delivered since it, so they are discarded however late they come. A feed
behind a restart keeps its L when it goes down.

When both feeds of a pair are down, the next datagram is taken as a new
join of the pair. For a channel pair a join is a gap for every instrument
of the channel (section 10.3). Both feeds are down before the member's
first datagram, and when a feed that is down delivers while the other has
gone silent, for example after one path failed and then the other, across
a power reset. The returning feed's datagrams are then copies of numbers
that the silent feed delivered long before, and the silent feed goes down
T after the first of them, so the next datagram joins the pair again.

A restart is recognized by its content and not by its number. A datagram
whose only entry is the all-quarantined status entry is a restart datagram
on a channel pair and the restart mark on pair 3, whatever its packet
sequence number. On a channel pair its effect is that of its entry (section
10.1), taken when the datagram is applied, and a copy has no effect. The
publisher never sends the all-quarantined entry with other entries. A
restart datagram lost on both feeds shows as an ordinary gap, because the
restart took the pair's next number.

After a power reset each pair sends its first datagram under the numbers 0
to 16 (section 6.4). A feed that is up with L_f = L takes the first of the
new datagrams 0 to L - 9 that it delivers as a lost restart. The power reset
is missed only when those datagrams are all lost on every feed that is up,
nine or more in a row for L = 17. The later copies are then discarded as
copies and number e is applied to the old books. Those books can be good
only when e is 18 or more, because the first 17 datagrams after the previous
power reset were restart datagrams, so a wrong book stays good only after
ten or more datagrams lost in a row. A feed that lost them while its twin
saw the reset takes at most the twin's lag of new datagrams from e onward
into the old books, and is then marked behind and changes over as above.
Where a reset during the copies lost one (section 6.4), the copies end at
15, so the old books can be good one datagram earlier and nine datagrams
lost in a row are enough.

The numbers of two power cycles overlap when a power reset comes within
about 8 datagrams plus the later feed's lag after the previous one's last
restart copy, after the count wrapped from 2^32 - 1 to 0, or with the count
that far either side of 2^31, where the signed difference of the old and
the new numbers changes sign. The later feed's datagrams from before the second power reset
can then be taken in the new numbering, and the leading feed's new
datagrams under the same numbers are discarded as copies until the later
feed shows the reset. Where the earlier power cycle carried only restart
datagrams and updates of quarantined instruments, no book is good
meanwhile. Where it carried a start of day, the later feed's start of day
from before the second power reset can be taken in the new numbering, and
the channel's books are then shown good with that day's books, while the
publisher holds them quarantined, for up to the later feed's lag. The
documents list the case.

The table below gives what a member sees for the path skew s between the
two feeds of a pair, the later copy of each datagram arriving s after the
earlier.

======================== ======================================================
Skew                     Effect of a datagram lost on one feed
======================== ======================================================
s up to T                taken from the other feed, the later datagrams held
                         for at most s, no instrument made unknown
s above T                a gap, declared T after the next datagram of the
                         earlier feed arrived. Every instrument of the
                         channel is unknown until its next usable snapshot
======================== ======================================================

Holding the datagrams of a channel pair for T at the specified 4 M updates a
second takes about 40 entries. The member times each datagram by the
capture time of its frame. It measures the lag of each feed behind the other
from the last number taken on both, the capture time on the later feed less
that on the earlier. The datagrams of the later feed are timed by their
capture time less that lag for the W rules of section 10.4, so that the skew
term of W is only the skew between the earlier feeds of two pairs. On the
snapshot pair a feed whose lag has not been measured since the pair's join
or last restart is taken as lagging by T. On a channel pair such a feed is
not corrected, because a later time for a channel datagram only widens the
windows of section 10.4.

The snapshot pair follows the same rules. Its restart mark changes no book,
and a gap or a lost restart on the snapshot pair loses only the snapshots
that it carried.

10.3 Unknown instruments
------------------------

Every instrument of a channel is unknown when the member joins the channel
pair and the snapshot pair. A gap, a lost restart or a new join on the
channel pair (section 10.2) makes every instrument of the channel unknown
before the entries of the datagram that showed it are taken, because the member cannot tell which instruments
the missing datagrams carried. A break of the one-step rule makes its own
instrument unknown.

While an instrument is unknown, its BookUpdate, Trade and InstrumentStatus
entries are held in arrival order and are not applied. After a break the
held entries start with the breaking entry. A complete resync batch is not
held. It makes the instrument good at once and discards the entries held for
it (section 10.1). A gap,
a lost restart and an all-quarantined status entry discard every entry held
for the channel, and its unknown instruments stay unknown. Those entries are
not needed, because every snapshot that the member can use afterwards was
captured after them (section 10.4). A start-of-day status entry is a
complete base. It makes every instrument of the channel good with an empty
book and N = 0, and discards every held entry.

10.4 Snapshots
--------------

A Snapshot entry gives an instrument's rows, Status and InstrumentSeq S at
one point of the channel's record order (section 5.5). A snapshot can be
captured before a lost datagram, a channel reset or a start of day and still
arrive after it, because the walk sends an entry whose capture is filled and
the snapshot pair queues its datagrams apart from the channel pair. A member
that joins can likewise take a snapshot captured before a resync that
lowered an instrument's sequence just before the join. The member therefore
judges a Snapshot entry when its datagram leaves the arbitration hold of the
snapshot pair, and discards it when its channel pair has not yet delivered
a datagram, or when one of the events below was declared on its channel
pair before the entry is applied with a time at or after the entry's time
less W. Times are the capture times corrected by the feed lag of section
10.2, and W is given in section 10.6.

* the first datagram that the member took from the channel pair, and a new
  join after both feeds were down
* every datagram that showed a gap or a lost restart, including a gap
  declared when T expired, which has the time of the held datagram that
  showed it
* every datagram that carries an all-quarantined or a start-of-day status
  entry

A datagram discarded as a copy or from before a restart opens no window.
An event that is declared while a snapshot waits in the hold discards the
snapshot whatever the order of their times, because the snapshot may have
been captured before the datagrams that the event stands for.

A Snapshot entry that fails this test is discarded. A usable Snapshot entry
is loaded only into an unknown instrument. The book becomes the entry's
levels, the state becomes good for Status 0 and quarantined for Status 1,
and N becomes S. The held entries whose datagrams arrived more than W before
the entry's time are then discarded, because those datagrams left the pins
before the snapshot was captured and the snapshot holds them already. Where
a resync that lowered the instrument's sequence after them was lost on both
feeds, they would otherwise continue on the snapshot a book that the
publisher no longer has. The other held entries are applied in order by the
rules of section 10.1, followed by every later entry. A BookUpdate or Trade at or
below S is therefore skipped, a quarantined status at or above S is applied
and a resync batch is applied whatever its q. A break among them makes the
instrument unknown again.

A usable Snapshot entry of a known instrument is not applied. When the
instrument's N equals S, the member can compare the two books and report a
difference. A snapshot lost on both feeds of the snapshot pair delays its
instrument by one snapshot cycle.

Two cases remain in which a book can be shown good while it differs from
the publisher's, because a snapshot does not carry its capture point in the
channel pair's numbering. The documents list both.

* An entry held from a datagram that arrived within W before the snapshot,
  followed by a resync that lowered the instrument's sequence and was lost
  on both feeds, with no later datagram of the channel pair before the
  load. The entry is applied on the snapshot, and the instrument is good
  with it until the next datagram of the channel pair shows the gap. The
  same holds for a start of day lost on both feeds.
* A snapshot captured after an update and a later resync that lowered the
  same instrument, which arrives before both of their datagrams because the
  snapshot pair's path is the faster or the channel pair's datagrams waited
  in its feed buffer. The snapshot is loaded at the resync's S, the late
  update is applied at N + 1, and the book is good with it until the
  resync's datagram arrives.

10.5 Events
-----------

The events below change an instrument's state. Entry rules are those of
section 10.1, with q the entry's InstrumentSeq.

======================= ================== ================== ==================
Event                   Unknown            Good               Quarantined
======================= ================== ================== ==================
join or rejoin of pairs unknown            unknown            unknown
gap or lost restart on  stays unknown,     unknown            unknown
the channel pair        held entries
                        discarded
restart datagram, an    stays unknown,     quarantined        no change
all-quarantined status  held entries
entry at any number     discarded
start-of-day status     good, empty book,  good, empty book,  good, empty book,
entry                   N = 0, held        N = 0              N = 0
                        entries discarded
BookUpdate or Trade     held               skipped at or      skipped at or
                                           below N, applied   below N,
                                           at N + 1,          otherwise
                                           otherwise unknown  unknown
quarantined status      held               quarantined at or  quarantined at or
                                           above N,           above N,
                                           otherwise skipped  otherwise skipped
complete resync batch,  good with the      good with the      good with the
any q                   batch's book,      batch's book,      batch's book,
                        N = q, held        N = q              N = q
                        entries
                        discarded
usable Snapshot entry   loaded, then the   not applied        not applied
                        held entries
                        applied
Snapshot entry not      discarded          discarded          discarded
usable
Snapshot lost on both   waits one more     no change          no change
snapshot feeds          cycle
======================= ================== ================== ==================

10.6 Snapshot cycle and recovery time
-------------------------------------

The walk sends one Snapshot datagram for each of the 768 instruments. With
no record waiting it is faster than the snapshot pair for every book, so the
pair at 1 Gb/s sets the snapshot cycle. The figures below are derived in the Interface Budgets,
section 7.

========================================== ====================================
Quantity                                   Value
========================================== ====================================
largest Snapshot frame on the wire         415 bytes, 3,320 ns
empty Snapshot frame on the wire           84 to 95 bytes, 672 to 760 ns
snapshot cycle, every book full            2,549.8 us
snapshot cycle, every book empty           516.1 to 583.7 us
capture to first bit at the pins, bound    30.8 us
member skew between two pairs, assumed     10 us
W                                          40.8 us (40,800 ns)
arbitration allowance T, default           10 us
recovery with L = 0, every book full       2,610.6 us
========================================== ====================================

W is the longest time from a snapshot's capture to the first bit of its
frame at the pins, plus the difference that a member is assumed to have
between its capture of the channel pair and of the snapshot pair. The
first part is long because the snapshot pair's feed buffer keeps up to eight
datagrams queued, so in a cycle of full books a captured snapshot waits
behind about seven others. A member whose skew between the earlier feeds of two pairs is
above 10 us must use a larger W. The skew between the two feeds of one
pair is not part of W, because the member corrects the later feed's times
by its measured lag (section 10.2). The bound holds in every mode of the
snapshot pair, because a transmit reset discards every snapshot that waited
through it (section 8.5).

A member recovers an unknown instrument within (1 + L) snapshot cycles plus
W plus 2T after it became unknown. For a member that joins, the time runs
from the first datagram that it takes from the channel pair, because a
snapshot is discarded until then (section 10.4) and a quiet channel pair
delivers none. After datagrams lost on both feeds it runs from the
datagram that follows the last of them, because a lost datagram shows only
when a later one arrives, and until then the member shows the books as
they were before it. One T is the longest time that the
arbitration holds the snapshot that recovers it, and the other is the
correction of a snapshot feed whose lag is not measured (section 10.2). L
counts the snapshots of the instrument that are lost on both snapshot feeds
or discarded because a later gap, restart or break made the instrument
unknown again. With full books, L = 0 and T = 10 us this is 2,610.6 us.
Meanwhile the member holds the entries of the channel's unknown instruments,
at most 4 M entries a second at the specified rate, which is 10,443 entries
for L = 0 and 10,200 more for each further cycle, besides the datagrams of
about 40 entries that the arbitration holds. The bound holds while the
snapshot walk is enabled and no record arrives above the rate of the feed
port, because the walk waits for validator slots that no record holds. A
transmit reset adds its own length, and the snapshots that it discards
count in L.
