# ============================================================================
# member.py : member recovery from channel and snapshot feeds
# ============================================================================

import argparse
import struct
import sys
from dataclasses import dataclass

from mdp import decoder
from mdp.capture import CaptureError, read_capture, strip_fcs

UNKNOWN, GOOD, QUARANTINED = "unknown", "good", "quarantined"

# The feed buffer holds at most eight unretired datagrams, so no resend
# reaches further below the expected sequence.
RESEND_DEPTH = 8
SNAPSHOT_PAIR = 3
CLOSE_ENTRIES = 64

# capture-to-pins bound of 30.8 us and an assumed skew of 10 us between pairs
W_NS = 40800

FEED_PORT_BASE = 20000
FEED_GROUPS = (1, 2)

NEW, DUPLICATE, GAP, LOST_RESTART = "new", "duplicate", "gap", "lost_restart"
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

class PairArbiter:
    """A/B arbitration and packet sequence continuity of one pair.

    offer() returns "new", "duplicate", "gap" or "lost_restart", judged by
    the signed difference to the expected sequence alone. Every verdict but
    "duplicate" is applied. A datagram more than RESEND_DEPTH below the
    expected sequence is a restart whose restart datagrams were lost, which
    is also a gap. log holds (time_ns, verdict, sequence, expected) for every
    verdict other than "new", and restarts counts the applied datagrams that
    are restarts by their content.
    """

    def __init__(self, pair):
        self.pair = pair
        self.expected = None
        self.log = []
        self.counts = {verdict: 0 for verdict in (NEW, DUPLICATE, GAP, LOST_RESTART)}
        self.restarts = 0

    def offer(self, time_ns, payload, feed):
        if feed not in ("A", "B"):
            raise ValueError("feed %r is neither A nor B" % (feed,))
        sequence = payload.sequence
        expected = self.expected
        difference = 0 if expected is None else sequence_difference(sequence, expected)
        if difference == 0:
            verdict = NEW
        elif -RESEND_DEPTH <= difference < 0:
            verdict = DUPLICATE
        elif difference > 0:
            verdict = GAP
        else:
            verdict = LOST_RESTART
        self.counts[verdict] += 1
        if verdict != NEW:
            self.log.append((time_ns, verdict, sequence, expected))
        if verdict != DUPLICATE:
            self.expected = (sequence + 1) & 0xFFFFFFFF
            if is_restart(payload):
                self.restarts += 1
        return verdict


# ============================================================================
# Recovery
# ============================================================================

@dataclass
class Held:
    time_ns: int
    pair_sequence: int
    entry: decoder.Entry


class Track:
    """Recovery state of one instrument."""

    def __init__(self):
        self.state = UNKNOWN
        self.held = []
        self.interval = None


class ChannelState:
    def __init__(self, channel):
        self.channel = channel
        self.arbiter = PairArbiter(channel)
        self.book = decoder.MemberBook(channel)
        self.tracks = [Track() for _ in range(decoder.INSTRUMENTS)]
        self.joined = None
        self.window = None
        self.epoch = 0
        self.held = 0
        self.batch = None


class RecoveringMember:
    """Books of a member that joins late or loses datagrams on both feeds.

    Every instrument starts unknown. A channel's join, a gap and a restart
    open a window of w_ns in which that channel's snapshots are discarded,
    and so does a start of day.
    """

    def __init__(self, channels=(0, 1, 2), w_ns=W_NS, observer=None):
        self.w_ns = w_ns
        self.observer = observer
        self.channels = {}
        for channel in channels:
            if not 0 <= channel < decoder.CHANNELS:
                raise ValueError("channel %d" % channel)
            self.channels[channel] = ChannelState(channel)
        self.snapshot_arbiter = PairArbiter(SNAPSHOT_PAIR)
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

    # ------------------------------------------------------------------------
    # Channel pairs
    # ------------------------------------------------------------------------

    def channel_datagram(self, channel, time_ns, payload, feed="A"):
        """Arbitrate one datagram of a channel pair and apply it. Returns the verdict."""
        if channel not in self.channels:
            raise ValueError("channel %d is not followed" % channel)
        state = self.channels[channel]
        expected = state.arbiter.expected
        verdict = state.arbiter.offer(time_ns, payload, feed)
        if verdict != NEW:
            self.log.append((time_ns, verdict, channel, payload.sequence, expected))
        if verdict == DUPLICATE:
            return verdict
        if is_restart(payload):
            self.log.append((time_ns, RESTART, channel, payload.sequence, expected))

        if state.joined is None:
            state.joined = time_ns
            state.window = time_ns
            for number, track in enumerate(state.tracks):
                if track.state == UNKNOWN and track.interval is None:
                    self._open(state, number, time_ns, "join")
        elif verdict in (GAP, LOST_RESTART):
            self._lose(state, time_ns, payload.sequence, verdict)
            if verdict == LOST_RESTART:
                state.epoch += 1

        for entry in payload.entries:
            if entry.tid == decoder.RAW_TID:
                raise decoder.DecodeError("pass-through datagram on channel pair %d" % channel)
            item = Held(time_ns, payload.sequence, entry)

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
                    self._all_quarantined(state, item)
                    continue
                if status == decoder.STATUS_START_OF_DAY:
                    self._start_of_day(state, item)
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
        return verdict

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

    def _lose(self, state, time_ns, pair_sequence, cause):
        """Every instrument of the channel unknown, after a gap."""
        state.window = time_ns
        state.batch = None
        discarded = 0
        for number, track in enumerate(state.tracks):
            discarded += len(self._release(state, number))
            if track.state != UNKNOWN:
                self._set_state(state, number, UNKNOWN, time_ns, pair_sequence)
                self._open(state, number, time_ns, cause)
        if discarded:
            self.log.append((time_ns, "held_discarded", state.channel, discarded))

    def _all_quarantined(self, state, item):
        time_ns = item.time_ns
        state.epoch += 1
        state.window = time_ns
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

    def _start_of_day(self, state, item):
        time_ns = item.time_ns
        state.epoch += 1
        state.window = time_ns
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
        """Arbitrate one datagram of the snapshot pair and load its entry. Returns the verdict."""
        expected = self.snapshot_arbiter.expected
        verdict = self.snapshot_arbiter.offer(time_ns, payload, feed)
        if verdict != NEW:
            self.log.append((time_ns, verdict, SNAPSHOT_PAIR, payload.sequence, expected))
        if verdict == DUPLICATE:
            return verdict

        # restart mark, which changes no book
        if is_restart(payload):
            self.log.append((time_ns, RESTART, SNAPSHOT_PAIR, payload.sequence, expected))
            return verdict

        for entry in payload.entries:
            if entry.name != "Snapshot":
                raise decoder.DecodeError("%s entry on the snapshot pair" % entry.name)
            self._snapshot(time_ns, payload.sequence, entry.values)
        return verdict

    def _snapshot(self, time_ns, pair_sequence, values):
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
        if state.joined is None:
            self.log.append((time_ns, "snapshot_discarded", channel, number, "before join"))
            return
        if time_ns - state.window < self.w_ns:
            self.log.append((time_ns, "snapshot_discarded", channel, number, "window"))
            if track.interval is not None:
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

        items = self._release(state, number)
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
        """Close the unknown intervals still open at the end of the capture."""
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
                observer=None):
    """Member of one channel rebuilt from four captures, offered in capture-time order.

    Datagrams at equal times are offered channel A, channel B, snapshot A,
    snapshot B. A testbench frame log may be given for any capture, and its
    frames of the port named by feed and pair (A0 to B3) are taken. The
    member's counts attribute holds the frame counts of each capture.
    """
    member = RecoveringMember((channel,), w_ns, observer)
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


def report(member, channel, out):
    state = member.channels[channel]
    arbiter = state.arbiter
    out.write("channel %d: %d new, %d duplicates, %d gaps, %d restarts, %d lost restarts\n"
              % (channel, arbiter.counts[NEW], arbiter.counts[DUPLICATE], arbiter.counts[GAP],
                 arbiter.restarts, arbiter.counts[LOST_RESTART]))
    arbiter = member.snapshot_arbiter
    out.write("snapshot pair: %d new, %d duplicates, %d gaps, %d restarts, %d lost restarts\n"
              % (arbiter.counts[NEW], arbiter.counts[DUPLICATE], arbiter.counts[GAP],
                 arbiter.restarts, arbiter.counts[LOST_RESTART]))
    out.write("largest hold %d entries, W %d ns\n" % (member.largest_hold[channel], member.w_ns))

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
    parser.add_argument("captures", nargs=4, metavar="CAPTURE",
                        help="channel A, channel B, snapshot A, snapshot B")
    arguments = parser.parse_args(argv)
    try:
        member = decode_pair(*arguments.captures, channel=arguments.channel,
                             w_ns=arguments.w_ns)
    except (CaptureError, decoder.DecodeError) as error:
        print("mdp.member: %s" % error, file=sys.stderr)
        return 1
    report(member, arguments.channel, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
