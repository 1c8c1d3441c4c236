.. ===========================================================================
.. specification.rst : functional specification of the publisher
.. ===========================================================================

=====================================
planigale-mdp Functional Specification
=====================================

1. Design
=========

The publisher takes price-level records from three matching-engine partitions
over three source-synchronous links, one channel per link. Each channel applies
its records to a shadow book of 256 instruments with 16 levels a side, rejects
inconsistent records, FAST-encodes the accepted updates and sends them as UDP
multicast datagrams on its A and B feed ports. A snapshot publisher walks the
three books and sends them on a fourth A/B pair. A management port gives the
host register access, counters, the reject log and the resync path.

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
W0           21:20   action: 0 new, 1 change, 2 delete, 3 reserved for trades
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
value 0xFFFFFFFF and final XOR 0xFFFFFFFF (the check value of the ASCII string
"123456789" is 0xE3069283). It covers bytes 0 to 27 in link order and is
stored in W7 as a big-endian number. Reserved bits are sent as zero and are
not checked.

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
positive.

2.4 Engine messages
-------------------

An engine message is 1 to 64 consecutive records. Its last record has the
end-of-message bit set. Messages of one channel never interleave. A full-rate
message carries at least eight records.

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

3.2 Training and framing
------------------------

Training is the word 0x11117777 repeated. Each lane then sees the 8-bit
sequence 0001 0111 repeated, whose eight rotations are all distinct, so the
receiver finds each lane's bit slip and the lane-to-lane skew from any eight
consecutive bits. The engine sends at least 128 training words (256 at start
of day) and then, with no gap, the marker frame of the new epoch. The first
word that is not a training word is W0 of that marker, which fixes the frame
boundary. Frames then follow back to back with no gap, so every frame boundary
after the marker is exactly eight words after the one before.

The receiver accepts lane skew of up to four bit times between any two lanes.

3.3 Faults
----------

The word domain writes only whole good record frames into the record FIFO. It
drops idle frames. It ends the current epoch on the first of these events and
drops every later word until it has seen training and a marker again:

============================= ===============================================
Event                         Fault token cause
============================= ===============================================
CRC error in any frame        1, CRC
unknown frame type            2, framing
training seen inside an epoch 2, framing
============================= ===============================================

The fault token is a FIFO slot of kind 2 written at the frame boundary where
the fault was found, so the core reads it after the last good record. A frame
cut by a stopped clock is never written. A lost link clock is detected in the
core domain by the clock monitor and acts as a fault of cause 3.

3.4 Record FIFO
---------------

The record FIFO holds 128 slots of eight 36-bit words. Bits 31:0 of each word
are the frame word and bits 35:32 of the first word give the slot kind below.
The write side commits a slot only after its eighth word, and the pointer that
crosses to the core is the Gray-coded slot count, which changes by one step per
slot.

====== =========== ============================================================
Kind   Name        Content
====== =========== ============================================================
0      record      the record frame, W0 to W7
1      marker      the marker frame, so the core sees the start of the epoch
2      fault       W1 bits 7:0 the cause, other words zero
====== =========== ============================================================

3.5 Epochs and replay
---------------------

The core holds the replay state: the current epoch (8 bits), the last accepted
channel sequence, whether that sequence is known, and the send limit. A record
is accepted when its channel sequence is exactly one above the last accepted
one and the epoch is open. Any other record, a fault token or a lost clock
closes the epoch. The core then waits for the FIFO to drain, increments the
epoch and sends a resume message for it. The engine answers a resume for a new
epoch with training, the marker of that epoch and the records from the
acknowledged sequence plus one. The core opens the epoch when it reads that
marker, and drops every slot until then.

A rejoin is sent instead of a resume when the core has no sequence to resume
from, which is after power-on, a core reset and a channel reset. The engine
answers it with training and a marker that carries its next sequence, and the
core takes that sequence as the one it expects.

The core starts a further epoch when the marker of the current epoch has not
arrived 8,192 core cycles (91 us) after the resume or rejoin was first sent,
and after every word-domain reset, so a lost marker or a reset after the
marker cannot stop the channel.

3.6 Credits
-----------

The send limit is the last accepted sequence plus the free FIFO space in
records, counted from the core side, so the FIFO cannot overflow. The engine
never sends a record above the last limit it has received. An open epoch with
no limit received yet allows no records.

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
112     16     credit in records: limit minus acknowledged sequence
128     32     CRC-32C of the kind to credit fields (12 bytes)
======= ====== ================================================================

The core sends resume or rejoin messages for a new epoch until the marker of
that epoch arrives and credit messages after it. Every message carries
absolute values, so a lost or repeated message does no harm. The engine acts
on a resume or rejoin only once for each epoch value. In a rejoin the limit is
the marker's sequence minus one plus the credit.

After a word-domain reset the back channel sends nothing until the word side
has asked for and received a fresh message bundle from the core.

4. Shadow Book and Validator
============================

4.1 Book
--------

Each channel holds 256 instruments with a bid and an ask side. A side is 16
levels of {price, size}. A level with size zero is empty. The occupied levels
of a side are always contiguous from level 1. Bid prices fall strictly and ask
prices rise strictly from level 1 outward.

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
6      action           the action is the reserved trade code
4      zero size        a new or change with size zero
1      absent level     a change or delete of an empty level
2      price order      a new whose level is above 1 with the level below it
                        empty, or a new or change whose price is not strictly
                        between the occupied neighbouring levels
3      crossed book     a record that leaves the best bid at or above the best
                        ask while both sides are occupied
====== ================ =========================================================

A new at level k moves levels k to 15 out by one and drops level 16. A change
replaces price and size at level k. A delete removes level k and moves the
levels beyond it in by one, leaving level 16 empty. The price and size of a
delete are not checked.

4.3 Quarantine
--------------

A rejected record changes no book. Its instrument is quarantined, a status
entry (quarantined, with the reason) is published on the feed and an entry is
written to the reject log. Later records of a quarantined instrument are
counted and dropped without a reject, and the validator keeps the highest
instrument sequence dropped. Code 7 (channel) marks quarantine by a channel
or core reset.

4.4 Host resync
---------------

A host resync writes both rows of an instrument at instrument sequence S. It
is refused when a dropped sequence is above S, and the reply carries the
highest dropped sequence. An accepted resync sets the book and the last
applied sequence S, clears the quarantine and publishes a status entry
(resynced, S) followed by one book-update entry with action new for every
occupied level, bid levels first, each from level 1 outward. The datagram
closes after the last of these entries. Records at or below S that arrive
later are dropped without a reject.

4.5 Start of day
----------------

A start-of-day command clears every book of a channel, sets every last
applied sequence to zero and every status to good, so the first record of an
instrument is expected with sequence 1.

4.6 End of message
------------------

The end-of-message bit passes to the packer with every record, accepted,
rejected or dropped, so a datagram always closes with its engine message.

5. FAST Encoding
================

5.1 Primitives
--------------

Integers are stop-bit coded: seven data bits per byte, most significant group
first, with bit 7 set only on the last byte. Unsigned values use the fewest
bytes. Signed values use two's complement in the fewest bytes whose first
data bit is the sign. A presence map is one byte with bit 7 set. Its bit 6
says that a template identifier follows. Its other bits are zero.

5.2 Templates
-------------

The template file templates/mdp_templates.xml is the definition that the
model, the decoder and the RTL are built from. It contains the templates
below.

==== ================ =======================================================
ID   Name             Fields in order
==== ================ =======================================================
1    BookUpdate       Action, Side, Instrument, Level (1 to 16), Price
                      (delta), Size, InstrumentSeq
2    InstrumentStatus Instrument, Status, Reason, InstrumentSeq
3    Snapshot         Channel, Instrument, Status, InstrumentSeq,
                      ChannelSeq, BidLevels (length, then Price (delta) and
                      Size for each), AskLevels (the same)
==== ================ =======================================================

The Price delta base is zero at the start of every datagram and is the last
price coded in the same datagram after that, in any template.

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
the header. The largest BookUpdate entry is 21 bytes (presence map 1, action
1, side 1, instrument 2, level 1, price delta 5, size 5, sequence 5).

A channel datagram closes after the entry that carries the end of an engine
message, after the entries of a resync, or at 64 entries. It never spans two
engine messages. A snapshot datagram carries exactly one Snapshot entry.

5.4 Status values
-----------------

The Status field of InstrumentStatus and Snapshot takes the values below.

====== ================== ====================================================
Code   Status             Meaning
====== ================== ====================================================
0      good               updates are being applied
1      quarantined        a record was rejected, Reason gives the code
2      resynced           the host wrote the book at InstrumentSeq, the levels
                          follow as BookUpdate entries
3      all quarantined    a channel or core reset quarantined every instrument
                          of the channel (Instrument is zero)
====== ================== ====================================================

6. Feed Frames
==============

6.1 Frame layout
----------------

Both ports of a pair send the same UDP payload at the same time. Each port
adds its own headers from its own registers. The frame is sent as below.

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

6.2 Port defaults
-----------------

The port registers reset to the values below, where p is the pair number.

=================== ============================ ============================
Register            Port A                       Port B
=================== ============================ ============================
destination MAC     01:00:5E:00:01:p             01:00:5E:00:02:p
source MAC          02:00:00:00:0A:p             02:00:00:00:0B:p
source IPv4         10.0.1.p                     10.0.2.p
destination IPv4    239.0.1.p                    239.0.2.p
source UDP port     20000 + p                    20000 + p
destination UDP     20000 + p                    20000 + p
TTL                 16                           16
=================== ============================ ============================

6.3 RGMII
---------

Every port drives RGMII at 125 MHz. TXD carries bits 3:0 of a byte on the
rising edge of TXC and bits 7:4 on the falling edge. TX_CTL carries TX_EN on
the rising edge and TX_EN XOR TX_ER on the falling edge. The PHY adds the
clock delay in both directions.

7. Management Protocol
======================

7.1 Port
--------

The management port answers ARP requests for its own IPv4 address and UDP
requests to port 5555. Its own addresses reset to MAC 02:00:00:00:0C:00 and
IPv4 10.0.3.1. A reply goes to the MAC, IPv4 address and UDP port that the
request came from, with source port 5555.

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

A request whose length does not match its count gets no reply. An unmapped
address reads as zero and ignores writes, and the reply then has status 2.
