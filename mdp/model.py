# ============================================================================
# model.py : publisher reference model, records to port frames
# ============================================================================

import json
import os
import sys
from dataclasses import dataclass, field

from .book import Book, Decision, event_t, reject_t
from .encoder import ChannelEncoder, SnapshotEncoder, PassThroughEncoder, RESTART_COPIES
from .frames import default_ports, feed_frame, write_frames_hex
from .link import write_hex
from .record import INSTRUMENTS, Record, pack_record

CHANNELS = 3
SNAPSHOT_PAIR = 3
REPLAY = "replay"


# ============================================================================
# Host operations
# ============================================================================

@dataclass
class Operation:
    """Host operation: resync, start_of_day, channel_reset, core_reset,
    power_reset, transmit_reset or snapshot. power_reset stands for the board
    reset input or a loss of lock of the core PLL, which the host does not
    ask for.

    copies places a reset among the restart datagrams of its pair: for a
    channel reset, the power-up copies that the channel's packer had closed
    when the reset came (None when none were still owed), and for a transmit
    reset, the restart marks still owed that pair 3's packer had closed when
    its discard came, with retired telling whether a datagram of pair 3 had
    left whole since the last core reset."""
    kind: str
    channel: int = 0
    instrument: int = 0
    bids: list = field(default_factory=list)
    asks: list = field(default_factory=list)
    seq: int = 0
    copies: int = None
    retired: bool = False


def resync(channel, instrument, bids, asks, seq):
    """Host write of both rows, each a list of (price, size) from level 1."""
    return Operation("resync", channel, instrument, list(bids), list(asks), seq)


def start_of_day(channel):
    return Operation("start_of_day", channel)


def channel_reset(channel, copies=None):
    return Operation("channel_reset", channel, copies=copies)


def transmit_reset(copies=None, retired=False):
    return Operation("transmit_reset", copies=copies, retired=retired)


def core_reset():
    return Operation("core_reset")


def power_reset():
    return Operation("power_reset")


def snapshot(channel, instrument):
    return Operation("snapshot", channel, instrument)


def snapshot_walk():
    """Snapshot operations of a full walk: every instrument of channel 0, then 1, then 2."""
    return [snapshot(channel, instrument)
            for channel in range(CHANNELS) for instrument in range(INSTRUMENTS)]


# ============================================================================
# Publisher
# ============================================================================

class Publisher:
    """Whole publisher at record level. Feed records and operations in order."""

    def __init__(self, pass_through=False, ports=None, templates=None, power_on=True):
        self.pass_through = pass_through
        self.ports = ports or default_ports()
        self.books = [Book(channel) for channel in range(CHANNELS)]
        if pass_through:
            self.encoders = [PassThroughEncoder() for _ in range(CHANNELS)]
        else:
            self.encoders = [ChannelEncoder(templates) for _ in range(CHANNELS)]
        self.snapshot_encoder = SnapshotEncoder(templates)
        self.next_cseq = [None] * CHANNELS
        self.payloads = [[] for _ in range(CHANNELS + 1)]
        self.events = [[] for _ in range(CHANNELS)]
        self.decisions = [[] for _ in range(CHANNELS)]
        self.reject_log = []
        self.replies = []
        if power_on:
            self.operation(power_reset())

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    def record(self, channel, record):
        """Deliver one record of a channel's link. Returns its decision."""
        expected = self.next_cseq[channel]
        if expected is not None and record.cseq != expected:
            # channel sequences compare modulo 2^64
            behind = (expected - record.cseq) % (1 << 64)
            if 0 < behind < (1 << 63):
                decision = Decision(REPLAY)
                self.decisions[channel].append(decision)
                return decision
            raise ValueError("channel %d sequence %d skips past %d"
                             % (channel, record.cseq, expected))
        self.next_cseq[channel] = (record.cseq + 1) % (1 << 64)

        if self.pass_through:
            decision = Decision("passed")
            self._emit(channel, self.encoders[channel].push(pack_record(record), record.eom))
        else:
            decision, events, reject = self.books[channel].apply(record)
            if reject is not None:
                self.reject_log.append(reject)
            self._publish(channel, events)
        self.decisions[channel].append(decision)
        return decision

    def operation(self, operation):
        """Apply a host operation. A resync returns its ResyncReply."""
        kind = operation.kind
        if kind == "power_reset":
            for channel in range(CHANNELS):
                if self.pass_through:
                    self.encoders[channel].power_reset()
                else:
                    self.encoders[channel].power_reset(RESTART_COPIES)
                self._reset_channel(channel)
            self.snapshot_encoder.power_reset(RESTART_COPIES)
            return None
        if kind == "core_reset":
            for channel in range(CHANNELS):
                self._reset_channel(channel)
            self.snapshot_encoder.reset()
            return None
        if kind == "channel_reset":
            self._reset_channel(operation.channel, operation.copies)
            return None
        if kind == "transmit_reset":
            # changes no book and no channel datagram; on pair 3 only the
            # restart marks are modelled, the walk's own discards are not
            if not self.pass_through:
                self.payloads[SNAPSHOT_PAIR].extend(
                    self.snapshot_encoder.discard(operation.copies, operation.retired))
            return None
        if self.pass_through:
            raise ValueError("%s needs the validator, absent in pass-through" % kind)
        book = self.books[operation.channel]
        if kind == "start_of_day":
            self._publish(operation.channel, book.start_of_day())
            return None
        if kind == "resync":
            reply, events = book.resync(operation.instrument, operation.bids,
                                        operation.asks, operation.seq)
            self.replies.append(reply)
            self._publish(operation.channel, events)
            return reply
        if kind == "snapshot":
            state = book.snapshot(operation.instrument)
            self.payloads[SNAPSHOT_PAIR].extend(self.snapshot_encoder.restart())
            self.payloads[SNAPSHOT_PAIR].append(self.snapshot_encoder.push(state))
            return state
        raise ValueError("unknown operation %s" % kind)

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def frames(self, port):
        """Wire frames of a port ('A0' to 'B3'), preamble to FCS."""
        config = self.ports[port]
        if not config.enable:
            return []
        return [feed_frame(payload, config) for payload in self.payloads[int(port[1])]]

    def all_frames(self):
        return {port: self.frames(port) for port in self.ports}

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def _reset_channel(self, channel, copies=None):
        owed = self.encoders[channel].reset(copies)
        if owed:
            del self.payloads[channel][-owed:]
        self.next_cseq[channel] = None
        if not self.pass_through:
            self._publish(channel, self.books[channel].reset())

    def _publish(self, channel, events):
        encoder = self.encoders[channel]
        for event in events:
            self.events[channel].append(event)
            self._emit(channel, encoder.push(event))

    def _emit(self, channel, payloads):
        self.payloads[channel].extend(payloads)


# ============================================================================
# Runs
# ============================================================================

def run(script, pass_through=False, ports=None, power_on=True):
    """Run a script of (channel, Record) pairs and Operation items, in order."""
    publisher = Publisher(pass_through, ports, power_on=power_on)
    for step in script:
        if isinstance(step, Operation):
            publisher.operation(step)
        else:
            publisher.record(*step)
    return publisher


def run_streams(streams, operations=(), pass_through=False, ports=None, power_on=True):
    """Run per-channel record lists with operations placed before record indices.

    operations holds (index, Operation) pairs. Step t applies the operations
    placed at index t, then record t of every channel, channels in order.
    """
    placed = {}
    for index, operation in operations:
        placed.setdefault(index, []).append(operation)
    length = max([len(stream) for stream in streams] + [index + 1 for index in placed])
    script = []
    for step in range(length):
        script.extend(placed.get(step, []))
        for channel, stream in enumerate(streams):
            if step < len(stream):
                script.append((channel, stream[step]))
    return run(script, pass_through, ports, power_on)


# ============================================================================
# Script files
# ============================================================================

def load_script(path):
    """Script and options from a JSON case file.

    The file holds {"pass_through", "power_on", "steps"}. A step is either
    {"channel", "record": {Record fields}} or {"op", and Operation fields}.
    """
    with open(path) as source:
        case = json.load(source)
    script = []
    for step in case["steps"]:
        if "op" in step:
            fields = dict(step)
            kind = fields.pop("op")
            fields["bids"] = [tuple(level) for level in fields.get("bids", [])]
            fields["asks"] = [tuple(level) for level in fields.get("asks", [])]
            script.append(Operation(kind, **fields))
        else:
            script.append((step["channel"], Record(**step["record"])))
    return script, case.get("pass_through", False), case.get("power_on", True)


def write_outputs(publisher, directory):
    """Expected frames, events, reject log and decisions as text files."""
    os.makedirs(directory, exist_ok=True)
    for port in publisher.ports:
        write_frames_hex(os.path.join(directory, "frames_%s.hex" % port), publisher.frames(port))
    for channel in range(CHANNELS):
        write_hex(os.path.join(directory, "events_%d.hex" % channel),
                  [event_t(event) for event in publisher.events[channel]], 31)
    write_hex(os.path.join(directory, "rejects.hex"),
              [reject_t(entry) for entry in publisher.reject_log], 40)
    with open(os.path.join(directory, "decisions.txt"), "w") as out:
        for channel in range(CHANNELS):
            for index, decision in enumerate(publisher.decisions[channel]):
                out.write("%d %d %s %d\n" % (channel, index, decision.result, decision.reason))


def main(argv=None):
    """python3 -m mdp.model CASE.json OUTPUT_DIRECTORY"""
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        sys.exit("usage: python3 -m mdp.model CASE.json OUTPUT_DIRECTORY")
    script, pass_through, power_on = load_script(argv[0])
    write_outputs(run(script, pass_through, power_on=power_on), argv[1])


if __name__ == "__main__":
    main()
