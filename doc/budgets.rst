.. ===========================================================================
.. budgets.rst : external interface and latency budgets
.. ===========================================================================

==================
Interface Budgets
==================

Figures marked (A) are assumed in this document and are not taken from a data
sheet. Figures without a mark follow from the specification, the clock plan or
a cited document. No budget here has been measured on hardware. Where a
simulation has measured a figure, the run that made it is named beside it.
The top-level testbench measures at the FPGA pins of the RTL in Verilator, so
its figures leave out the output buffers, the board and the PHYs.

1. Feed Port Capacity
=====================

A feed port must carry 4 million updates a second. Every record, a trade
included, is one book update and gives exactly one entry, and a full-rate
engine message holds at least eight records, so the smallest datagram at
full rate carries eight entries. Only a change of template adds a byte to an
entry (specification, section 5.2), so the largest eight-entry payload
alternates Trade and BookUpdate entries: a first entry of 20 or 21 bytes and
seven that carry a template ID, four BookUpdates of 22 bytes and three
Trades of 21 bytes after a Trade first (20 + 22 + 21 + 22 + 21 + 22 + 21 +
22 = 171 bytes). Its cost on the wire is below.

===============================================  =====
Item                                             Bytes
===============================================  =====
preamble and SFD                                 8
Ethernet header                                  14
IPv4 header                                      20
UDP header                                       8
FCS                                              4
inter-frame gap                                  12
packet sequence number                           4
message header (presence map, template, count)   3
eight entries, Trade and BookUpdate alternating  171
total                                            244
===============================================  =====

A gigabit port moves 125,000,000 bytes a second, so it carries
125,000,000 / 244 = 512,295 such datagrams, which is 4,098,361 updates a
second. That is 2.5 % above the 4,000,000 required. At 4,000,000 updates a
second the port is busy 500,000 x 244 / 125,000,000 = 97.6 % of the time. The
loose bound of eight entries of 22 bytes gives 66 + 7 + 176 = 249 bytes and
4,016,064 updates a second, which also meets the requirement. Datagrams of
updates alone cost 241 bytes (4.15 M/s) and of trades alone 233 bytes, since
neither changes template.

A 64-entry datagram that alternates the two templates costs
66 + 7 + 1,375 = 1,448 bytes, a UDP payload of 1,382 bytes and an IPv4 total
length of 1,410 bytes, and carries 5.52 million updates a second. The limits
that follow from the largest datagram are below.

=====================================  ==================================
Limit                                  Value
=====================================  ==================================
largest payload (packer assertion)     1,382 bytes
room check before a datagram opens     346 buffer words of 4 bytes
four largest datagrams in the buffer   1,384 of 1,536 words
descriptor length field                11 bits (2,047 bytes)
=====================================  ==================================

The 9.375 million records a second of a full link are a burst rate only.
Sustained traffic above the port rate fills the packer buffer, stalls the
validator and stops the engine through its credits.

The carried rate was measured as below. The rate runs offer exactly one
record every 250 ns on each channel, in engine messages of eight records.
The worst-datagram run alternates Trade and BookUpdate records on
instruments whose prices lie at least 2^27 ticks apart, with sizes and
instrument sequences of at least 2^28, so every datagram costs 244 bytes.

=================================================  ==========================
Run                                                Carried, M updates/s
=================================================  ==========================
top-level testbench, long run long_rate (case      4.001, 4.000 and 4.001 on
rate_8), full image, RTL of commit e06e296         channels 0, 1 and 2
top-level testbench, long run long_worst           see the Release 1.1 Run
(worst datagram), full image                       Record, section 5
transmit unit testbench, test                      at least 4.0 (the test's
rate_eight_entry_datagrams                         bound), 60 datagrams
=================================================  ==========================

The trade entries made the margin thinner. The plan of the trades first
counted a trade as an extra record beside the change or delete of its fill,
which gives 3.80 M book updates a second and contradicts the external
4 M/s. A trade therefore carries its own fill (specification, section 4.2),
and the external figure is kept.

2. Latency From Closing Record to Datagram
==========================================

A datagram's first bit must leave within 1 us of the last bit of its closing
record arriving, when its feed port is idle. The closing record is the last of
its engine message. At the full link rate a record arrives every 107 ns and
the validator takes one every 88.9 ns, so no queue builds up ahead of it. The
stages and their planned cycle counts are below. They are design targets for
the units. Only the total and the transmit part have been measured, as given
after the table.

=========================================================  ======  ===========  ========
Stage                                                      Cycles  Clock        ns
=========================================================  ======  ===========  ========
IDDRX2F gearing, bit slip and lane deskew                  5       150 MHz      33.3
framing, CRC check and FIFO commit of the last word        4       150 MHz      26.7
Gray slot count into the core (two flops and capture)      4       90 MHz       44.4
core link: read eight words, sequence and epoch check      11      90 MHz       122.2
validator: wait for the slot, pipeline to the event        17      90 MHz       188.9
encoder: entry of 21 bytes in three beats                  9       90 MHz       100.0
packer close: count patch, UDP sum, descriptor post        6       90 MHz       66.7
descriptor Gray count into tx_clk                          4       125 MHz      32.0
reader start, header fetch, MAC start of preamble          4       125 MHz      32.0
ODDRX1F and output buffer to the pins (buffer 2.5 ns (A))  1       125 MHz      10.5
total at the FPGA pins                                                          656.7
=========================================================  ======  ===========  ========

The total leaves 343 ns of the 1 us at the FPGA pins. The Ethernet and IP
headers are read from the port registers while the 8-byte preamble is sent, so
they add nothing. If the bound is read at the line side of the PHY, a PHY
transmit latency of 200 ns (A) brings the total to 857 ns, which still meets
it. The slot wait assumes that no snapshot or host write holds the slot,
because records have priority and a waiting record is issued first.

The measured figures are below. The top-level testbench takes the time from
the last bit of the closing record at the link pins to the first preamble
nibble at the feed pins, on every datagram whose port was idle, and fails a
run above 1 us. The transmit unit testbench takes the time from the close on
the entry stream to the first preamble bit at the pins.

=================================================  ==========  ==============
Run                                                Measured    Planned
=================================================  ==========  ==============
release run, long runs, commit f709a6a, worst of   649.4 ns    656.7 ns
10,116 datagrams of long_random
release run, long runs, commit 41210cc, worst of   625.4 ns    656.7 ns
10,300 datagrams of long_random
top-level testbench, short set, full image,        641.7 ns    656.7 ns
commit 2286885, worst run (clock_loss,
core_reset and word_reset)
top-level testbench, case r1_same_instrument_64,   628.9 ns    656.7 ns
commit 2286885
transmit unit testbench, test latency_idle_port,   185.9 ns    141.2 ns
commit 2286885 (23 tx cycles)
top-level testbench, short set, full image,        605.2 ns    656.7 ns
worst run (r10_full_side_cross)
top-level testbench, case r1_same_instrument_64    553.0 ns    656.7 ns
top-level testbench, short set, pass-through       456.5 ns    none
image, worst run (pass_half_word_rotation)
top-level testbench, long run long_random, 10,348  622.9 ns    656.7 ns
datagrams
transmit unit testbench, test latency_idle_port,   176 ns      141.2 ns
close to first preamble bit, 8 x 21-byte datagram
=================================================  ==========  ==============

The top-level figures come from the runner of ``make -C tb/top test`` and
``make -C tb/top long`` (``tb/top/run_cases.py``, run with ``--jobs 3``) on
the RTL of commit e06e296, whose validators register every rule flag of
the decision in cycle 4. That change moves no pipeline cycle, and every
figure is the same as on commit a5a08d7. The transmit figure comes from
``make -C tb/tx test`` on the RTL of commit a5a08d7, whose feed MACs have
one more register stage before the FCS logic than the plan.

Commit 2286885 adds four tx_clk register stages to every datagram's path
(two more MAC tail stages, the reader's buffer address stage and its
stream stage), 32 ns, which the rows of that commit include. The release
run of commit f709a6a includes them and the run of commit 41210cc does not
(Release 1.0 Run Record, sections 6 and 10). Its worst figure is 24 ns
higher. The two runs do not sample the same datagrams (10,116 and 10,300
samples), so their worst figures differ by less than 32 ns.

The trade release adds two register stages on the core clock to the path.
A one-record stage between each link core and its validator delays a record
that reaches it in a slot cycle by one slot (up to 89 ns), and the packer
writes the descriptor RAM from a register one cycle after the close
(11.1 ns, transmit unit test latency_idle_port 201.9 ns against 185.9 ns).
The planned total becomes at most 656.7 + 89 + 11.1 = 756.8 ns, which leaves
243 ns of the 1 us at the FPGA pins. On commit 5a72cc6 the top-level short
set measured a worst latency of 660.0 ns (six of the link and reset cases).
The release figures are in the Release 1.1 Run Record, section 5.

The margin release adds one more core_clk stage to the path, the skid
buffer in front of each packer (11.1 ns). The request stages in front of the
validators carry snapshot and host-write requests, which never delay a
record, because records have priority, and the packer's copy of the room
check delays an opening only in the cycle after a close, when the port is
not idle. The planned total becomes 756.8 + 11.1 = 767.9 ns at the FPGA pins,
under the 800 ns that the line-side reading needs, and 967.9 ns at the line
side with the PHY figure of 200 ns (A).

The validator's event queue registers its pushes before its count and
storage, because they come from stages spread along the validator's block
RAM row, so every event reaches the encoder one core_clk cycle later
(11.1 ns). The planned total becomes 767.9 + 11.1 = 779.0 ns at the FPGA
pins and 979.0 ns at the line side.

The transmit part is 35 ns above its plan (packer close, descriptor crossing,
reader start, the MAC's tail stage and output cell) and its worst case is
about 200 ns, while the end-to-end figures stay at least 370 ns inside the
bound. The per-stage split
of the end-to-end time has not been measured.

3. A/B Start Skew
=================

The A and B copies of a datagram must start within 16 ns of each other. One
reader drives both MACs of a pair from the same byte in the same tx_clk cycle,
and the A and B paths have the same number of register stages, so the start
cycle is the same. What remains is the difference in path from the last
register to the line.

==============================================  ==========
Contribution                                    Skew
==============================================  ==========
start cycle                                     0 ns
tx_clk primary-clock skew between banks (A)     0.3 ns
ODDRX1F and output buffer difference (A)        0.5 ns
board trace difference to the PHYs (A)          0.5 ns
PHY transmit latency difference (A)             8.0 ns
total                                           9.3 ns
==============================================  ==========

The total is 6.7 ns inside the bound. The PHY figure allows one 125 MHz cycle
of difference between two PHYs of the same type. One extra register stage on
one side alone would add 8 ns and still meet the bound, but two would not. The
place-and-route sanity run in the pin and bank plan found 5.98 ns of routing
from the die centre to a bank 4 output cell, so the register stages near the
pins are needed and must be equal on A and B.

The top-level testbench measured a start skew of 0.0 ns between the first
preamble nibbles of the A and B frames of every datagram, in every run of the
short set and of the long runs. Its captures see both ports in the same
simulation step, so this covers the start cycle and the register stages and
none of the assumed figures of the table.

4. Link Inputs
==============

Each lane runs at 600 Mb/s, so the unit interval is 1/600 MHz = 1.667 ns. The
engine centres its clock edges in the data eye. The IDDRX2F cells are clocked
by the edge clock of their own bank, and each lane passes a DELAYG in the
ECLK_CENTERED mode (ECLKBRIDGE_CENTERED on link 1), which matches the lane delay
to the edge-clock insertion delay. Training sets bit slip and lane skew in whole
bits, but nothing tunes the sampling phase, so the eye must hold the window
below.

=================================================  ===============
Contribution                                       Window used
=================================================  ===============
engine clock-to-data skew, +/-150 ps (A)           300 ps
board and cable lane-to-clock skew, +/-100 ps (A)  200 ps
jitter at 1e-12, 250 ps peak to peak (A)           250 ps
lane delay match after DELAYG, +/-100 ps (A)       200 ps
edge-clock duty-cycle error, +/-50 ps (A)          100 ps
IDDRX2F setup plus hold, 200 + 200 ps (A)          400 ps
total                                              1,450 ps
=================================================  ===============

The window used is 1.450 ns of the 1.667 ns interval, which leaves 217 ps, or
108 ps on each side. The margin is thin and rests on assumed figures. If the
engine or board figures are worse, the lanes need DELAYF cells with a
sampling-phase search during training.

5. RGMII
========

5.1 Transmit
------------

The feed and management ports send RGMII at 125 MHz with both edges used, a
bit time of 4 ns. TXC comes from an ODDRX1F with constant inputs, clocked by
tx_clk like the data cells of the port, so clock and data leave edge-aligned
and the PHY adds the clock delay. The transmitter must then keep data within
+/-500 ps of TXC, the figure that the RGMII specification (Reduced Gigabit
Media Independent Interface, version 2.0) gives for a transmitter without
internal delay.

====================================================  ==========
Contribution                                          Skew
====================================================  ==========
ODDRX1F clock-to-out difference in one port (A)       +/-100 ps
output buffer difference, same type and slew (A)      +/-100 ps
tx_clk skew across six adjacent cells (A)             +/-50 ps
package trace difference (A)                          +/-50 ps
board trace difference to the PHY (A)                 +/-100 ps
bank 4 switching noise at the threshold               +/-85 ps
total                                                 +/-485 ps
====================================================  ==========

The total meets +/-500 ps with 15 ps to spare. The margin depends on TXC and
its data having the same I/O type, slew and drive, which the pin check
enforces for slew.

5.2 Receive
-----------

The management PHY adds its own delay to RXC, so data at the FPGA pins is
valid from at least 1.2 ns (A) before to 1.2 ns (A) after each RXC edge. RXC
enters on PCLKT1_0 and reaches the IDDRX1F cells through a DCCA and the
primary clock tree, whose insertion delay of several nanoseconds would
otherwise put the sampling point outside the window. Each of the five receive
inputs therefore passes a DELAYG in the SCLK_CENTERED mode, which adds a
matching delay to the data.

=============================================  =========
Item                                           Time
=============================================  =========
valid window at the pins, each side (A)        1.2 ns
residual clock-to-data mismatch (A)            0.5 ns
IDDRX1F setup or hold (A)                      0.2 ns
margin, each side                              0.5 ns
=============================================  =========

6. Back Channel and Credits
===========================

The back channel sends one bit every four word-clock cycles, 37.5 Mb/s, with
a bit time of 26.7 ns, on a true-LVDS output. The engine's sampling of such a
slow stream is not timing-critical, and the pin skew and jitter are below
1 ns.

The engine may send 127 records above the acknowledged sequence, so at the
full link rate this window must cover the round trip from the acceptance of a
record to the first record that the raised limit allows. A message is 160
bits, 4.267 us, and the engine acts on a message only after its CRC, so a new
acknowledged sequence can wait for one message in progress and then for its
own message.

============================================================  ========
Step                                                          ns
============================================================  ========
acceptance, bundle load and crossing to the word side         150
message already being sent                                    4,267
credit message                                                4,267
engine turnaround (A)                                         500
cable flight, both directions (A)                             20
record on the link, 32 bytes at 300 MB/s                      107
deserializing and FIFO commit                                 100
round trip                                                    9,411
============================================================  ========

At the full link rate of 9.375 million records a second the round trip holds
9.411 us x 9.375 per us = 88.2 records, so 89 slots are needed. The estimate
of 82 in the Market-Data Publisher Architecture (section 3.1) left out the
engine turnaround and the message in progress. The window of 127 records
covers 89 with 38 to spare, which is 4.1 us of further engine turnaround.

The window keeps no spare slot, so a read must reach the write side's full
flag before the engine can use the slot that it frees (specification, section
3.6). The read count and its Gray copy move together at the core edge that
ends the last read beat of a slot. The write side takes a new count only
once two successive synchronized samples agree, and it sees the new count
after the steps below.

============================================================  ========
Step, word clock 150 MHz                                      ns
============================================================  ========
routed crossing to the first synchronizer stage, bound        6.67
first word edge that takes the new count cleanly              6.67
second synchronizer stage                                     6.67
second sample equal to the first, count agreed                6.67
full flag register                                            6.67
read seen by the write side, five word cycles                 33.33
============================================================  ========

A slot committed just before a word-domain reset or a lost clock can reach the
core's count only after the core has loaded its resume. It is committed before
the load, and it is seen as read by the write side at most the time below
after its commit.

============================================================  ========
Step, core clock 90 MHz                                       ns
============================================================  ========
routed crossing of the write count, bound                     6.67
first core edge that takes the new count cleanly              11.11
second synchronizer stage                                     11.11
decoded write count register                                  11.11
eight read beats to the read count                            88.89
read seen by the write side, from the table above             33.33
late slot seen as read                                        162.22
============================================================  ========

The first record that a resume allows reaches the write side no earlier than
the sum below after the core loads the resume. Every step is at its minimum,
and the cycles of the serializer's control register and of the engine are
left out.

============================================================  ========
Step                                                          ns
============================================================  ========
acknowledge synchronizer, two word cycles                     13.3
resume message, 160 bits at 37.5 Mb/s                         4,266.7
training, 128 words of 32 bits at 300 MB/s                    1,706.7
marker frame, 32 bytes at 300 MB/s                            106.7
first record that the resume allows, at the full check        6,093.3
============================================================  ========

The late slot is therefore seen as read at least 5.93 us before the first
record that the resume allows can reach the write side.

A slot that is on the link or being written at the load commits after it.
Its frame started before the load, so it is committed and seen as read at
most the time below after the load.

============================================================  ========
Step                                                          ns
============================================================  ========
rest of the frame on the link, 32 bytes at 300 MB/s           106.7
deserializing and FIFO commit                                 100.0
commit to read seen by the write side, from the table above   162.2
slot in flight seen as read                                   368.9
============================================================  ========

The marker that the message allows is written no earlier than 13.3 +
4,266.7 + 1,706.7 = 5,986.7 ns after the load, 5.62 us after the slot in
flight has been seen as read.

The rate and the fill under credit were measured as below. Neither run has a
real engine, so the turnaround is that of the testbench engine. The unit test
figures are from ``make -C tb/link test`` with seeds 1 and 2 on the RTL of
commit 6aa62bc, which sends a credit of 127 in every message.

=================================================  ==========================
Run                                                Measured
=================================================  ==========================
link receiver unit test, burst_full_rate, 3,000    9.3786 and 9.3789 M
records at the full link rate, seeds 1 and 2,      records/s, at least 42
forwarded clock held at 300.12 MHz                 records of credit ahead of
                                                   the engine
link receiver unit test, crc_idle_full_window,     126 of 128 slots in use,
validator held with the engine at its limit        the fault token of a CRC
                                                   error written at once
top-level testbench, long run long_link_burst      9.376 M records/s, 9.399
(case link_burst), RTL of commit e06e296           over the densest 128
=================================================  ==========================

7. Snapshot Cycle and Member Recovery
=====================================

A member that joins late or loses a datagram on both feeds waits for the
next usable snapshot of each unknown instrument (specification, section 10).
The snapshot walk sends one Snapshot datagram for each of the 768
instruments on pair 3, so the recovery time follows from the size of those
frames, the pace of the walk and the time that a captured snapshot spends
in the snapshot pair. The figures of this section are derived and have not
been measured. The top-level long run long_full_books is to measure the
cycle and the capture-to-pins time and check them against these bounds, and
it has not been run.

7.1 Snapshot frames
-------------------

The largest Snapshot entry is 342 bytes (specification, section 5.2). An
empty book gives an entry of 8 to 22 bytes: presence map, channel,
instrument (1 or 2 bytes), status, InstrumentSeq (1 to 5), ChannelSeq (1 to
10) and the two counts. The frames on the wire are below.

==========================================  ========  ========  ==========
Item, bytes                                 Largest   Empty,    Empty,
                                                      largest   smallest
==========================================  ========  ========  ==========
preamble and SFD                            8         8         8
Ethernet, IPv4 and UDP headers              42        42        42
packet sequence number and message header   7         7         7
Snapshot entry                              342       22        8
pad to a 60-byte frame                      0         0         3
FCS                                         4         4         4
inter-frame gap                             12        12        12
total                                       415       95        84
time at 1 Gb/s                              3,320 ns  760 ns    672 ns
==========================================  ========  ========  ==========

7.2 Snapshot cycle
------------------

Counted from the states of the walk, with no record waiting, one instrument
takes 248 core cycles (2,755.6 ns) for a full book and 56 (622.2 ns) for an
empty one, including the request, the wait for a slot, the level count and
the coding. Both are shorter than the frame that the instrument gives, so the
pair sets the pace. The walk runs ahead until the feed buffer of pair 3 holds
eight datagrams, its descriptor limit, and the port then sends frames back to
back.

The walk issues a snapshot only in a validator slot that no record waits
for. At 4 M updates a second 7.25 M slots a second are free, against at most
1.5 M snapshots a second for empty books. During a full-rate link burst 1.9 M
slots a second are free, and the wait for one is at most about six slots
(533 ns), so a full book still takes less than its 3,320 ns frame. A backlog
in the record FIFO holds the walk until it has drained, up to 128 records or
17.7 us at 4 M records a second, and lengthens that cycle by as much. The
cycle of 768 frames is below.

==========================================  ===========  ===================
Books                                       Frame        Cycle
==========================================  ===========  ===================
every book full, largest fields             3,320 ns     2,549.8 us
every book empty, largest fields            760 ns       583.7 us
every book empty, smallest fields           672 ns       516.1 us
==========================================  ===========  ===================

Instruments 0 to 127 code their number in one byte, so a cycle of full books
is 3,072 ns shorter than the table gives. The bound below uses 2,549.8 us.

7.3 Capture to pins and W
-------------------------

A snapshot's fields are taken in the cycle in which its capture register is
filled (specification, section 5.5). When the pair is idle, the walk then
codes the entry and the packer closes the datagram about 246 core cycles
(2.73 us) later for a full book, and the first preamble bit leaves 201.9 ns
after the close (transmit unit test latency_idle_port, section 2), about
2.93 us in all.

When the pair is busy, the wait behind earlier snapshots sets the time. The
walk captures the next instrument as soon as the previous entry has left it,
and then holds the captured entry until the packer has room. The packer opens
a datagram only while fewer than eight are unretired, and between the walk
and the packer six entry beats can wait: the gearbox accumulator and output
beat, the walk's two-beat register slice and the pair's two-beat skid
buffer. A captured snapshot therefore waits behind at most eight datagrams in
the feed buffer, the oldest of which may just have started, and six entries
of one beat each, which are empty books with the smallest fields.

================================================================  ==========
Step                                                              ns
================================================================  ==========
eight largest frames in the feed buffer, 8 x 3,320                26,560.0
six smallest frames between the walk and the packer, 6 x 672      4,032.0
close to the first preamble bit, port idle (latency_idle_port)    201.9
capture to the first bit at the pins, bound                       30,793.9
================================================================  ==========

A transmit reset stops the pair for as long as it lasts. Every snapshot
that has been captured and not sent in full when it starts is discarded, and
the walk captures nothing until the discard has ended (specification, section
8.5), so the bound holds for every snapshot that reaches the pins, however
long the reset. The discarded snapshots count in L of section 7.4, and the
length of the reset adds to the recovery time of their instruments.

In a cycle of full books the wait is close to this bound. The walk captures
an instrument about 2.76 us after the previous datagram opened, and seven
datagrams and the rest of the frame on the wire then lie ahead of it, about
24 us.

A member compares the capture times of its own frames, so W adds the
difference between its delay from the pins to its capture for the channel
pair and for the snapshot pair. The member times the later feed of each pair
by its capture time less the feed's measured lag behind the other
(specification, section 10.2), so the difference is that between the earlier
feeds of the two pairs. That difference also has to cover a capture
that stamps the end of a frame rather than its start, up to 2.65 us between
a largest Snapshot frame and a smallest channel frame.

================================================================  ==========
Item                                                              ns
================================================================  ==========
capture to the first bit at the pins, bound                       30,793.9
member skew between the channel pair and the snapshot pair (A)    10,000.0
W, rounded up to 0.1 us                                           40,800
================================================================  ==========

7.4 Recovery time and hold
--------------------------

An unknown instrument is loaded from the first snapshot of it whose frame
is timed at least W after the event that made it unknown. That snapshot
arrives at most one cycle after that time, and each snapshot lost on both
snapshot feeds or discarded after a further gap, restart or break adds one
cycle. The A/B arbitration adds up to 2T with the allowance T of 10 us
(specification, section 10.2). The snapshot can wait in the arbitration hold
for T, and a snapshot feed whose lag is not measured has its times taken T
early, which delays the first usable snapshot by up to T. With L such
snapshots the instrument recovers within (1 + L) cycles plus W plus 2T. The
member holds every entry of its channel's unknown instruments meanwhile, so
at the 4 M entries a second of the requirements the hold per channel is at
most the figures below, for full books.

=====  =============================================  ======================
L      Recovery bound                                 Hold per channel
=====  =============================================  ======================
0      2,549.8 + 40.8 + 20.0 = 2,610.6 us             10,443
1      2 x 2,549.8 + 40.8 + 20.0 = 5,160.4 us         20,642
2      3 x 2,549.8 + 40.8 + 20.0 = 7,710.2 us         30,841
=====  =============================================  ======================

The arbitration hold itself holds the datagrams of one pair for at most T,
which is 40 entries at 4 M entries a second. Each further cycle adds 10,200 entries. Status entries and resync batches
come on top of the book updates and are rare in normal operation.
