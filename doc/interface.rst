.. ===========================================================================
.. interface.rst : ports, internal interfaces and shared resources
.. ===========================================================================

=====================================
planigale-mdp Interface Specification
=====================================

1. Top-Level Ports
==================

The top level (mdp_top) has the ports below. The pin, bank, pair, I/O
standard and termination of each port are given in the Pin and Bank Plan,
and the timing at the pins in the Interface Budgets. Formats are those of the
planigale-mdp Functional Specification, cited here as the Functional
Specification. Every differential port is named by its P
side and the N side follows from its I/O standard.

The parameter PASS_THROUGH builds the pass-through image of the Functional
Specification, section 5.6, when set. The ports are the same in both images.

1.1 Clocks and reset
--------------------

The clock and reset inputs are below.

================ ===== ===== =============== ====================================
Port             Dir   Width Clock           Seen at the port
================ ===== ===== =============== ====================================
osc_125m_left    in    1     own             125 MHz board oscillator, reference
                                             of the core PLL (core_clk, 90 MHz)
osc_125m_right   in    1     own             the same oscillator, reference of
                                             the transmit PLL (tx_clk, 125 MHz)
board_reset_n    in    1     none            low asserts every reset at once,
                                             synchronized inside
================ ===== ===== =============== ====================================

1.2 Links
---------

Each link n (0 to 2) has the ports below. The word clock of link n is its
forwarded clock divided by two inside the link receiver, and every
word-domain signal at the receiver boundary is timed by that word clock.

================ ===== ===== =============== ====================================
Port             Dir   Width Clock           Seen at the port
================ ===== ===== =============== ====================================
linkn_clk_p      in    1     own             300 MHz forwarded clock, centred in
                                             the data eye
linkn_data_p     in    4     linkn_clk_p,    lanes 3 to 0 at 600 Mb/s carrying
                             both edges      training, markers, records and idle
                                             frames (Functional Specification,
                                             sections 2 and 3)
linkn_back_p     out   1     word clock n    back-channel messages at 37.5 Mb/s
                                             (Functional Specification, section
                                             3.7), held low while silent, the
                                             credit field 127 in every message
================ ===== ===== =============== ====================================

1.3 Feed ports
--------------

The eight feed ports are below. Index p of each vector is pair p, and port p
uses bits 4p+3 to 4p of its TXD vector. Pair 3 is the snapshot pair.

================ ===== ===== =============== ====================================
Port             Dir   Width Clock           Seen at the port
================ ===== ===== =============== ====================================
feed_a_txc       out   4     tx_clk          RGMII transmit clock, 125 MHz,
                                             running while the transmit PLL is
                                             locked
feed_a_tx_ctl    out   4     tx_clk, both    TX_EN on the rising edge, TX_EN XOR
                             edges           TX_ER on the falling edge
feed_a_txd       out   16    tx_clk, both    bits 3:0 of a byte on the rising
                             edges           edge, bits 7:4 on the falling edge
feed_b_txc       out   4     tx_clk          as feed_a_txc
feed_b_tx_ctl    out   4     tx_clk, both    as feed_a_tx_ctl
                             edges
feed_b_txd       out   16    tx_clk, both    as feed_a_txd
                             edges
================ ===== ===== =============== ====================================

At every feed port the frames of the Functional Specification, section 6, are
seen, each followed by at least 12 idle bytes (96 ns). Between frames TX_CTL
and TXD are low and TXC keeps running. The A and B frames of one datagram
start in the same tx_clk cycle inside the device. A disabled port stays idle.
During a transmit reset every port is idle, and a frame in progress when the
reset asserts is cut short, so the PHY sees TX_EN fall before the FCS.

1.4 Management port
-------------------

The management ports are below.

================ ===== ===== =============== ====================================
Port             Dir   Width Clock           Seen at the port
================ ===== ===== =============== ====================================
mgmt_rxc         in    1     own             125 MHz RGMII receive clock, with
                                             the delay added by the PHY
mgmt_rx_ctl      in    1     mgmt_rxc, both  RX_DV on the rising edge, RX_DV XOR
                             edges           RX_ER on the falling edge
mgmt_rxd         in    4     mgmt_rxc, both  bits 3:0 of a byte on the rising
                             edges           edge, bits 7:4 on the falling edge
mgmt_txc         out   1     tx_clk          as feed_a_txc
mgmt_tx_ctl      out   1     tx_clk, both    as feed_a_tx_ctl
                             edges
mgmt_txd         out   4     tx_clk, both    as feed_a_txd
                             edges
mgmt_mdc         out   1     core_clk        IEEE 802.3 clause 22 management
                                             clock, at most 2.5 MHz
mgmt_mdio        inout 1     mgmt_mdc        clause 22 management data, driven
                                             only while the device sends
phy_reset_n      out   3     core_clk        PHY resets, active low: bit 0 the
                                             A-port PHYs, bit 1 the B-port PHYs,
                                             bit 2 the management PHY
================ ===== ===== =============== ====================================

The receive side takes the frames of the Functional Specification, section 7.
The transmit side sends ARP replies and management replies with the framing
of section 6.1 and the same idle level as a feed port. The PHY resets are low
while board_reset_n is low or the core PLL is unlocked, and for 2^20 core
cycles (11.7 ms) after both end. The host can also assert each of them
through a register.

2. Internal Interfaces
======================

2.1 Conventions
---------------

Every stream below uses a valid and ready pair in one clock. A transfer takes
place at a rising edge where both are high. Once valid is high, valid and the
data hold until the transfer, and ready never waits for valid. Every ready
output is low while the logic behind it is in reset and stays low until any
start-up step of the Functional Specification, section 8.1, has ended. A
ready output is also low in the first cycle after its reset ends (the
cycle that starts at the clock edge at which the synchronized reset falls),
so a transfer offered in that cycle is taken in a later one. The
types record_t, event_t, reject_t, level_t, link_status_t and port_cfg_t are
those of the shared package (mdp_pkg), and every field has the coding of the
matching frame field in the Functional Specification.

2.2 Link receiver
-----------------

The link receiver (link_rx) has the ports below, besides its pins of
section 1.2. Every port is in the core domain except where stated.

================ ===== ======================= ================================
Port             Dir   Width                   Seen at the port
================ ===== ======================= ================================
core_rst         in    1                       core reset
chan_rst         in    1                       channel reset
link_reset_req   in    1                       asynchronous request that holds
                                               the word domain in reset
link_clock_ok    in    1                       clock monitor, a fall is a lost
                                               clock (fault cause 3)
word_clk         out   1                       the 150 MHz word clock, for the
                                               clock monitor
rec_valid        out   1                       record offered
rec_ready        in    1                       validator takes it
rec              out   record_t                the record fields
status           out   link_status_t           epoch, state and counters
================ ===== ======================= ================================

At rec, only records of an open epoch are seen, each exactly once, in channel
sequence order with a step of exactly one. The first record after a rejoin
carries the sequence of the engine's marker. A record is offered at most once
every eight core cycles. A record of an epoch that closed is never offered,
and rec_ready may stay high. The counters in status are 16 and 32 bits wide
and wrap. They are cleared by a core reset and kept through a channel reset.

In the full image the record passes through a one-record stage between the
link receiver and the validator, whose valid and ready are flip-flops. The
stage takes a record when it is empty and its ready is high, and its ready
is low in the cycle after every take, during a channel or core reset, until
the validator's first ready after it, and from the cycle after sod_busy
rises until it falls. A record that the link has handed to the stage counts
as delivered. It issues in the validator's next free slot, at most one slot
later than without the stage. A channel or core reset empties the stage.

2.3 Validator
-------------

The validator of each channel has the ports below, all in the core domain.
The inputs marked shared are wired to all three validators, so the snapshot
publisher and the management port address one validator at a time.

================== ===== ============ ==========================================
Port               Dir   Width        Seen at the port
================== ===== ============ ==========================================
rec_valid, ready   in,   1            record input from the link receiver
                   out
rec                in    record_t     the record
ev_valid, ev_ready out,  1            event output to the encoder
                   in
ev                 out   event_t      kind update, status or close, with the
                                      fields and end of message of the
                                      Functional Specification, section 4.6
rej_valid          out   1            one-cycle pulse, no backpressure, at most
                                      one every eight cycles
rej                out   reject_t     reject-log entry (Functional
                                      Specification, section 4.7)
snap_req_valid,    in,   1            snapshot request for snap_instrument
snap_req_ready     out
snap_instrument    in    8            instrument to capture, shared
snap_done          out   1            one-cycle pulse, both rows loaded
snap_iseq          out   32           last applied instrument sequence
snap_cseq          out   64           last accepted channel sequence
snap_status        out   4            0 good or 1 quarantined
snap_read_index    in    5            capture level to read, 0 to 15 bid
                                      levels 1 to 16, 16 to 31 ask levels 1
                                      to 16, shared
snap_level         out   level_t      captured level at snap_read_index, one
                                      cycle later
hw_stage_we        in    1            writes hw_stage_level at hw_stage_index
hw_stage_index     in    5            0 to 15 bid levels 1 to 16, 16 to 31 ask
                                      levels 1 to 16, shared
hw_stage_level     in    level_t      staged level, size zero when empty
hw_req_valid,      in,   1            host write request
hw_req_ready       out
hw_instrument      in    8            instrument to write, shared
hw_seq             in    32           sequence S of the write, shared
hw_done            out   1            one-cycle pulse, host write decided
hw_accepted        out   1            the write was taken
hw_highest_dropped out   32           highest dropped sequence
hw_dropped_valid   out   1            a record was dropped in quarantine
sod_req            in    1            one-cycle start-of-day request
sod_busy           out   1            start of day running
cnt_accepted       out   32           records accepted, wrapping
cnt_rejected       out   32           records rejected, wrapping
cnt_dropped        out   32           records dropped, wrapping
cnt_trades         out   32           trades accepted, wrapping
================== ===== ============ ==========================================

The rules below apply at these ports.

* Each validator has its own 2,048-bit capture register beside its row
  RAMs. It loads the bid row two cycles before snap_done and the ask row one
  cycle before, and changes at no other time.
* snap_iseq, snap_cseq and snap_status hold from snap_done until the next
  snapshot request is taken. The publisher sends a new request only after it
  has read the capture.
* snap_req_ready, rec_ready and hw_req_ready are high only in the first
  cycle of a slot.
* The snapshot and host-write requests reach each validator through a
  request stage in the top level (request_stage), which copies the
  requester's valid and data one cycle late and returns a registered take
  pulse. The snapshot publisher registers the pulse again and drops
  snap_req_valid in the cycle after it sees it, and the register bank drops
  hw_req_valid on the pulse. The stage offers a request once: after a take
  it offers nothing until the requester has dropped its valid. A simulation
  assertion fails on a take that answers no new request, and on data that
  changes while the requester's valid is high.
* The staged levels must not change from the cycle hw_req_valid rises until
  hw_done. hw_accepted, hw_highest_dropped and hw_dropped_valid are valid in
  the hw_done cycle and hold until the next request is taken.
* sod_busy rises in the cycle after sod_req and falls after the last row has
  been cleared. The start-of-day status event is pushed to the event queue
  at the clock edge at which sod_busy falls. A sod_req while sod_busy is high, or
  during the reset sweep after a channel or core reset, is ignored. From the
  first slot in which nothing issues until sod_busy falls, rec_ready,
  hw_req_ready and snap_req_ready are low.
* Each record adds one to exactly one of cnt_accepted, cnt_rejected and
  cnt_dropped, and an accepted trade adds one to cnt_trades as well. The
  counters are cleared by a core reset and kept through a channel reset.
* An update event of action 3 (trade) carries the trade price and the
  traded size, with the side and level that it hit. The encoder sends it as
  a Trade entry and every other update event as a BookUpdate entry.
* snap_iseq, snap_cseq and snap_status are taken in the snap_done cycle, at
  the same point of the record order as the capture.

2.4 Entry stream
----------------

The encoder, the snapshot publisher and the pass-through core each drive one
feed pair through the entry stream below, in the core domain.

================ ===== ===== ===================================================
Signal           Dir   Width Seen at the port
================ ===== ===== ===================================================
ent_valid        out   1     beat offered
ent_ready        in    1     packer takes it
ent_data         out   64    up to eight entry bytes, the first in bits 63:56
ent_bytes        out   4     valid bytes in the beat, 1 to 8
ent_last         out   1     last beat of an entry
ent_close        out   1     with ent_last, close the datagram after this entry
ent_tid          out   7     template ID of the entry
================ ===== ===== ===================================================

Every beat but the last of an entry carries eight bytes. The producer owns
the datagram boundaries. It counts entries and closes at the limit of its
feed, restarts the price-delta base and the previous template ID at each new
datagram, and includes the template ID byte in an entry only where the
Functional Specification, section 5.3, asks for it. A close always rides on
the last beat of an entry, and no beat is ever sent without bytes. A producer
therefore holds the last beat of every entry until it knows whether the
datagram closes after it, because a close event for a dropped record can
arrive after the entry it closes. The encoder closes after an entry whose
event has the end-of-message bit, after the 64th entry, or when the next
event is a close. A close event closes the open datagram whatever its
end-of-message bit, does nothing when no datagram is open, and an event of
kind 3 is ignored. The beats of one entry may therefore arrive far apart, but
the beats of two entries never interleave.

Each feed pair takes the stream through a skid buffer (entry_skid) in
front of its packer, so ent_ready at the feed pair is a flip-flop and the
stream between the producer and the packer runs from register to register.
The buffer holds up to two beats, keeps the full rate, and raises ent_ready
only while the packer is running, one cycle after the packer's run state
has been entered.

The packer writes the packet sequence number and the three header bytes,
takes the first entry's template ID from ent_tid, patches the count at the
close and computes the UDP payload sum. Within a datagram it takes up to four
bytes a cycle. Before the first beat of a datagram, the packer's ready stays low while
fewer than 346 buffer words (the largest datagram) or no descriptor are free.
It judges this from a copy of the room check one cycle old, which is cleared
in the cycle of each close, so it can refuse a beat one cycle longer than
needed and never takes one without room.
The UDP payload must not exceed 1,382 bytes, which a simulation assertion in
the packer checks.

2.5 Feed pair
-------------

Each feed pair (feed_pair) takes one entry stream and drives one A port and
one B port. Its other ports are below.

================ ===== ============= ===========================================
Port             Dir   Width         Seen at the port
================ ===== ============= ===========================================
core_rst         in    1             core reset
chan_rst         in    1             channel reset of the pair's channel, the
                                     core reset for pair 3
power_rst        in    1             power reset, core domain, clears the
                                     packet sequence and sets the restart
                                     copies
discard_request  out   1             pair 3 only: the reader's discard flag,
                                     synchronized to core_clk
entry_hold       in    1             holds the entry input's ready low
mark_owed        out   1             restart copies not yet taken, and on
                                     pair 3 also no datagram retired outside
                                     a flush since the core reset
cfg_a, cfg_b     in    port_cfg_t    port registers, core domain
tx_rst           in    1             transmit reset, tx_clk domain
txc, tx_ctl      out   2 each        bit 0 port A, bit 1 port B
txd              out   8             bits 3:0 port A, bits 7:4 port B
cnt_datagrams    out   32            datagrams retired, wrapping
cnt_frames_a     out   32            frames that ended on port A, wrapping
cnt_frames_b     out   32            frames that ended on port B, wrapping
================ ===== ============= ===========================================

The A and B frames of a datagram start in the same tx_clk cycle, and a
datagram retires in the cycle in which the last FCS byte of its frames enters
the output cells. A channel or core reset stops the reader after the frame in
progress and empties the buffer and the descriptor queue on both sides by a
handshake with the transmit domain, and ent_ready stays low until the
handshake is complete. The flush clears neither descriptor count. The reader
retires the queued descriptors unsent, at most one every two tx_clk cycles,
and the handshake completes when the retire count seen in the core domain
equals the write count. A transmit reset keeps the retire count and reading
restarts from it. The counters count in the transmit domain and are cleared
by a transmit reset. They are copied into the core domain by handshake, lag
the pins by a few cycles, and their core copy is cleared by a core reset
until the next copy arrives. A datagram whose ports are both disabled is
retired unsent and counts in cnt_datagrams only.

After a power reset the skid buffer keeps its first beat, which must be one
whole entry with ent_last and ent_close set, for 17 takes, so the packer
closes that entry in 17 datagrams numbered 0 to 16. The copy count is set by
power_rst alone and is kept through channel, core and transmit resets. The
pass-through image builds its pairs with no copies. Pair 3 is built with the
discard of the Functional Specification, section 8.5. Its discard_request
holds the packer and skid in their flush reset, and the top level then holds
the snapshot walk (entry_hold and the walk's enable) and drops the beats of
the entry that it holds, until the walk is idle. When a discard hits pair 3
while mark_owed is high, the walk sends its restart mark again, so a mark that
the discard may have taken goes out again and the copies left are still
restart marks. A flip-flop reset by core_rst holds the second term of
mark_owed and is cleared two core cycles after the packer retires a datagram
outside its flush. It reads the retire count that already crosses from the
transmit domain, so it adds no crossing.

The enable bit of each port crosses into the transmit domain through a
two-flop synchronizer and is sampled at the start of each datagram. The other
fields are copied into a transmit-side shadow while the port is disabled and
idle, and the shadow is frozen once the enable has crossed. The host must
therefore write them while the port is disabled and before the write that
sets enable. The port is ready about five tx_clk cycles after the enable has
crossed. ROUTE_STAGES (1 to 5) adds the same number of register stages on the
way to both MACs of the pair, for a pair whose B port is far away in the
bottom bank. Every pair of the image is built with 1. Above 1 the reader
waits for the frame before to retire, so back-to-back frames leave with a
gap of 11 + ROUTE_STAGES bytes instead of 12.

2.6 Frame transmitter
---------------------

The frame transmitter (mac_frame_tx) is used by every feed port and by the
management port. Its ports are below, all in its tx_clk domain.

================ ===== ===== ===================================================
Port             Dir   Width Seen at the port
================ ===== ===== ===================================================
rst              in    1     transmit reset
s_valid, s_ready in,   1     byte stream from destination MAC to payload end
                 out
s_data           in    8     frame byte
s_last           in    1     last byte before pad and FCS
txc, tx_ctl      out   1     RGMII clock and control
txd              out   4     RGMII data
================ ===== ===== ===================================================

The transmitter starts a frame when s_valid is high while it is idle. It
sends the preamble and SFD, then takes one byte in every cycle with s_ready
high, and the source must offer a new byte in every one of those cycles
until s_last. It then adds zero pad up to 60 bytes and the FCS, and keeps
s_ready low for at least the 12-byte gap.

3. Shared Resources
===================

3.1 Requests that meet
----------------------

Wherever two requests can meet on one address or resource, the outcome is
given below. Where the outcome says the order is free, either order is
correct and a testbench must accept both.

=============================== ===============================================
Case                            Outcome
=============================== ===============================================
record and snapshot of the      The record goes first when both wait. The
same instrument                 snapshot shows the book after every record
                                issued before it and none after. ChannelSeq
                                and InstrumentSeq name that point.
trade and any record of the     The trade is checked against the level as
same instrument                 the record before it left it, through the
                                same forwarding, whatever the two sides. A
                                fill that removes a level moves the outer
                                levels in before the next record is checked.
record and host write of the    The record goes first when both wait. The
same instrument                 host write's refusal test includes it. A
                                record does not issue in the slot directly
                                after the host write.
resync and in-flight records    Records issued before the host write are
of the instrument               dropped while the instrument is quarantined
                                and raise the highest dropped sequence.
                                Records issued after an accepted write are
                                dropped when at or below S, applied at S + 1
                                and rejected with reason 5 above it.
two host writes to the same     The management port sends the second only
instrument                      after hw_done of the first. Both are decided
                                in that order, each against the state the
                                other left.
host write during a start of    A host write that is issued before the start
day                             of day begins is decided against the old
                                book. From then on hw_req_ready is low until
                                sod_busy falls, and a later write is decided
                                against the cleared book.
start of day and records        The start of day begins only in a slot where
                                nothing issues. The records after it wait in
                                the record FIFO until every row is cleared,
                                so each record sees either the old book
                                (issued before) or the cleared one. The
                                start-of-day entry goes out between the
                                entries of the two.
snapshot during a start of day  The snapshot waits like a record. A snapshot
                                issued before the start shows the old book.
snapshot enable cleared during  The instrument in progress is finished and
a snapshot                      sent. The walk resumes at the next instrument
                                when the bit is set again.
snapshot enable set after a     The publisher sends the restart mark first,
core reset                      then requests the first snapshot. A channel
                                in reset at that point has its instruments
                                skipped, and the mark is still sent.
snapshot of a quarantined       It is sent with Status 1 and the rows as they
instrument                      stand, with the last applied sequence.
channel reset and a record in   The record is abandoned. Its row may or may
the validator pipeline          not be written and none of its events is
                                published. Every instrument is quarantined
                                after the reset.
channel reset and a host write  hw_done does not come. The management port
in progress                     sees the reset and reports the write as not
                                accepted. The instrument stays quarantined.
channel reset and a snapshot    A snapshot whose capture is not filled is
of the channel                  skipped, and so is an instrument whose turn
                                comes during the reset. A filled capture is
                                sent.
channel reset and a transmit    The flush handshake waits until the transmit
reset together                  reset has ended and then completes. The
                                datagram whose frames were cut is retired
                                unsent with the queued ones, and every one of
                                them keeps its number.
transmit reset and a datagram   The frames are cut without TX_ER. On a channel
in flight                       pair, after a full 12-byte gap the datagram is
                                sent again from its start on both ports with
                                the same packet sequence number. On pair 3 it
                                is discarded with every queued datagram.
transmit reset and a snapshot   The entry is dropped to its last beat, the
captured or being sent          walk waits until the discard has ended and
                                goes on with the next instrument.
transmit reset during the       The copies still owed are sent after the
restart copies                  reset. On pair 3 the marks not retired are
                                discarded and the walk sends its mark again
                                under the numbers left up to 16.
channel reset during the        The copies queued are discarded. The restart
restart copies                  datagram of the reset takes the numbers left
                                up to 16. A copy taken by the packer and not
                                yet closed is lost with no number.
transmit reset and the restart  The mark is sent again under the next number
mark of a core reset            when no datagram of pair 3 has retired since
                                the core reset, before any snapshot. A mark
                                that retired a few cycles before the reset
                                can go out twice.
port register write while the   The write is ignored and the register keeps
port is enabled                 its value. The reply has status 0.
enable written during a frame   The frame in progress is completed. The change
                                acts at the next datagram. A disabled port
                                never holds back the other port of its pair.
management requests faster      A request that finds the receive buffer full
than replies                    is dropped whole and counted. Replies keep the
                                order of the requests served.
core reset and a management     The request or reply is lost. A core reset
request or reply                written by the host starts only after the
                                reply to that write has been sent.
register read and a counter     The read returns the value before or after the
update in the same cycle        update. The order is free and the value is
                                never torn.
two rejects in one cycle from   Both are logged. Their order in the ring is
different channels              free. Entries of one channel keep their order.
reject-log read and a new       Reading word 0 of an entry latches words 1 to
entry on the same slot          4, so one read of the five words returns one
                                entry. Which entry it returns is free. A read
                                of words 1 to 4 alone returns those latched by
                                the last read of word 0, whichever entry that
                                was.
bundle load and a FIFO read in  The order is free. The credit is 127
the same cycle                  whatever the FIFO holds, and the
                                acknowledged sequence of the bundle covers
                                only records whose slots were read at least
                                one cycle before their acceptance.
word-domain reset and a back-   The word side asks again only after the core
channel bundle in flight        has dropped the acknowledge of the exchange
                                that the reset cut, so it copies only a
                                bundle loaded after the reset.
lost clock or word-domain       No new epoch is started while the resume or
reset and a pending resume      rejoin of the current epoch has not been
                                taken by the word side. It is sent after the
                                clock returns or the reset ends.
epoch closing and a record      A record that passed the sequence check is
offered to the validator        still delivered and counts in the
                                acknowledged sequence.
=============================== ===============================================

3.2 Counters and wide values
----------------------------

Counters are 32 bits wide and wrap unless the register table says otherwise.
A 64-bit value occupies two word addresses, the low word at the lower one.
Reading the low word latches the high word, and a read of the high word
returns the value latched at the last read of the low word. A request that
reads both words in address order therefore returns one consistent value.

4. Registers
============

The registers of the management port are listed in this section.
Registers are 32 bits wide and word addressed, and they are reached through
the management protocol. Every register returns to the value in its Reset
column on a core reset. A bit marked W1 acts once when it is written with one
and reads as zero. A write to a read-only register is ignored.

4.1 Global registers
--------------------

The global registers are listed below.

======= ================= ===== ========== =====================================
Address Name              Type  Reset      Content
======= ================= ===== ========== =====================================
0x0000  ID                RO    0x4D445031 device identifier
0x0001  VERSION           RO    0x00010100 register map version
0x0002  STATUS            RO    --         bits 1:0 PLL lock (core, transmit),
                                           bits 4:2 word clock present per
                                           channel, bit 5 management receive
                                           clock present
0x0003  CONTROL           RW    0x00000000 bit 0 core reset (W1), bit 1
                                           transmit reset (W1), bit 8 snapshot
                                           enable
0x0004  PHY_RESET         RW    0x00000007 bits 2:0 release of the PHY resets:
                                           A-port PHYs, B-port PHYs, management
                                           PHY
0x0005  MDIO              RW    0x00000000 write: bit 28 read, bits 25:21 PHY,
                                           bits 20:16 register, bits 15:0 data,
                                           starts a transfer; read: bit 31
                                           busy, bits 15:0 last read data; a
                                           write while bit 31 is set is ignored
0x0006  REQUESTS          RO    0          UDP requests answered, whatever the
                                           status, the reading request included
0x0007  DROPPED_FRAMES    RO    0          received frames dropped for a bad
                                           FCS, RX_ER or a full receive buffer,
                                           16 bits; frames filtered by address,
                                           port or header are not counted
0x0008  DROPPED_REQUESTS  RO    0          requests dropped with no reply slot
0x0009  REPLIES           RO    0          frames sent, ARP replies included,
                                           not the reply that carries the
                                           value
0x000A  LOG_TOTAL         RO    0          reject-log entries written
0x0010  MAC_HIGH          RW    0x00000200 own MAC address, bits 47:32
0x0011  MAC_LOW           RW    0x00000C00 own MAC address, bits 31:0
0x0012  IP                RW    0x0A000301 own IPv4 address
======= ================= ===== ========== =====================================

A write of the core reset bit takes effect after the reply to that write has
been sent. The PHY reset outputs stay asserted for 2^20 core cycles after a
core reset whatever PHY_RESET holds.

4.2 Channel registers
---------------------

Channel n (0 to 2) has the registers below at 0x0100 + 0x40 n plus the
offset.

====== ===================== ===== ====== ======================================
Offset Name                  Type  Reset  Content
====== ===================== ===== ====== ======================================
0x00   CHANNEL_CONTROL       W1    0      bit 0 channel reset, bit 1 word-domain
                                          reset, bit 2 start of day
0x01   CHANNEL_STATUS        RO    --     bit 0 epoch open, bit 1 trained,
                                          bit 2 rejoin, bit 3 start of day
                                          busy, bit 4 word clock present,
                                          bits 15:8 epoch
0x02   LAST_SEQUENCE_LOW     RO    0      last accepted channel sequence,
                                          bits 31:0 (latches the high word)
0x03   LAST_SEQUENCE_HIGH    RO    0      bits 63:32, as latched
0x04   RECORDS               RO    0      records accepted by the link
0x05   CRC_FAULTS            RO    0      16 bits
0x06   FRAMING_FAULTS        RO    0      16 bits
0x07   CLOCK_LOSSES          RO    0      16 bits
0x08   SEQUENCE_FAULTS       RO    0      records out of channel sequence and
                                          resume markers with a wrong sequence,
                                          16 bits
0x09   EPOCHS                RO    0      epochs started, the rejoin epoch
                                          after every reset included, whether
                                          or not the word side has taken its
                                          message, 16 bits
0x0A   MARKER_TIMEOUTS       RO    0      16 bits
0x0B   ACCEPTED              RO    0      records applied to the book
0x0C   REJECTED              RO    0      records rejected
0x0D   DROPPED               RO    0      records dropped, in quarantine or at
                                          or below S while resynced
0x0E   TRADES                RO    0      trades applied to the book
0x10   RESYNC_INSTRUMENT     RW    0      bits 7:0 instrument of the next
                                          resync
0x11   RESYNC_SEQUENCE       RW    0      instrument sequence S of the next
                                          resync
0x12   RESYNC_COMMAND        RW    0      write: start the resync; read: bit 0
                                          busy, bit 1 done, bit 2 accepted,
                                          bit 3 highest dropped valid
0x13   RESYNC_HIGHEST_DROP   RO    0      highest dropped sequence returned by
                                          a refused resync
====== ===================== ===== ====== ======================================

The staged rows of a resync are written at 0x0800 + 0x40 n + 2 i (price) and
0x0800 + 0x40 n + 2 i + 1 (size) for level index i, where i 0 to 15 are bid
levels 1 to 16 and i 16 to 31 ask levels 1 to 16. The price word must be
written first, and the write of the size word stages the level. They are
write-only and read as zero with status 0. A write of RESYNC_COMMAND while
a resync is busy is ignored.

4.3 Feed port registers
-----------------------

Port A of pair p (0 to 3) has the registers below at 0x0200 + 0x20 p plus the
offset, and port B at 0x0210 + 0x20 p plus the offset. Pair 3 is the snapshot
pair. The reset values are those of the specification, section 6.2.

====== ===================== ===== =============================================
Offset Name                  Type  Content
====== ===================== ===== =============================================
0x0    PORT_CONTROL          RW    bit 0 enable, reset 1
0x1    DESTINATION_MAC_HIGH  RW    bits 47:32
0x2    DESTINATION_MAC_LOW   RW    bits 31:0
0x3    SOURCE_MAC_HIGH       RW    bits 47:32
0x4    SOURCE_MAC_LOW        RW    bits 31:0
0x5    SOURCE_IP             RW    IPv4 address
0x6    DESTINATION_IP        RW    IPv4 address
0x7    UDP_PORTS             RW    bits 31:16 source port, bits 15:0
                                   destination port
0x8    TTL                   RW    bits 7:0
0x9    FRAMES                RO    frames sent on this port
0xA    DATAGRAMS             RO    datagrams of the pair
====== ===================== ===== =============================================

Writes to offsets 0x1 to 0x8 are ignored while the port is enabled.

4.4 Reject log
--------------

The reject log holds the last 512 entries. Entry e (0 to 511) occupies
0x1000 + 8 e to 0x1000 + 8 e + 4, and the entry with number k since reset is
at e = k mod 512. Each entry has the words below.

==== ===========================================================================
Word Content
==== ===========================================================================
0    bits 31:24 channel, bits 23:16 reason, bits 15:8 instrument, bits 7:6
     action, bit 5 side, bit 4 end of message, bits 3:0 level
1    price
2    size
3    instrument sequence
4    channel sequence, bits 31:0
==== ===========================================================================

Every address not listed in this section is unmapped. It reads as zero,
ignores writes and makes the reply carry status 2.
