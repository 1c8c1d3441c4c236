# ============================================================================
# member.py : member recovery from channel and snapshot feeds
# ============================================================================

import argparse
import struct
import sys
from collections import OrderedDict, deque
from dataclasses import dataclass

from mdp import decoder
from mdp.capture import CaptureError, read_capture, strip_fcs

UNKNOWN, GOOD, QUARANTINED = "unknown", "good", "quarantined"

# The feed buffer holds at most eight unretired datagrams, so no resend
# reaches further below the highest number that its feed has delivered.
RESEND_DEPTH = 8
SNAPSHOT_PAIR = 3
CLOSE_ENTRIES = 64

# capture-to-pins bound of 30.8 us and an assumed skew of 10 us between pairs
W_NS = 40800

# arbitration allowance, the member path skew that W assumes
T_NS = 10000

FEED_PORT_BASE = 20000
FEED_GROUPS = (1, 2)

NEW, DUPLICATE, GAP, LOST_RESTART = "new", "duplicate", "gap", "lost_restart"
HELD, BEFORE_RESTART, JOIN = "held", "before_restart", "join"
VERDICTS = (NEW, DUPLICATE, GAP, LOST_RESTART, HELD, BEFORE_RESTART, JOIN)
RESTART = "restart"


def sequence_difference(a, b):
    """Signed 32-bit difference a - b."""
    difference = (a - b) & 0xFFFFFFFF
    return difference - (1 << 32) if difference & 0x80000000 else difference


def is_restart(payload):
    """True for a datagram whose only entry is the all-quarantined status, at any number."""
    entries = payload.entries
    return (len(entries) == 1 and entries[0].name == "InstrumentStatus"
            and entries[0].values["Status"] == decoder.STATUS_ALL_QUARANTINED)


# ============================================================================
# Feed datagrams
# ============================================================================

def _checksum_ok(data):
    return decoder._ones_sum(data) == 0xFFFF


def _udp_payload(data, pair):
    """("feed", payload), ("damaged", None) or ("other", None) for one frame."""
    if len(data) < 42 or data[12:14] != b"\x08\x00":
        return "other", None
    header = data[14:34]
    if header[0] >> 4 != 4 or header[9] != 17:
        return "other", None
    length = (header[0] & 0x0F) * 4
    if length < 20 or len(data) < 14 + length + 8:
        return "other", None
    udp = data[14 + length:]
    destination = struct.unpack(">H", udp[2:4])[0]
    if destination != FEED_PORT_BASE + pair:
        return "other", None
    if header[16:20] not in [bytes((239, 0, group, pair)) for group in FEED_GROUPS]:
        return "other", None

    # the pair's datagram, now checked as a receiving stack would
    full_header = data[14:14 + length]
    total = struct.unpack(">H", header[2:4])[0]
    if not _checksum_ok(full_header) or total < length + 8 or 14 + total > len(data):
        return "damaged", None
    if struct.unpack(">H", header[6:8])[0] & 0x3FFF:
        return "damaged", None
    udp = data[14 + length:14 + total]
    udp_length = struct.unpack(">H", udp[4:6])[0]
    if udp_length != total - length:
        return "damaged", None
    if struct.unpack(">H", udp[6:8])[0] != 0:
        pseudo = full_header[12:20] + struct.pack(">BBH", 0, 17, udp_length)
        if not _checksum_ok(pseudo + udp):
            return "damaged", None
    return "feed", udp[8:]


def _frame_fits(data, total):
    """True when a frame without FCS is as long as its IPv4 total length allows."""
    return len(data) in (14 + total, max(60, 14 + total))


def feed_datagrams(frames, pair, counts=None):
    """(time_ns, Payload) of every feed datagram of one pair among captured frames.

    A datagram of the pair is IPv4 UDP to port 20000 + pair and to 239.0.1.pair
    or 239.0.2.pair. Frames may carry their FCS or not. Every other frame is
    skipped and counted in counts["skipped"]. A frame of the pair whose FCS,
    lengths or checksums are wrong is dropped as a receiving stack drops it,
    and counted in counts["damaged"] as well. A datagram that passes those
    checks and does not decode raises DecodeError.
    """
    counts = counts if counts is not None else {}
    for key in ("frames", "datagrams", "skipped", "damaged"):
        counts.setdefault(key, 0)
    templates = decoder.default_templates()
    datagrams = []
    for frame in frames:
        counts["frames"] += 1
        data, has_fcs = strip_fcs(frame.data)
        kind, payload = _udp_payload(data, pair)
        if kind == "feed" and not has_fcs:
            total = struct.unpack(">H", data[16:18])[0]
            if not _frame_fits(data, total):
                kind = "damaged"
        if kind == "feed" and frame.wire_length > len(frame.data):
            kind = "damaged"
        if kind != "feed":
            counts["skipped"] += 1
            if kind == "damaged":
                counts["damaged"] += 1
            continue
        counts["datagrams"] += 1
        try:
            datagrams.append((frame.time_ns, decoder.decode_payload(payload, templates)))
        except decoder.DecodeError as error:
            raise decoder.DecodeError("datagram at %d ns: %s" % (frame.time_ns, error))
    return datagrams


# ============================================================================
# A/B arbitration
# ============================================================================

FEEDS = ("A", "B")
TWIN = {"A": "B", "B": "A"}

# numbers kept per feed for the lag measurement
LAG_NUMBERS = 4096


@dataclass
class Waiting:
    arrival_ns: int
    corrected_ns: int
    feed: str
    payload: object
    tag: object


@dataclass
class Taken:
    """A datagram that the arbitration passes on, in number order."""
    verdict: str
    time_ns: int
    arrival_ns: int
    corrected_ns: int
    sequence: int
    expected: object
    feed: str
    payload: object
    tag: object
    released: bool


class PairArbiter:
    """Per-feed A/B arbitration of one pair.

    offer() judges a datagram and returns its verdict when offered. Every
    datagram to apply is passed to taken() in number order, at once or when
    it leaves the hold. advance() processes the feed-down deadlines and the
    hold expiry due at or before a time, and offer() calls it first.
    """

    def __init__(self, pair, t_ns=T_NS, taken=None, down=None):
        self.pair = pair
        self.t_ns = t_ns
        self.taken = taken
        self.down = down
        self.expected = None
        self.last = {feed: None for feed in FEEDS}
        self.up = {feed: False for feed in FEEDS}
        self.behind = {feed: False for feed in FEEDS}
        self.lag_ns = None
        self.counts = {verdict: 0 for verdict in VERDICTS}
        self.restarts = 0
        self.decisions = []
        self.log = []
        self.largest_hold = 0
        self._guessed = {feed: False for feed in FEEDS}
        self._hold = {}
        self._deadlines = {feed: deque() for feed in FEEDS}
        self._first = {feed: OrderedDict() for feed in FEEDS}
        self._delivered_ns = {feed: None for feed in FEEDS}
        self._recent = {feed: deque() for feed in FEEDS}
        self._offered = None
        self._offered_verdict = None

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    @property
    def held(self):
        return sorted(self._hold, key=self._distance)

    def _distance(self, sequence):
        return sequence_difference(sequence, self.expected)

    def _has(self, feed, sequence):
        """True when the feed has delivered the number in the current numbering."""
        last = self.last[feed]
        return not self.behind[feed] and last is not None \
            and sequence_difference(last, sequence) >= 0

    def _passed(self, feed, sequence):
        last = self.last[feed]
        return not self.behind[feed] and last is not None \
            and sequence_difference(last, sequence) > 0

    def corrected(self, feed, time_ns):
        """Capture time less the feed's lag behind its twin."""
        if self.lag_ns is None:
            return time_ns - self.t_ns if self.pair == SNAPSHOT_PAIR else time_ns
        if (self.lag_ns > 0 and feed == "B") or (self.lag_ns < 0 and feed == "A"):
            return time_ns - abs(self.lag_ns)
        return time_ns

    def next_due(self):
        """Time of the earliest deadline or hold expiry, or None."""
        times = [queue[0][0] for queue in self._deadlines.values() if queue]
        if self._hold:
            times.append(min(item.arrival_ns for item in self._hold.values()) + self.t_ns)
        return min(times) if times else None

    # ------------------------------------------------------------------------
    # Offer
    # ------------------------------------------------------------------------

    def offer(self, time_ns, payload, feed, tag=None):
        if feed not in FEEDS:
            raise ValueError("feed %r is neither A nor B" % (feed,))
        self.advance(time_ns, before=True)
        sequence = payload.sequence
        expected = self.expected
        decisions, logged = len(self.decisions), len(self.log)
        self._offered = None
        self._offered_verdict = None

        verdict = None
        if not self.up["A"] and not self.up["B"]:
            verdict = JOIN
            self._join(time_ns, payload, feed, tag)
        else:
            verdict = self._judge(time_ns, payload, feed, tag)
        self._offered = None
        if verdict is None:
            verdict = self._offered_verdict or HELD

        # the offer's own decision ahead of the releases it caused
        self.counts[verdict] += 1
        self.decisions.insert(decisions, {"time_ns": time_ns, "feed": feed, "sequence": sequence,
                                          "expected": expected, "verdict": verdict})
        if verdict != NEW:
            self.log.insert(logged, (time_ns, verdict, sequence, expected))
        self.largest_hold = max(self.largest_hold, len(self._hold))
        self._delivered_ns[feed] = time_ns
        recent = self._recent[feed]
        recent.append((time_ns, sequence))
        while recent and recent[0][0] < time_ns - 2 * self.t_ns:
            recent.popleft()
        return verdict

    def _judge(self, time_ns, payload, feed, tag):
        """Verdict of a datagram once both feeds are not down, or None while undecided."""
        sequence = payload.sequence
        last = self.last[feed]

        # behind a restart
        if self.behind[feed]:
            if self._reached(feed, sequence):
                self.behind[feed] = False
                self._guessed[feed] = False
                self.last[feed] = None
            else:
                if last is None or sequence_difference(sequence, last) > 0:
                    self.last[feed] = sequence
                self.up[feed] = True
                return BEFORE_RESTART

        # A down feed comes up again only with a number that its twin has not
        # delivered or delivered at most T before, so that a feed that lags
        # beyond T, or that returns alone after a power reset, stays down.
        if not self.up[feed] and not self._in_time(time_ns, sequence, feed):
            self._measure(time_ns, sequence, feed)
            self._ask(time_ns, sequence, feed)
            return DUPLICATE

        # power reset seen on this feed
        last = self.last[feed]
        if self.up[feed] and last is not None \
                and sequence_difference(sequence, last) < -RESEND_DEPTH:
            self._restart(time_ns, payload, feed, tag)
            return LOST_RESTART

        difference = sequence_difference(sequence, self.expected)
        if difference < 0 or sequence in self._hold:
            verdict = DUPLICATE
        elif difference == 0:
            verdict = NEW
        else:
            verdict = None
        # a copy's number is already taken or declared lost, so it asks the
        # twin for nothing
        self._deliver(time_ns, sequence, feed, ask=verdict != DUPLICATE)
        if verdict == NEW:
            self._pass(NEW, time_ns, time_ns, self.corrected(feed, time_ns), payload, feed, tag,
                       released=False)
        elif verdict is None:
            self._offered = Waiting(time_ns, self.corrected(feed, time_ns), feed, payload, tag)
            self._hold[sequence] = self._offered
        self._settle(time_ns)
        return verdict

    def _ask(self, time_ns, sequence, feed):
        """A down feed's copy of a number that the twin never delivered still
        asks the twin for it, so a twin that has gone silent goes down and
        both feeds down make the next datagram a join."""
        twin = TWIN[feed]
        if self.up[twin] and sequence not in self._first[twin]:
            self._deadlines[feed].append((time_ns + self.t_ns, sequence))

    def _in_time(self, time_ns, sequence, feed):
        twin = TWIN[feed]
        first = self._first[twin].get(sequence)
        if first is not None:
            return time_ns - first <= self.t_ns
        # not delivered by the twin: in time while the member still expects it,
        # also where the twin has passed it by losing it
        return sequence_difference(sequence, self.expected) >= 0

    def _silent(self, feed, asked_ns):
        """True when the feed delivered nothing in the T up to asked_ns.

        A feed that delivered in that time lags or lost single datagrams, so
        it does not go down for this number. Datagrams at asked_ns count,
        whichever of the two was offered first.
        """
        return not any(asked_ns - self.t_ns <= time <= asked_ns
                       for time, _ in self._recent[feed])

    def _fresh(self, feed, sequence, since_ns):
        """True when the feed delivered the number or a later one since since_ns."""
        return any(time >= since_ns and sequence_difference(number, sequence) >= 0
                   for time, number in self._recent[feed])

    def _reached(self, feed, sequence):
        """True when a datagram of a feed behind a restart is of the new numbering.

        Besides going back by more than the resend depth, a datagram is taken as
        new when it is at most the resend depth above the number that the twin
        last delivered since the restart. Late datagrams from before the restart
        lie far above that unless the old numbering was shorter than the lag.
        A feed that was down at the restart has its L set from e, above its own
        position when it lags, so for it only the second test holds.
        """
        twin = TWIN[feed]
        reference = self.last[twin]
        if reference is None or self.behind[twin]:
            reference = (self.expected - 1) & 0xFFFFFFFF
        if sequence_difference(sequence, reference) <= RESEND_DEPTH:
            return True
        last = self.last[feed]
        return not self._guessed[feed] and last is not None \
            and sequence_difference(sequence, last) < -RESEND_DEPTH

    def _deliver(self, time_ns, sequence, feed, ask=True):
        """L, up, deadline and lag after a datagram taken from a feed."""
        self.up[feed] = True
        last = self.last[feed]
        if last is not None and sequence_difference(sequence, last) <= 0:
            return
        self.last[feed] = sequence
        twin = TWIN[feed]

        if ask:
            self._deadlines[feed].append((time_ns + self.t_ns, sequence))
        queue = self._deadlines[twin]
        while queue and sequence_difference(queue[0][1], sequence) <= 0:
            queue.popleft()

        self._measure(time_ns, sequence, feed)

    def _measure(self, time_ns, sequence, feed):
        """Lag from the first delivery of one number on both feeds."""
        twin = TWIN[feed]
        first = self._first[feed]
        if sequence not in first:
            first[sequence] = time_ns
            if len(first) > LAG_NUMBERS:
                first.popitem(last=False)
        other = self._first[twin].get(sequence)
        if other is not None:
            self.lag_ns = time_ns - other if feed == "B" else other - time_ns

    # ------------------------------------------------------------------------
    # Join and restart
    # ------------------------------------------------------------------------

    def _forget(self):
        self._hold.clear()
        for feed in FEEDS:
            self._deadlines[feed].clear()
            self._first[feed].clear()
        self.lag_ns = None

    def _join(self, time_ns, payload, feed, tag):
        self._forget()
        for each in FEEDS:
            self.last[each] = None
            self.behind[each] = False
            self._guessed[each] = False
        self.expected = payload.sequence
        twin = TWIN[feed]
        self.up[twin] = True
        if is_restart(payload):
            # the capture may have started between the two copies of a power
            # reset's first datagram, so the twin's older datagrams still come
            self.behind[twin] = True
            self._guessed[twin] = True
            self.last[twin] = payload.sequence
        self._deliver(time_ns, payload.sequence, feed)
        self._pass(JOIN, time_ns, time_ns, self.corrected(feed, time_ns), payload, feed, tag,
                   released=False)

    def _restart(self, time_ns, payload, feed, tag):
        """A feed went back by more than the resend depth, which only a power reset does."""
        sequence = payload.sequence
        previous = self.expected
        dropped = len(self._hold)
        self._forget()
        twin = TWIN[feed]
        if not self.up[twin] or self.last[twin] is None:
            # down or no L: it can still deliver datagrams from before the reset
            self.behind[twin] = True
            self._guessed[twin] = True
            self.last[twin] = (previous - 1) & 0xFFFFFFFF
        elif sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:
            self.behind[twin] = True
        self.last[feed] = None
        self.expected = sequence
        self._deliver(time_ns, sequence, feed)
        if dropped:
            self.log.append((time_ns, "held_dropped", dropped, previous))
        self._pass(LOST_RESTART, time_ns, time_ns, self.corrected(feed, time_ns), payload, feed,
                   tag, released=False)

    # ------------------------------------------------------------------------
    # Deadlines and hold
    # ------------------------------------------------------------------------

    def advance(self, time_ns, before=False):
        """Process every deadline and hold expiry at or before time_ns, in time order.

        With before, only those before time_ns are processed, because a
        datagram that arrives exactly T after its twin's copy is in time.
        """
        while True:
            due = self.next_due()
            if due is None or due > time_ns or (before and due == time_ns):
                return
            self.expire(due)

    def expire(self, time_ns):
        """Process the deadlines and the hold expiry due at time_ns."""
        for feed in FEEDS:
            queue = self._deadlines[feed]
            twin = TWIN[feed]
            while queue and queue[0][0] <= time_ns:
                due, sequence = queue.popleft()
                asked = due - self.t_ns
                if self.up[twin] and self._silent(twin, asked) \
                        and not self._fresh(twin, sequence, asked):
                    self._go_down(twin, time_ns)
        self._settle(time_ns)

    def _go_down(self, feed, time_ns):
        if not self.up[feed]:
            return
        self.up[feed] = False
        if not self.behind[feed]:
            self.last[feed] = None
        self.decisions.append({"time_ns": time_ns, "feed": feed, "event": "down"})
        if self.down is not None:
            self.down(self.pair, feed, time_ns)

    def _settle(self, time_ns):
        """Release the held datagrams that are in order or follow a declared gap."""
        while self._hold:
            sequence = min(self._hold, key=self._distance)
            item = self._hold[sequence]
            difference = self._distance(sequence)
            if difference == 0:
                verdict = NEW
            elif all(self._passed(feed, self.expected) for feed in FEEDS):
                # both feeds past e; a down feed has passed nothing, so a
                # loss on the other waits up to T for it
                verdict = GAP
            elif min(held.arrival_ns for held in self._hold.values()) + self.t_ns <= time_ns:
                verdict = GAP
            else:
                return
            del self._hold[sequence]
            if item is self._offered:
                self._offered_verdict = verdict
                self._pass(verdict, time_ns, item.arrival_ns, item.corrected_ns, item.payload,
                           item.feed, item.tag, released=False)
                continue
            self.counts[verdict] += 1
            self.decisions.append({"time_ns": time_ns, "feed": item.feed, "sequence": sequence,
                                   "expected": self.expected, "verdict": verdict,
                                   "released": True})
            if verdict != NEW:
                self.log.append((time_ns, verdict, sequence, self.expected))
            self._pass(verdict, time_ns, item.arrival_ns, item.corrected_ns, item.payload,
                       item.feed, item.tag, released=True)

    def _pass(self, verdict, time_ns, arrival_ns, corrected_ns, payload, feed, tag, released):
        expected = self.expected
        self.expected = (payload.sequence + 1) & 0xFFFFFFFF
        if is_restart(payload):
            self.restarts += 1
        if self.taken is not None:
            self.taken(Taken(verdict, time_ns, arrival_ns, corrected_ns, payload.sequence,
                             expected, feed, payload, tag, released))


# ============================================================================
# Recovery
# ============================================================================

@dataclass
class Held:
    time_ns: int
    pair_sequence: int
    entry: decoder.Entry
    corrected_ns: int = None


class Track:
    """Recovery state of one instrument."""

    def __init__(self):
        self.state = UNKNOWN
        self.held = []
        self.interval = None


class ChannelState:
    def __init__(self, channel, arbiter):
        self.channel = channel
        self.arbiter = arbiter
        self.book = decoder.MemberBook(channel)
        self.tracks = [Track() for _ in range(decoder.INSTRUMENTS)]
        self.joined = None
        self.window = None
        self.events = 0
        self.epoch = 0
        self.held = 0
        self.batch = None


class RecoveringMember:
    """Books of a member that joins late or loses datagrams on both feeds.

    Every instrument starts unknown. A channel's join, a gap, a lost restart,
    a restart and a start of day are window events, and a snapshot of that
    channel is discarded when one was declared before the snapshot is applied
    with a time at or after the snapshot's less w_ns, or while the snapshot
    waited in the arbitration hold.
    """

    def __init__(self, channels=(0, 1, 2), w_ns=W_NS, observer=None, t_ns=T_NS):
        self.w_ns = w_ns
        self.t_ns = t_ns
        self.observer = observer
        self.channels = {}
        for channel in sorted(channels):
            if not 0 <= channel < decoder.CHANNELS:
                raise ValueError("channel %d" % channel)
            arbiter = PairArbiter(channel, t_ns, self._taker(channel), self._feed_down)
            self.channels[channel] = ChannelState(channel, arbiter)
        self.snapshot_arbiter = PairArbiter(SNAPSHOT_PAIR, t_ns, self._snapshot_taken,
                                            self._feed_down)
        self.largest_hold = {channel: 0 for channel in self.channels}
        self.recoveries = []
        self.log = []
        self.end_ns = None

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    def state(self, channel, instrument):
        return self.channels[channel].tracks[instrument].state

    def book(self, channel, instrument):
        """(bids, asks, iseq), occupied levels as (price, size). Only meaningful when known."""
        bids, asks, iseq, _ = self.channels[channel].book.view(instrument)
        return bids, asks, iseq

    def held(self, channel):
        """Entries held now for the channel's unknown instruments."""
        return self.channels[channel].held

    def arbiter(self, pair):
        return self.snapshot_arbiter if pair == SNAPSHOT_PAIR else self.channels[pair].arbiter

    @property
    def arbitration_hold(self):
        """Largest number of datagrams that each pair's arbitration held at once."""
        hold = {channel: state.arbiter.largest_hold for channel, state in self.channels.items()}
        hold[SNAPSHOT_PAIR] = self.snapshot_arbiter.largest_hold
        return hold

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def advance(self, time_ns, before=False):
        """Process every hold expiry and feed-down deadline at or before time_ns.

        With before, only those before time_ns, because a datagram that
        arrives exactly T after its twin's copy is in time.

        They are taken in time order across all pairs, and the channel pairs
        go before the snapshot pair at equal times, so that a snapshot that an
        expiry releases sees exactly the declarations made before it.
        """
        arbiters = [state.arbiter for state in self.channels.values()]
        arbiters.append(self.snapshot_arbiter)
        while True:
            earliest, chosen = None, None
            for arbiter in arbiters:
                due = arbiter.next_due()
                if due is None or due > time_ns or (before and due == time_ns):
                    continue
                if earliest is None or due < earliest:
                    earliest, chosen = due, arbiter
            if chosen is None:
                return
            chosen.expire(earliest)

    def _taker(self, channel):
        return lambda taken: self._channel_taken(channel, taken)

    def _feed_down(self, pair, feed, time_ns):
        self.log.append((time_ns, "down", pair, feed))

    # ------------------------------------------------------------------------
    # Channel pairs
    # ------------------------------------------------------------------------

    def channel_datagram(self, channel, time_ns, payload, feed="A"):
        """Offer one datagram of a channel pair. Returns its verdict when offered."""
        if channel not in self.channels:
            raise ValueError("channel %d is not followed" % channel)
        self.advance(time_ns, before=True)
        arbiter = self.channels[channel].arbiter
        expected = arbiter.expected
        logged = len(self.log)
        verdict = arbiter.offer(time_ns, payload, feed)
        if verdict != NEW:
            self.log.insert(logged, (time_ns, verdict, channel, payload.sequence, expected))
        return verdict

    def _event(self, state, time_ns):
        """A window event of the channel, at a corrected capture time."""
        state.events += 1
        if state.window is None or time_ns > state.window:
            state.window = time_ns

    def _channel_taken(self, channel, taken):
        """Apply one channel datagram that the arbitration passed on.

        Its entries take the release time, and its window events the corrected
        capture time.
        """
        state = self.channels[channel]
        payload = taken.payload
        time_ns = taken.time_ns
        if taken.released and taken.verdict != NEW:
            self.log.append((time_ns, taken.verdict, channel, taken.sequence, taken.expected))
        if is_restart(payload):
            self.log.append((time_ns, RESTART, channel, taken.sequence, taken.expected))

        if taken.verdict == JOIN and state.joined is None:
            state.joined = time_ns
            self._event(state, taken.corrected_ns)
            for number, track in enumerate(state.tracks):
                if track.state == UNKNOWN and track.interval is None:
                    self._open(state, number, time_ns, "join")
        elif taken.verdict in (GAP, LOST_RESTART, JOIN):
            self._lose(state, time_ns, taken.sequence, taken.verdict, taken.corrected_ns,
                       taken.arrival_ns)
            if taken.verdict == LOST_RESTART:
                state.epoch += 1

        for entry in payload.entries:
            if entry.tid == decoder.RAW_TID:
                raise decoder.DecodeError("pass-through datagram on channel pair %d" % channel)
            item = Held(time_ns, taken.sequence, entry, taken.corrected_ns)

            # resync batch, complete at the first entry that is not its own
            if state.batch is not None:
                first = state.batch[0].entry.values
                if entry.name == "BookUpdate" \
                        and entry.values["Instrument"] == first["Instrument"] \
                        and entry.values["InstrumentSeq"] == first["InstrumentSeq"]:
                    state.batch.append(item)
                    continue
                self._complete_batch(state, time_ns)

            if entry.name == "InstrumentStatus":
                status = entry.values["Status"]
                if status == decoder.STATUS_ALL_QUARANTINED:
                    self._all_quarantined(state, item, taken.corrected_ns)
                    continue
                if status == decoder.STATUS_START_OF_DAY:
                    self._start_of_day(state, item, taken.corrected_ns)
                    continue
                if status not in (decoder.STATUS_QUARANTINED, decoder.STATUS_RESYNCED):
                    raise decoder.DecodeError("instrument status %d" % status)
            elif entry.name not in ("BookUpdate", "Trade"):
                raise decoder.DecodeError("%s entry on channel pair %d" % (entry.name, channel))
            number = entry.values["Instrument"]
            if not 0 <= number < decoder.INSTRUMENTS:
                raise decoder.DecodeError("instrument %d" % number)

            if entry.name == "InstrumentStatus" and status == decoder.STATUS_RESYNCED:
                state.batch = [item]
            elif state.tracks[number].state == UNKNOWN:
                self._hold(state, number, item)
            else:
                self._apply(state, number, item, time_ns)

        # A batch that the 64th entry cut goes on at the start of the next
        # datagram. A gap before that datagram discards it.
        if state.batch is not None and len(payload.entries) < CLOSE_ENTRIES:
            self._complete_batch(state, time_ns)

    def _hold(self, state, number, item):
        state.tracks[number].held.append(item)
        state.held += 1
        if state.held > self.largest_hold[state.channel]:
            self.largest_hold[state.channel] = state.held

    def _release(self, state, number):
        track = state.tracks[number]
        items = track.held
        track.held = []
        state.held -= len(items)
        return items

    def _lose(self, state, time_ns, pair_sequence, cause, event_ns, opened_ns=None):
        """Every instrument of the channel unknown, after a gap, a lost restart or a rejoin.

        The recovery interval opens at opened_ns, the arrival of the datagram
        that showed the gap, from which the recovery bound runs, however long
        the arbitration held it.
        """
        opened_ns = time_ns if opened_ns is None else opened_ns
        self._event(state, event_ns)
        state.batch = None
        discarded = 0
        for number, track in enumerate(state.tracks):
            discarded += len(self._release(state, number))
            if track.state != UNKNOWN:
                self._set_state(state, number, UNKNOWN, time_ns, pair_sequence)
                self._open(state, number, opened_ns, cause)
        if discarded:
            self.log.append((time_ns, "held_discarded", state.channel, discarded))

    def _all_quarantined(self, state, item, event_ns):
        time_ns = item.time_ns
        state.epoch += 1
        self._event(state, event_ns)
        discarded = 0
        for number, track in enumerate(state.tracks):
            if track.state == UNKNOWN:
                # a usable snapshot is captured after this point and includes it
                discarded += len(self._release(state, number))
            elif track.state == GOOD:
                self._set_state(state, number, QUARANTINED, time_ns, item.pair_sequence, "status")
        self.log.append((time_ns, "all_quarantined", state.channel, state.epoch))
        if discarded:
            self.log.append((time_ns, "held_discarded", state.channel, discarded))

    def _start_of_day(self, state, item, event_ns):
        time_ns = item.time_ns
        state.epoch += 1
        self._event(state, event_ns)
        discarded = 0
        state.book.instruments = [decoder.Instrument() for _ in range(decoder.INSTRUMENTS)]
        for number, track in enumerate(state.tracks):
            discarded += len(self._release(state, number))
            if track.state == UNKNOWN:
                self._close(state, number, time_ns, "start_of_day")
            track.state = GOOD
            self._notify(state, number, time_ns, "start_of_day", item.pair_sequence)
        self.log.append((time_ns, "start_of_day", state.channel, state.epoch))
        if discarded:
            self.log.append((time_ns, "held_discarded", state.channel, discarded))

    def _complete_batch(self, state, time_ns):
        """Book, state and N from a complete resync batch, in every state."""
        items = state.batch
        state.batch = None
        number = items[0].entry.values["Instrument"]
        track = state.tracks[number]
        sequence = items[0].entry.values["InstrumentSeq"]

        # entries held from before the batch
        discarded = len(self._release(state, number))
        if discarded:
            self.log.append((time_ns, "held_discarded", state.channel, discarded, number))

        state.book.instruments[number] = decoder.Instrument(iseq=sequence)
        for item in items[1:]:
            state.book.apply_update(item.entry.values)
        if track.state == UNKNOWN:
            self._close(state, number, time_ns, "resync")
        track.state = GOOD
        self._notify(state, number, time_ns, "resync", items[-1].pair_sequence)

    # ------------------------------------------------------------------------
    # Entries of one known instrument
    # ------------------------------------------------------------------------

    def _apply(self, state, number, item, time_ns):
        """Apply one entry to a known instrument. False when it broke the sequence."""
        track = state.tracks[number]
        instrument = state.book.instruments[number]
        entry = item.entry
        values = entry.values
        sequence = values["InstrumentSeq"]
        difference = sequence_difference(sequence, instrument.iseq)

        # quarantined status
        if entry.name == "InstrumentStatus":
            if difference < 0:
                return True
            instrument.iseq = sequence
            self._set_state(state, number, QUARANTINED, time_ns, item.pair_sequence, "status")
            return True

        # book updates and trades
        if difference <= 0:
            return True
        if track.state != GOOD or difference != 1:
            self._break(state, number, item, time_ns)
            return False
        if entry.name == "Trade":
            mismatches = len(state.book.mismatches)
            state.book.apply_trade(values)
            if len(state.book.mismatches) != mismatches:
                self.log.append((time_ns, "trade_mismatch", state.channel, number, sequence))
            self._notify(state, number, time_ns, "trade", item.pair_sequence)
        else:
            state.book.apply_update(values)
            self._notify(state, number, time_ns, "update", item.pair_sequence)
        return True

    def _break(self, state, number, item, time_ns):
        track = state.tracks[number]
        instrument = state.book.instruments[number]
        expected = (instrument.iseq + 1) & 0xFFFFFFFF
        self.log.append((time_ns, "break", state.channel, number,
                         item.entry.values["InstrumentSeq"], expected, track.state))
        self._set_state(state, number, UNKNOWN, time_ns, item.pair_sequence)
        if track.interval is None:
            self._open(state, number, time_ns, "break")
        else:
            track.interval["breaks"] += 1
        self._hold(state, number, item)

    # ------------------------------------------------------------------------
    # Snapshot pair
    # ------------------------------------------------------------------------

    def snapshot_datagram(self, time_ns, payload, feed="A"):
        """Offer one datagram of the snapshot pair. Returns its verdict when offered."""
        self.advance(time_ns, before=True)
        expected = self.snapshot_arbiter.expected
        events = {channel: state.events for channel, state in self.channels.items()}
        logged = len(self.log)
        verdict = self.snapshot_arbiter.offer(time_ns, payload, feed, events)
        if verdict != NEW:
            self.log.insert(logged, (time_ns, verdict, SNAPSHOT_PAIR, payload.sequence, expected))
        return verdict

    def _snapshot_taken(self, taken):
        """Judge and load the entries of a snapshot datagram as it leaves the hold."""
        payload = taken.payload
        if taken.released and taken.verdict != NEW:
            self.log.append((taken.time_ns, taken.verdict, SNAPSHOT_PAIR, taken.sequence,
                             taken.expected))

        # restart mark, which changes no book
        if is_restart(payload):
            self.log.append((taken.time_ns, RESTART, SNAPSHOT_PAIR, taken.sequence,
                             taken.expected))
            return

        for entry in payload.entries:
            if entry.name != "Snapshot":
                raise decoder.DecodeError("%s entry on the snapshot pair" % entry.name)
            self._snapshot(taken, entry.values)

    def _snapshot(self, taken, values):
        time_ns = taken.time_ns
        pair_sequence = taken.sequence
        channel = values["Channel"]
        number = values["Instrument"]
        if channel not in self.channels:
            return
        if not 0 <= number < decoder.INSTRUMENTS or values["Status"] not in (0, 1):
            raise decoder.DecodeError("snapshot of instrument %d with status %d"
                                      % (number, values["Status"]))
        state = self.channels[channel]
        track = state.tracks[number]

        # usable snapshot
        reason = None
        if state.joined is None:
            reason = "before join"
        elif state.events != taken.tag[channel]:
            reason = "declared while held"
        elif state.window is not None and state.window >= taken.corrected_ns - self.w_ns:
            reason = "window"
        if reason is not None:
            self.log.append((time_ns, "snapshot_discarded", channel, number, reason))
            if track.interval is not None and state.joined is not None:
                track.interval["discarded"] += 1
            return
        if track.state != UNKNOWN:
            self._compare(state, number, time_ns, values)
            return

        # load and replay
        sequence = values["InstrumentSeq"]
        instrument = decoder.Instrument(iseq=sequence)
        for side, name in ((decoder.BID, "BidLevels"), (decoder.ASK, "AskLevels")):
            row = instrument.side(side)
            for index, element in enumerate(values[name]):
                row[index] = (element["Price"], element["Size"])
        state.book.instruments[number] = instrument
        track.state = QUARANTINED if values["Status"] else GOOD
        self._notify(state, number, time_ns, "snapshot", pair_sequence)

        # held entries that arrived more than W before the snapshot left the
        # pins before its capture, so the snapshot holds them already
        items = self._release(state, number)
        kept = [item for item in items if item.corrected_ns is None
                or item.corrected_ns >= taken.corrected_ns - self.w_ns]
        if len(kept) != len(items):
            self.log.append((time_ns, "held_before_snapshot", channel, number,
                             len(items) - len(kept)))
            items = kept
        for index, item in enumerate(items):
            if not self._apply(state, number, item, time_ns):
                for rest in items[index + 1:]:
                    self._hold(state, number, rest)
                break
        if track.state != UNKNOWN:
            self._close(state, number, time_ns, "snapshot")

    def _compare(self, state, number, time_ns, values):
        """Log a snapshot of a known instrument that differs at the same sequence and status."""
        track = state.tracks[number]
        instrument = state.book.instruments[number]
        same_state = (values["Status"] != 0) == (track.state == QUARANTINED)
        if values["InstrumentSeq"] != instrument.iseq or not same_state:
            return
        bids = [(element["Price"], element["Size"]) for element in values["BidLevels"]]
        asks = [(element["Price"], element["Size"]) for element in values["AskLevels"]]
        if (bids, asks) != (instrument.levels(decoder.BID), instrument.levels(decoder.ASK)):
            self.log.append((time_ns, "snapshot_differs", state.channel, number,
                             values["InstrumentSeq"]))

    # ------------------------------------------------------------------------
    # States, recovery intervals and observer
    # ------------------------------------------------------------------------

    def _set_state(self, state, number, new_state, time_ns, pair_sequence, kind="state"):
        track = state.tracks[number]
        if track.state == new_state:
            return
        track.state = new_state
        self._notify(state, number, time_ns, kind, pair_sequence)

    def _open(self, state, number, time_ns, cause):
        interval = {"channel": state.channel, "instrument": number, "unknown_ns": time_ns,
                    "recovered_ns": None, "cause": cause, "recovered_by": None,
                    "discarded": 0, "breaks": 0}
        state.tracks[number].interval = interval
        self.recoveries.append(interval)

    def _close(self, state, number, time_ns, how):
        track = state.tracks[number]
        if track.interval is not None:
            track.interval["recovered_ns"] = time_ns
            track.interval["recovered_by"] = how
            track.interval = None

    def _notify(self, state, number, time_ns, kind, pair_sequence):
        if self.observer is None:
            return
        self.observer(state.channel, number, {
            "time_ns": time_ns, "kind": kind,
            "iseq": state.book.instruments[number].iseq,
            "state": state.tracks[number].state, "epoch": state.epoch,
            "pair_sequence": pair_sequence})

    def finish(self, time_ns):
        """Process what is due by time_ns and close the unknown intervals still open."""
        self.advance(time_ns)
        self.end_ns = time_ns
        for state in self.channels.values():
            for track in state.tracks:
                if track.interval is not None:
                    track.interval["end_ns"] = time_ns
                    track.interval = None


# ============================================================================
# Captures
# ============================================================================

def decode_pair(channel_a, channel_b, snapshot_a, snapshot_b, channel, w_ns=W_NS,
                observer=None, t_ns=T_NS):
    """Member of one channel rebuilt from four captures, offered in capture-time order.

    Datagrams at equal times are offered channel A, channel B, snapshot A,
    snapshot B. A testbench frame log may be given for any capture, and its
    frames of the port named by feed and pair (A0 to B3) are taken. The
    member's counts attribute holds the frame counts of each capture.
    """
    member = RecoveringMember((channel,), w_ns, observer, t_ns)
    member.counts = {}
    arrivals = []
    sources = ((channel_a, channel, "A"), (channel_b, channel, "B"),
               (snapshot_a, SNAPSHOT_PAIR, "A"), (snapshot_b, SNAPSHOT_PAIR, "B"))
    for rank, (path, pair, feed) in enumerate(sources):
        counts = member.counts.setdefault(path, {})
        try:
            datagrams = feed_datagrams(read_capture(path, "%s%d" % (feed, pair)), pair, counts)
        except decoder.DecodeError as error:
            raise decoder.DecodeError("%s: %s" % (path, error))
        for time_ns, payload in datagrams:
            arrivals.append((time_ns, rank, len(arrivals), pair, feed, payload))
    arrivals.sort(key=lambda arrival: arrival[:3])

    for time_ns, _, _, pair, feed, payload in arrivals:
        if pair == SNAPSHOT_PAIR:
            member.snapshot_datagram(time_ns, payload, feed)
        else:
            member.channel_datagram(pair, time_ns, payload, feed)
    member.finish(arrivals[-1][0] if arrivals else 0)
    return member


# ============================================================================
# Command line
# ============================================================================

def _levels(levels):
    return " ".join("%dx%d" % level for level in levels) or "-"


def _microseconds(time_ns):
    return "%.3f us" % (time_ns / 1000.0)


def _counts(arbiter):
    counts = arbiter.counts
    downs = sum(1 for decision in arbiter.decisions if decision.get("event") == "down")
    return ("%d new, %d duplicates, %d gaps, %d restarts, %d lost restarts, %d joins, %d held, "
            "%d before a restart, %d feed downs"
            % (counts[NEW], counts[DUPLICATE], counts[GAP], arbiter.restarts,
               counts[LOST_RESTART], counts[JOIN], counts[HELD], counts[BEFORE_RESTART], downs))


def _lag(arbiter):
    return "not measured" if arbiter.lag_ns is None else "%d ns" % arbiter.lag_ns


def report(member, channel, out):
    state = member.channels[channel]
    out.write("channel %d: %s\n" % (channel, _counts(state.arbiter)))
    out.write("snapshot pair: %s\n" % _counts(member.snapshot_arbiter))
    hold = member.arbitration_hold
    out.write("largest hold %d entries, W %d ns, T %d ns\n"
              % (member.largest_hold[channel], member.w_ns, member.t_ns))
    out.write("arbitration hold %d and %d datagrams, lag of B behind A %s and %s\n"
              % (hold[channel], hold[SNAPSHOT_PAIR], _lag(state.arbiter),
                 _lag(member.snapshot_arbiter)))

    # captures
    for path, counts in getattr(member, "counts", {}).items():
        out.write("capture %s: %d frames, %d datagrams, %d skipped (%d damaged)\n"
                  % (path, counts["frames"], counts["datagrams"], counts["skipped"],
                     counts["damaged"]))

    # log
    out.write("\nlog\n")
    copies = 0
    for item in member.log:
        if item[1] == DUPLICATE and item[4] is not None and \
                sequence_difference(item[4], item[3]) == 1:
            copies += 1
            continue
        out.write("  %s %s\n" % (_microseconds(item[0]), " ".join(str(part) for part in item[1:])))
    out.write("  %d copies of the last datagram discarded\n" % copies)

    # books
    out.write("\ninstruments\n")
    latest = {}
    for interval in member.recoveries:
        if interval["channel"] == channel:
            latest[interval["instrument"]] = interval
    for number in range(decoder.INSTRUMENTS):
        bids, asks, iseq = member.book(channel, number)
        status = member.state(channel, number)
        interval = latest.get(number)
        if interval is None:
            recovery = "never unknown"
        elif interval["recovered_ns"] is None:
            recovery = "unknown since %s (%s)" % (_microseconds(interval["unknown_ns"]),
                                                   interval["cause"])
        else:
            recovery = "recovered in %s after %s by %s" % (
                _microseconds(interval["recovered_ns"] - interval["unknown_ns"]),
                interval["cause"], interval["recovered_by"])
        if status == UNKNOWN:
            out.write("  %3d %-11s %s\n" % (number, status, recovery))
        else:
            out.write("  %3d %-11s iseq %d, %s, bids %s, asks %s\n"
                      % (number, status, iseq, recovery, _levels(bids), _levels(asks)))


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m mdp.member",
        description="Rebuild one channel's books from its A and B captures and the "
                    "snapshot pair's, with the member recovery procedure.")
    parser.add_argument("--channel", type=int, required=True, choices=range(decoder.CHANNELS))
    parser.add_argument("--w-ns", type=int, default=W_NS)
    parser.add_argument("--t-ns", type=int, default=T_NS)
    parser.add_argument("captures", nargs=4, metavar="CAPTURE",
                        help="channel A, channel B, snapshot A, snapshot B")
    arguments = parser.parse_args(argv)
    try:
        member = decode_pair(*arguments.captures, channel=arguments.channel,
                             w_ns=arguments.w_ns, t_ns=arguments.t_ns)
    except (CaptureError, decoder.DecodeError) as error:
        print("mdp.member: %s" % error, file=sys.stderr)
        return 1
    report(member, arguments.channel, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
