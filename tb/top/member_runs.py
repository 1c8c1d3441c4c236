#!/usr/bin/env python3
# ============================================================================
# member_runs.py : member recovery decodes of the testbench captures
# ============================================================================

import argparse
import bisect
import importlib
import importlib.util
import json
import math
import os
import random
import sys
import time
import traceback
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mdp import decoder, stimulus                                        # noqa: E402
from mdp import member as recovery                                       # noqa: E402
from mdp.capture import CaptureError, read_capture                       # noqa: E402
import arbitration                                                       # noqa: E402
import run_cases                                                         # noqa: E402

CHANNELS = 3
SNAPSHOT_PAIR = 3
PAIRS = 4
FEEDS = "AB"

# ============================================================================
# Bounds
# ============================================================================
# Functional Specification, section 10.6, derived in the Interface Budgets,
# section 7: the cycle of 768 full-book Snapshot frames, W (the
# capture-to-pins bound plus the member skew between pairs, assumed) and the
# arbitration allowance T of section 10.2, which the recovery bound counts
# twice.
SNAPSHOT_CYCLE_NS = 2_549_800
W_NS = 40_800
T_NS = arbitration.T_NS

# Section 10.6: a member holds at most 4 M entries a second over its bound.
# Section 6.4: a pair's first datagram after a power reset goes out 17 times.
HOLD_ENTRIES_PER_US = 4
POWER_COPIES = 17

# Path skews of B against A: B later and B earlier, up to T and above it up
# to 2T. Each skew decode silences one feed of the pair below in turn.
SKEW_CLASSES = ((1, 0, T_NS), (-1, 0, T_NS), (1, T_NS + 1, 2 * T_NS), (-1, T_NS + 1, 2 * T_NS))
SKEW_DRAWS = 8
SILENT_PAIRS = (SNAPSHOT_PAIR, 0, 1, 2)

# A snapshot is held to the window rule only when it lies 1 us or more
# inside W, because members may differ by the A/B start skew in the lag they
# measure.
SNAPSHOT_TOLERANCE_NS = 1_000

POWER_ON = "power_reset" if hasattr(stimulus.EntryCounter, "power_reset") else "core_reset"

# planted faults, each of which a check must catch
PLANTS = {
    "book": "bid level 1 of every expected book one lot larger",
    "cycle": "a snapshot cycle of 100 us in every bound",
    "status": "every quarantined status entry taken out of the datagrams offered to the member",
    "capture": "capture_B3.pcap looked for under another name",
    "crash": "a Snapshot entry added to the first datagram of each channel pair offered to the member",
    "window": "W of zero given to the member, while the checks keep the specification's W",
    "depth": "a resend depth of 2^20 datagrams in the member, so that no datagram is a lost restart",
    "leak": "the member's count of held entries never lowered when it releases them",
    "hold": "a hold bound of 4 entries a millisecond instead of a microsecond",
    "update": "the last BookUpdate entry of each channel pair taken out of the datagram offered to the"
              " member",
    "residual": "copies 0 to k of a power reset removed also where copy k + 1 falls within the copy window",
    "allowance": "T of zero given to the member, while the checks keep T of 10 us",
    "lag": "the member's feed lag correction removed, so datagrams of the later feed keep their capture times",
    "both": "every datagram meant for removal from one feed only removed from both feeds",
    "draws": "every skew drawn at or below T",
}

# restarts within eight datagrams of the one before, which release 1.3 took as copies
COPY_WINDOW = arbitration.RESEND_DEPTH

KINDS = ("message_first", "message_middle", "message_last", "span_first", "span_middle", "span_last",
         "quarantined", "resync", "channel_restart", "near_restart", "late_restart", "snapshot_mark",
         "power_restart", "start_of_day", "snapshot")
FAILURES_KEPT = 12

# restart kinds that the long set must remove at least once
LONG_KINDS = ("channel_restart", "late_restart", "snapshot_mark")

# Copies 0 to k of a power reset's first datagram are removed for each k
# below. A k whose copy k + 1 falls within the copy window of the sequence
# that the member expects is the residual case of the specification, and it
# is left out and reported.
POWER_CUTS = (0, 8, 15)


# ============================================================================
# Decoder under test
# ============================================================================

def load_decoder(path):
    """The member module at path, imported with the mdp package of its own
    folder. The testbench's mdp modules are put back afterwards, so only the
    member and what it imports come from that folder."""
    folder = os.path.dirname(os.path.abspath(path))
    if not os.path.isfile(path) or not os.path.isfile(os.path.join(folder, "__init__.py")):
        raise RunError("decoder %s is not a module of an mdp package folder" % path)
    saved = {name: module for name, module in sys.modules.items() if name == "mdp" or name.startswith("mdp.")}
    for name in saved:
        del sys.modules[name]
    try:
        spec = importlib.util.spec_from_file_location("mdp", os.path.join(folder, "__init__.py"),
                                                      submodule_search_locations=[folder])
        package = importlib.util.module_from_spec(spec)
        sys.modules["mdp"] = package
        spec.loader.exec_module(package)
        module = importlib.import_module("mdp." + os.path.splitext(os.path.basename(path))[0])
    finally:
        for name in [name for name in sys.modules if name == "mdp" or name.startswith("mdp.")]:
            del sys.modules[name]
        sys.modules.update(saved)
    module.source_path = os.path.abspath(path)
    return module


def use_decoder(path):
    global recovery
    if path and getattr(recovery, "source_path", None) != os.path.abspath(path):
        recovery = load_decoder(path)


def restart_content(payload):
    """True for a datagram whose only entry is the all-quarantined status."""
    entries = payload.entries
    return (len(entries) == 1 and entries[0].name == "InstrumentStatus"
            and entries[0].values["Status"] == decoder.STATUS_ALL_QUARANTINED)


# ============================================================================
# Expected books from the case
# ============================================================================

class TaggedCounter(stimulus.EntryCounter):
    """Entry counter that keeps, for every datagram, what put each entry there."""

    def __init__(self):
        super().__init__()
        self.tag = None
        self.current_tags = []
        self.tags = []
        self.landed = []
        self.flushed = []

    def push(self, events):
        for event in events:
            closed = self.closed
            if event[0] != "close":
                self.current_tags.append(self.tag)
                self.landed.append((closed, event))
            super().push([event])
            if self.closed != closed:
                # a power reset's first datagram closes once for each copy
                self.tags.extend(list(self.current_tags) for _ in range(self.closed - closed))
                self.current_tags = []

    def flush(self, book, copies=None):
        if self.current:
            self.flushed.append(self.closed)
        super().flush(book, copies)
        del self.tags[self.closed:]
        self.current_tags = []


def case_steps(case):
    """Records and operations in the order that run_cases gives the model."""
    records = [channel["records"] for channel in case["channels"]]
    steps = []
    position = [0] * CHANNELS
    for op in case["operations"]:
        if "before_all" in op:
            places = {channel: op["before_all"][channel] for channel in range(CHANNELS)}
        else:
            places = {op["channel"]: op["before"]}
        for channel, before in places.items():
            while position[channel] < before:
                steps.append(("record", channel, position[channel]))
                position[channel] += 1
        steps.append(("op", op))
    for channel in range(CHANNELS):
        while position[channel] < len(records[channel]):
            steps.append(("record", channel, position[channel]))
            position[channel] += 1
    return steps


def operation_channels(op):
    return range(CHANNELS) if "before_all" in op or "channel" not in op else [op["channel"]]


def rows_key(bids, asks):
    return (tuple(tuple(level) for level in bids), tuple(tuple(level) for level in asks))


EMPTY_BOOK = ((), ())


class Expected:
    """Shadow books of the case, each state keyed by channel, instrument,
    start-of-day segment and instrument sequence, and the datagrams that
    each channel pair must carry."""

    def __init__(self, case):
        self.case = case
        self.states = {}
        self.segment_count = [0] * CHANNELS
        self.touched = [set() for _ in range(CHANNELS)]
        records = [channel["records"] for channel in case["channels"]]
        run = stimulus.ShadowRun(power_on=False)
        run.counters = [TaggedCounter() for _ in range(CHANNELS)]
        self.versions = [Versions() for _ in range(CHANNELS)]
        if case.get("power_on", True):
            for counter in run.counters:
                counter.tag = ("op", POWER_ON)
            run.operation({"op": POWER_ON})
            for channel in range(CHANNELS):
                self.land(run, channel)

        for step in case_steps(case):
            if step[0] == "record":
                channel, index = step[1], step[2]
                record = records[channel][index]
                run.counters[channel].tag = ("record", index, record.get("message"))
                outcome = run.record(channel, record)
                self.touched[channel].add(record["instrument"])
                if outcome.result == stimulus.ACCEPTED:
                    state = run.books[channel].instruments[record["instrument"]]
                    self.add(channel, record["instrument"], state.iseq, state.bids, state.asks)
                self.land(run, channel)
                continue
            op = step[1]
            for channel in operation_channels(op):
                run.counters[channel].tag = ("op", op["op"])
            reply = run.operation(dict(op))
            if op["op"] == "start_of_day":
                self.segment_count[op["channel"]] += 1
            elif op["op"] == "resync" and reply[0]:
                self.add_resync(op["channel"], op["instrument"], op["seq"], op["bids"], op["asks"])
            for channel in operation_channels(op):
                self.land(run, channel)

        self.datagrams = []
        for channel in range(CHANNELS):
            counter = run.counters[channel]
            items = []
            for entries, tags in zip(counter.datagrams, counter.tags):
                items.append(ExpectedDatagram(entries, tags))
            self.datagrams.append(items)

    def land(self, run, channel):
        """Versions of the entries that the last step put into the channel's
        datagrams. The entries of a resync batch give one version each, as
        the member applies them one at a time."""
        counter = run.counters[channel]
        versions = self.versions[channel]
        for datagram in counter.flushed:
            versions.flush(datagram)
        counter.flushed = []
        batch = None
        for datagram, event in counter.landed:
            if event[0] == "update":
                number = event[1]
                if batch is not None and batch[0] == number:
                    batch[1 + event[3]].append((event[5], event[6]))
                    versions.add(number, datagram, True, event[7], rows_key(batch[1], batch[2]))
                    continue
                state = run.books[channel].instruments[number]
                versions.add(number, datagram, True, event[7], rows_key(state.bids, state.asks))
                continue
            _, number, status, _, iseq, _ = event
            if status == decoder.STATUS_QUARANTINED:
                state = run.books[channel].instruments[number]
                versions.add(number, datagram, False, iseq, rows_key(state.bids, state.asks))
            elif status == decoder.STATUS_RESYNCED:
                batch = (number, [], [])
                versions.add(number, datagram, True, iseq, EMPTY_BOOK, resync=True)
            elif status == decoder.STATUS_ALL_QUARANTINED:
                versions.event(datagram, "restart")
            elif status == decoder.STATUS_START_OF_DAY:
                versions.event(datagram, "start of day")
        counter.landed = []
        versions.close(counter.closed)

    def add(self, channel, instrument, iseq, bids, asks):
        key = (channel, instrument, self.segment_count[channel], iseq & stimulus.SEQ_MASK)
        self.states.setdefault(key, set()).add(rows_key(bids, asks))

    def add_resync(self, channel, instrument, seq, bids, asks):
        """Every state that a member passes through while it applies the batch:
        the empty book of the resynced status, then one level more per entry."""
        bids = [tuple(level) for level in bids]
        asks = [tuple(level) for level in asks]
        for count in range(len(bids) + 1):
            self.add(channel, instrument, seq, bids[:count], [])
        for count in range(1, len(asks) + 1):
            self.add(channel, instrument, seq, bids, asks[:count])

    def books(self, channel, instrument, segment, iseq):
        found = self.states.get((channel, instrument, segment, iseq), set())
        if iseq == 0:
            found = found | {EMPTY_BOOK}
        return found


class Versions:
    """Every state that one channel pair publishes for its instruments, in
    record order, with the datagram that carries it, and the restarts and
    starts of day that open a new epoch of the channel. A state left in a
    datagram that a reset discarded is kept as unpublished, because a
    snapshot can still show it."""

    def __init__(self):
        self.order = 0
        self.events = []
        self.event_datagrams = []
        self.history = {}
        self.keys = {}
        self.open = []
        self.landed = {}

    def add(self, instrument, datagram, good, iseq, rows, resync=False):
        history = self.history.setdefault(instrument, {"order": [], "datagram": [], "published": [],
                                                       "good": [], "iseq": [], "resync": []})
        position = len(history["order"])
        history["order"].append(self.order)
        history["datagram"].append(datagram)
        history["published"].append(True)
        history["good"].append(good)
        history["iseq"].append(iseq & stimulus.SEQ_MASK)
        history["resync"].append(resync)
        self.keys.setdefault((instrument, good, iseq & stimulus.SEQ_MASK, rows), []).append(position)
        self.open.append((instrument, position, datagram))
        self.landed.setdefault(datagram, []).append((instrument, position))
        self.order += 1

    def event(self, datagram, kind):
        self.events.append((self.order, datagram, kind))
        self.event_datagrams.append(datagram)
        self.order += 1

    def flush(self, datagram):
        for instrument, position, landed in self.open:
            if landed == datagram:
                self.history[instrument]["published"][position] = False
        self.open = []

    def unpublish(self, datagram):
        """A closed datagram that a flush retired unsent on both ports."""
        for instrument, position in self.landed.get(datagram, ()):
            self.history[instrument]["published"][position] = False

    def close(self, closed):
        self.open = [item for item in self.open if item[2] >= closed]

    def events_between(self, first, last):
        """True when a restart or start of day lies in datagrams first to last."""
        index = bisect.bisect_left(self.event_datagrams, first)
        return index < len(self.event_datagrams) and self.event_datagrams[index] <= last

    def check(self, instrument, position, iseq, rows, ahead=None):
        """None when a book held good at sequence iseq with these rows, by a
        member that has received the pair's datagrams up to position, is a
        state of the channel's current epoch or of a later one that the pair
        had begun by datagram ahead, or the next one (a snapshot can come
        ahead of the pair's restart or start of day), and misses none of the
        entries published up to there that it must apply. Otherwise the
        reason."""
        index = bisect.bisect_right(self.event_datagrams, position) - 1
        last = max(index + 1, bisect.bisect_right(self.event_datagrams, max(position, ahead or -1)) - 1)
        start = self.events[index][0] if index >= 0 else -1
        stop = self.events[last + 1][0] if last + 1 < len(self.events) else self.order + 1
        kind = self.events[index][2] if index >= 0 else "power-on"
        history = self.history.get(instrument, {"order": [], "datagram": [], "published": [],
                                                "good": [], "iseq": [], "resync": []})
        matched = None
        for candidate in reversed(self.keys.get((instrument, True, iseq, rows), [])):
            order = history["order"][candidate]
            if order < stop:
                if order > start:
                    matched = candidate + 1
                break
        if iseq == 0 and rows == EMPTY_BOOK:
            for event in self.events[max(index, 0):last + 1]:
                if event[2] == "start of day" and event[0] >= start:
                    matched = max(matched or 0, bisect.bisect_right(history["order"], event[0]))
        if matched is None:
            return ("a book that the pair has not published since its last %s (datagram %d)"
                    % (kind, self.events[index][1] if index >= 0 else 0))
        for later in range(matched, len(history["order"])):
            if history["datagram"][later] > position:
                break
            if not history["published"][later]:
                continue
            other = history["iseq"][later]
            # A complete resync batch is applied whatever its sequence, so a
            # book from before one is old even when its sequence is higher.
            if history["resync"][later]:
                return ("a book older than the resync batch at sequence %d in datagram %d"
                        % (other, history["datagram"][later]))
            if history["good"][later] and stimulus.seq_above(other, iseq):
                return "missed the entry at sequence %d in datagram %d" % (other, history["datagram"][later])
            if not history["good"][later] and not stimulus.seq_above(iseq, other):
                return ("the pair published its quarantine at sequence %d in datagram %d"
                        % (other, history["datagram"][later]))
        return None


class ExpectedDatagram:
    def __init__(self, entries, tags):
        self.entries = entries
        self.records = [(tag[1], tag[2]) for tag in tags if tag and tag[0] == "record"]
        self.operations = {tag[1] for tag in tags if tag and tag[0] == "op"}
        self.statuses = [(entry["Status"], entry["Instrument"], entry["InstrumentSeq"])
                         for entry in entries if "Status" in entry]

    def has_status(self, code):
        return any(status == code for status, _, _ in self.statuses)

    @property
    def restart(self):
        return len(self.statuses) == 1 and len(self.entries) == 1 \
            and self.statuses[0][0] == decoder.STATUS_ALL_QUARANTINED


def entries_match(payload, entries):
    if len(payload.entries) != len(entries):
        return False
    for seen, wanted in zip(payload.entries, entries):
        if "Status" in wanted:
            name = "InstrumentStatus"
        elif "Action" in wanted:
            name = "BookUpdate"
        else:
            name = "Trade"
        if seen.name != name or any(seen.values.get(key) != value for key, value in wanted.items()):
            return False
    return True


# ============================================================================
# Captures of one run
# ============================================================================

class Datagram:
    """One captured copy of a feed datagram. A copy of a power reset's first
    datagram carries its packet sequence in copy, and its key names that copy
    alone."""
    __slots__ = ("time", "payload", "pair", "feed", "ident", "copy", "key")

    def __init__(self, time_ns, payload, pair, feed, ident, copy=None):
        self.time = time_ns
        self.payload = payload
        self.pair = pair
        self.feed = feed
        self.ident = ident
        self.set_copy(copy)

    def set_copy(self, copy):
        self.copy = copy
        self.key = (self.pair, self.ident) if copy is None or self.pair == SNAPSHOT_PAIR \
            else (self.pair, self.ident, copy)


class Captures:
    """Feed datagrams of every port, each tied to the datagram it copies: the
    index of the case's datagram for a channel pair, and the power epoch and
    packet sequence for the snapshot pair."""

    def __init__(self, directory, expected, failures, plant=None):
        self.copies = {}
        self.skipped = {}
        self.sequence = {}
        self.power = [set() for _ in range(PAIRS)]
        self.power_resets = [[] for _ in range(PAIRS)]
        for pair in range(PAIRS):
            for feed in FEEDS:
                port = "%s%d" % (feed, pair)
                path = os.path.join(directory, "capture_%s.pcap" % port)
                if plant == "capture" and port == "B3":
                    path = os.path.join(directory, "capture_%s.pcap.planted" % port)
                if not os.path.isfile(path):
                    raise RunError("capture %s is missing" % path)
                frames = read_capture(path, port)
                counts = {}
                datagrams = recovery.feed_datagrams(frames, pair, counts)
                self.skipped[port] = counts.get("skipped", 0)
                self.copies[port] = datagrams

        self.first_seen = {}
        self.channel = [[] for _ in range(CHANNELS)]
        for pair in range(CHANNELS):
            for feed in FEEDS:
                port = "%s%d" % (feed, pair)
                self.channel[pair].extend(self.align_channel(port, pair, expected.datagrams[pair],
                                                             failures))
        self.snapshot = []
        for feed in FEEDS:
            self.snapshot.extend(self.align_snapshot(feed))
        self.all = sorted(self.snapshot + [item for pair in self.channel for item in pair],
                          key=lambda item: (item.time, item.feed, item.pair))
        for item in self.all:
            self.first_seen.setdefault((item.pair, item.ident), item.time)

        # closed datagrams that a flush retired unsent on both ports
        self.discarded = [[] for _ in range(CHANNELS)]
        for pair in range(CHANNELS):
            seen = [index for index in range(len(expected.datagrams[pair])) if (pair, index) in self.first_seen]
            for index in range(max(seen, default=-1)):
                if (pair, index) not in self.first_seen:
                    self.discarded[pair].append(index)
                    expected.versions[pair].unpublish(index)

    def align_channel(self, port, pair, expected, failures):
        """Copies in capture order against the case's datagrams. A copy equal to
        the one before it is a resend after a transmit reset. A number that
        jumps ahead skips the case's datagrams that a flush discarded, and a
        restart datagram under number 0 opens a power epoch, whose copies 0 to
        16 all stand for the case's restart datagram (or for consecutive
        restart datagrams of the case, where it has them)."""
        items = []
        index = -1
        previous = None
        copy = None
        phase = None
        for time_ns, payload in self.copies[port]:
            if previous is not None and payload == previous:
                items.append(Datagram(time_ns, payload, pair, port[0], index, copy))
                continue
            sequence = payload.sequence
            restart = restart_content(payload)
            if restart and copy is not None and sequence == copy + 1 and sequence < POWER_COPIES:
                # next copy of a power reset's first datagram
                copy = sequence
                if index + 1 < len(expected) and expected[index + 1].restart:
                    index += 1
                phase["indices"].add(index)
                phase["copies"] = sequence + 1
            elif restart and sequence == 0:
                # power reset: the queued datagrams before it were discarded
                self.end_phase(pair, port, phase, items)
                copy = 0
                found = next((candidate for candidate in range(index + 1, len(expected))
                              if expected[candidate].restart), None)
                if found is None:
                    failures.append("%s: restart datagram under packet 0 at %d ns has no restart datagram"
                                    " of the case after datagram %d" % (port, time_ns, index))
                    return items
                index = found
                phase = {"time": time_ns, "before": previous.sequence if previous is not None else None,
                         "indices": {index}, "copies": 1, "start": len(items)}
            else:
                phase = self.end_phase(pair, port, phase, items)
                copy = None
                step = 1 if previous is None else recovery.sequence_difference(sequence, previous.sequence)
                index += max(step, 1)
            if index >= len(expected) or not entries_match(payload, expected[index].entries):
                failures.append("%s: packet %d at %d ns is not the case's datagram %d"
                                % (port, sequence, time_ns, index))
                return items
            previous = payload
            items.append(Datagram(time_ns, payload, pair, port[0], index, copy))
            self.sequence[(pair, index)] = sequence
        self.end_phase(pair, port, phase, items)
        return items

    def end_phase(self, pair, port, phase, items):
        """A restart under number 0 with no copy after it is a release 1.3
        restart, not a power reset."""
        if phase is None:
            return None
        if phase["copies"] > 1:
            self.power[pair].update(phase["indices"])
            if port[0] == "A":
                self.power_resets[pair].append(phase)
        else:
            for item in items[phase["start"]:]:
                item.set_copy(None)
        return None

    def align_snapshot(self, feed):
        """The snapshot pair's datagrams keyed by power epoch and number. Its
        numbers go back only at a power reset, whose marks 0 to 16 are copies."""
        items = []
        epoch = -1
        previous = None
        copy = None
        starts = {}
        for time_ns, payload in self.copies["%s3" % feed]:
            if previous is not None and payload == previous:
                items.append(Datagram(time_ns, payload, SNAPSHOT_PAIR, feed, items[-1].ident, copy))
                continue
            sequence = payload.sequence
            restart = restart_content(payload)
            if previous is None or recovery.sequence_difference(sequence, previous.sequence) < 0:
                epoch += 1
                copy = 0 if restart and sequence == 0 else None
                starts[epoch] = {"time": time_ns, "epoch": epoch,
                                 "before": previous.sequence if previous is not None else None}
            elif restart and copy is not None and sequence == copy + 1 and sequence < POWER_COPIES:
                copy = sequence
            else:
                copy = None
            previous = payload
            items.append(Datagram(time_ns, payload, SNAPSHOT_PAIR, feed, (epoch, sequence), copy))

        # an epoch with a single mark under number 0 is a release 1.3 restart
        power = {item.ident[0] for item in items if item.copy}
        for item in items:
            if item.ident[0] not in power:
                item.set_copy(None)
        if feed == "A":
            self.power_resets[SNAPSHOT_PAIR] = [starts[epoch] for epoch in sorted(power)]
        return items


class RunError(Exception):
    pass


def sequence_difference(a, b):
    return arbitration.signed(a & 0xFFFFFFFF, b & 0xFFFFFFFF)


def held_since(member, channel, moment):
    """Entries held for the channel that arrived at or after moment. The
    member gives only its total, so its tracks are read here."""
    return sum(1 for track in member.channels[channel].tracks for item in track.held
               if item.time_ns >= moment)


def plant_lag(member, decode):
    """The member's lag correction removed: every pair's measured lag is
    kept at zero, so no datagram's time is corrected."""
    found = False
    for pair in range(PAIRS):
        arbiter = member.arbiter(pair)
        if hasattr(arbiter, "lag_ns"):
            arbiter.__class__ = type("NoLag" + arbiter.__class__.__name__, (arbiter.__class__,),
                                     {"lag_ns": property(lambda self: 0, lambda self, value: None)})
            found = True
    if not found:
        decode.fail("the lag plant found no feed lag (PairArbiter.lag_ns) in the member to remove")


def snapshot_position(payload):
    if restart_content(payload) or len(payload.entries) != 1:
        return None
    values = payload.entries[0].values
    return values.get("Channel"), values.get("Instrument")


# ============================================================================
# Events of the run
# ============================================================================

class RunEvents:
    """End of the simulation, the walk's skipped turns, every snapshot
    capture and every channel reset, in ns."""

    def __init__(self, path):
        self.end = None
        self.skips = []
        self.captures = {}
        self.resets = [[] for _ in range(CHANNELS)]
        if not os.path.isfile(path):
            raise RunError("event log %s is missing" % path)
        with open(path) as source:
            for line in source:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "T":
                    self.end = int(parts[1]) // 1000
                elif parts[0] == "W" and parts[5] == "0":
                    self.skips.append((int(parts[2]) // 1000, int(parts[3]), int(parts[4])))
                elif parts[0] == "P":
                    key = (int(parts[2]), int(parts[3]))
                    self.captures.setdefault(key, []).append(int(parts[1]) // 1000)
                elif parts[0] == "R" and parts[2].startswith("chan") and parts[3] == "1" and int(parts[1]):
                    self.resets[int(parts[2][4:])].append(int(parts[1]) // 1000)
        if self.end is None:
            raise RunError("event log %s has no end time" % path)
        for times in self.captures.values():
            times.sort()

    def capture_before(self, channel, instrument, time_ns):
        """Capture of the last snapshot of an instrument whose frame starts at time_ns."""
        times = self.captures.get((channel, instrument), [])
        index = bisect.bisect_left(times, time_ns)
        return times[index - 1] if index else None


# ============================================================================
# One decode
# ============================================================================

class Decode:
    """A member of the three channel pairs and the snapshot pair, offered the
    captured copies minus the removed datagrams and those before each pair's
    join time, and checked against the case's books and, decision by
    decision, against the arbitration rules of arbitration.py.

    shift moves the B feed of every pair later (positive) or earlier
    (negative) against A. one_feed names datagrams removed from one feed
    only, and silent a stretch of capture time in which one feed of a pair
    delivers nothing."""

    def __init__(self, plan, removed=(), join=None, shift=0, one_feed=None, silent=None, label=None):
        self.plan = plan
        self.removed = set(removed)
        self.join = join or {}
        self.shift = shift
        self.one_feed = dict(one_feed or {})
        self.silent = silent
        self.label = label
        self.failures = []
        self.failure_count = 0
        self.compared = 0
        self.windows = [[] for _ in range(CHANNELS)]
        self.taken = [[] for _ in range(CHANNELS)]
        self.sent_after = [None] * CHANNELS
        self.lost = None
        self.verdicts = {}
        self.position = [-1] * CHANNELS
        self.restarts = []
        self.pending = {}
        self.waived_checks = 0
        self.current_checks = 0
        self.entries = [[0] for _ in range(CHANNELS)]
        self.open = [[] for _ in range(CHANNELS)]
        self.recoveries_seen = 0
        self.hold = [0] * CHANNELS
        self.hold_from = [0] * CHANNELS
        self.applied_keys = set()
        self.step_judgements = {}
        self.step_span = {}
        self.diverged = set()
        self.unsettled = {}
        self.newest = {}
        self.overlapping = set()
        self.overlaps = []
        self.decisions_checked = 0
        self.decisions_equivalent = 0
        self.snapshot_checks = 0
        self.lag_decided = 0
        self.one_feed_gaps = [0] * PAIRS
        self.one_feed_unknowns = 0
        self.arbitration_hold_ns = 0
        self.arbitration_hold_entries = 0
        self.offered_item = None
        self.latest_applied = {}
        self.rules_latest = {}
        self.rules_before_restart = 0
        self.held_now = {pair: {} for pair in range(PAIRS)}
        self.arbitration_held = 0
        self.last_snapshot = {}
        self.synthesized = False
        self.channel_times = {}
        self.held_at_load = {}
        self.loaded_now = set()
        self.log_mark = 0
        self.held_loads = 0
        self.held_discards = 0
        self.deferred_loads = []

    def fail(self, text):
        self.failure_count += 1
        if len(self.failures) < FAILURES_KEPT:
            self.failures.append(text)

    # ------------------------------------------------------------------------
    # Offered datagrams
    # ------------------------------------------------------------------------
    def time_of(self, item):
        """Capture time of a copy at the member, with the B feed shifted."""
        if self.shift > 0 and item.feed == "B":
            return item.time + self.shift
        if self.shift < 0 and item.feed == "A":
            return item.time - self.shift
        return item.time

    def is_removed(self, item):
        if item.key in self.removed or (item.pair, item.ident) in self.removed:
            return True
        feed = self.one_feed.get(item.key, self.one_feed.get((item.pair, item.ident)))
        if feed == item.feed or (feed is not None and self.plan.plant == "both"):
            return True
        return self.is_silenced(item)

    def is_silenced(self, item):
        silent = self.silent
        return (silent is not None and item.pair == silent["pair"] and item.feed == silent["feed"]
                and silent["start_ns"] <= item.time < silent["end_ns"])

    def offered_items(self):
        items = []
        for item in self.plan.captures.all:
            time_ns = self.time_of(item)
            if self.is_removed(item):
                if restart_content(item.payload) and time_ns >= self.join.get(item.pair, 0) \
                        and (item.key in self.removed or (item.pair, item.ident) in self.removed):
                    self.pending.setdefault(item.pair, []).append((item.time, item.key))
                continue
            if time_ns < self.join.get(item.pair, 0):
                continue
            items.append((time_ns, item))
        items.sort(key=lambda entry: (entry[0], entry[1].feed, entry[1].pair))
        for pending in self.pending.values():
            pending.sort(key=lambda entry: entry[0])

        # datagrams lost on one feed only, for the gaps
        self.planned_idents = {}
        for item in self.plan.captures.all:
            if item.key in self.removed or (item.pair, item.ident) in self.removed:
                continue
            if item.key not in self.plan.twins:
                continue
            if self.one_feed.get(item.key, self.one_feed.get((item.pair, item.ident))) == item.feed \
                    or self.is_silenced(item):
                self.planned_idents.setdefault(item.pair, set()).add(item.ident)
        return items

    def planted_payload(self, item):
        plan = self.plan
        payload = item.payload
        pair = item.pair
        if pair == SNAPSHOT_PAIR:
            return payload
        if plan.plant == "status":
            payload = decoder.Payload(payload.sequence, payload.tid,
                                      [entry for entry in payload.entries if entry.name != "InstrumentStatus"
                                       or entry.values["Status"] != decoder.STATUS_QUARANTINED])
        elif plan.plant == "update" and item.ident == plan.last_update[pair]:
            entries = list(payload.entries)
            last = max(index for index, entry in enumerate(entries) if entry.name == "BookUpdate")
            payload = decoder.Payload(payload.sequence, payload.tid, entries[:last] + entries[last + 1:])
        elif plan.plant == "crash" and not self.taken[pair]:
            snapshot = next(copy.payload.entries[0] for copy in plan.captures.snapshot
                            if snapshot_position(copy.payload))
            payload = decoder.Payload(payload.sequence, payload.tid, payload.entries + [snapshot])
        return payload

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self):
        plan = self.plan
        self.member = make_member(0 if plan.plant == "window" else plan.w_ns, self.observe,
                                  0 if plan.plant == "allowance" else plan.t_ns, self)
        if plan.plant == "leak":
            self.plant_leak()
        if plan.plant == "lag":
            plant_lag(self.member, self)
        self.rules = arbitration.MemberRules(range(CHANNELS), plan.w_ns, plan.t_ns,
                                             snapshot_position=lambda item: snapshot_position(item.payload))
        offered = self.offered_items()
        first = {}
        for time_ns, item in offered:
            first.setdefault(item.pair, time_ns)
        self.hold_from = [max(first.get(channel, 0), first.get(SNAPSHOT_PAIR, 0)) for channel in range(CHANNELS)]
        self.offered_at = {}

        for time_ns, item in offered:
            self.step(time_ns, item)
        self.end = max([plan.end] + [time_ns for time_ns, _ in offered[-1:]])
        self.finish_step(self.end)
        for channel in range(CHANNELS):
            self.check_current(channel, range(stimulus.INSTRUMENTS), self.end, "end")
        self.offered = len(offered)
        self.check_one_feed()
        return self.summarize()

    def arbiters(self):
        return {pair: self.member.arbiter(pair) for pair in range(PAIRS)}

    def marks(self):
        return {pair: len(getattr(arbiter, "decisions", ())) for pair, arbiter in self.arbiters().items()}

    def step(self, time_ns, item):
        pair = item.pair
        payload = self.planted_payload(item)
        restart = restart_content(payload)
        window = pair != SNAPSHOT_PAIR and any(
            entry.name == "InstrumentStatus" and entry.values.get("Status") in
            (decoder.STATUS_ALL_QUARANTINED, decoder.STATUS_START_OF_DAY) for entry in payload.entries)
        self.offered_at[(pair, item.feed, payload.sequence)] = (time_ns, item)
        self.offered_item = item
        self.note_overlap(pair, item)
        if pair == SNAPSHOT_PAIR and snapshot_position(payload):
            self.last_snapshot[snapshot_position(payload)] = item

        # the rules first, so that the observer can read their judgement
        model_marks = {pair: len(rules.decisions) for pair, rules in self.rules.pairs.items()}
        judged = len(self.rules.judgements)
        applied = len(self.rules.applications)
        self.rules.offer(pair, time_ns, item.feed, payload.sequence, item, restart, window)
        self.step_judgements = {(judgement.channel, judgement.instrument): judgement
                                for judgement in self.rules.judgements[judged:]}
        self.step_span = {}
        self.rules_applied(self.rules.applications[applied:])
        self.check_deferred_loads()
        for rules_pair, arrival, verdict, now in self.rules.applications[applied:]:
            if rules_pair != SNAPSHOT_PAIR and arrival.item is not None:
                low, high = self.step_span.get(rules_pair, (arrival.item.ident, arrival.item.ident))
                self.step_span[rules_pair] = (min(low, arrival.item.ident), max(high, arrival.item.ident))
        self.note_held_at_load(self.rules.applications[applied:])

        marks = self.marks()
        expected = self.member.arbiter(pair).expected
        recoveries = len(self.member.recoveries)
        if pair == SNAPSHOT_PAIR:
            verdict = self.member.snapshot_datagram(time_ns, payload, item.feed)
        else:
            verdict = self.member.channel_datagram(pair, time_ns, payload, item.feed)
        decisions = self.new_decisions(marks, pair, time_ns, item, expected, verdict)
        self.compare(decisions, model_marks, time_ns)
        self.take(decisions, recoveries, time_ns)
        self.check_held_at_load(time_ns)

    def finish_step(self, time_ns):
        model_marks = {pair: len(rules.decisions) for pair, rules in self.rules.pairs.items()}
        judged = len(self.rules.judgements)
        applied = len(self.rules.applications)
        self.rules.advance(time_ns)
        self.rules_applied(self.rules.applications[applied:])
        self.step_judgements = {(judgement.channel, judgement.instrument): judgement
                                for judgement in self.rules.judgements[judged:]}
        self.step_span = {}
        self.offered_item = None
        self.check_deferred_loads()
        self.note_held_at_load(self.rules.applications[applied:])
        marks = self.marks()
        recoveries = len(self.member.recoveries)
        self.member.finish(time_ns)
        decisions = self.new_decisions(marks, None, time_ns, None, None, None)
        self.compare(decisions, model_marks)
        self.take(decisions, recoveries, time_ns)
        self.check_held_at_load(time_ns)

    def new_decisions(self, marks, pair, time_ns, item, expected, verdict):
        """The member's decisions of this step, by pair. A member that keeps
        none is judged by the verdicts it returns, and that is a failure."""
        found = {}
        for number, arbiter in self.arbiters().items():
            decisions = getattr(arbiter, "decisions", None)
            if decisions is None:
                if not self.synthesized:
                    self.synthesized = True
                    self.fail("the member keeps no decisions (PairArbiter.decisions), so each datagram is"
                              " judged by the verdict it returns")
                found[number] = []
                continue
            found[number] = list(decisions[marks[number]:])
        if self.synthesized and pair is not None:
            found[pair] = [{"time_ns": time_ns, "feed": item.feed, "sequence": item.payload.sequence,
                            "expected": expected, "verdict": verdict}]
        return found

    # ------------------------------------------------------------------------
    # Decisions against the rules
    # ------------------------------------------------------------------------
    def compare(self, decisions, model_marks, now=None):
        """Decisions are compared once settled, that is before the time of the
        datagram now offered, or all of them at the end. A hold expiry or
        deadline at a datagram's own time is processed after that datagram,
        and a member may do so within the same offer or at the next one."""
        for pair, found in decisions.items():
            pending = self.unsettled.setdefault(pair, ([], []))
            pending[0].extend(found)
            pending[1].extend(self.rules.pairs[pair].decisions[model_marks[pair]:])
            settled = []
            for index, side in enumerate(pending):
                settled.append([decision for decision in side if now is None or decision["time_ns"] < now])
                pending[index][:] = [decision for decision in side if now is not None and decision["time_ns"] >= now]
            found, wanted = settled
            if pair in self.diverged or not (found or wanted):
                continue
            self.decisions_checked += len(wanted)
            if canonical(found) == canonical(wanted):
                continue
            if effects(found) == effects(wanted):
                self.decisions_equivalent += 1
                continue
            self.diverged.add(pair)
            self.fail("pair %d: the member decided %s where the rules of section 10.2 give %s; the decisions"
                      " of this pair are not compared further"
                      % (pair, describe(found), describe(wanted)))

    # ------------------------------------------------------------------------
    # Datagrams applied
    # ------------------------------------------------------------------------
    def take(self, decisions, recoveries, time_ns):
        applied = []
        for pair, found in decisions.items():
            for decision in found:
                if "verdict" not in decision:
                    continue
                verdict = decision["verdict"]
                key = ("snapshot_" if pair == SNAPSHOT_PAIR else "") + verdict
                self.verdicts[key] = self.verdicts.get(key, 0) + 1
                origin = self.offered_at.get((pair, decision["feed"], decision["sequence"]))
                if origin is None:
                    self.fail("pair %d: the member decided on packet %d from feed %s, which was not offered"
                              % (pair, decision["sequence"], decision["feed"]))
                    continue
                held = self.held_now[pair]
                if verdict == arbitration.HELD:
                    held[decision["sequence"]] = origin
                    entries = sum(len(value[1].payload.entries) for value in held.values())
                    self.arbitration_hold_entries = max(self.arbitration_hold_entries, entries)
                    self.arbitration_held = max(self.arbitration_held, len(held))
                    continue
                if decision.get("released"):
                    held.pop(decision["sequence"], None)
                    self.arbitration_hold_ns = max(self.arbitration_hold_ns, decision["time_ns"] - origin[0])
                    if decision["time_ns"] - origin[0] > self.plan.t_ns:
                        self.fail("pair %d packet %d held from %d ns to %d ns, longer than T"
                                  % (pair, decision["sequence"], origin[0], decision["time_ns"]))
                if verdict == arbitration.LOST_RESTART:
                    held.clear()
                if verdict in arbitration.APPLIED:
                    applied.append((decision["time_ns"], pair, decision, origin[1]))
        applied.sort(key=lambda entry: entry[0])

        changed = {}
        for index, (moment, pair, decision, item) in enumerate(applied):
            self.applied_keys.add(item.key)
            if self.before_restart(pair, item, self.latest_applied):
                text = ("pair %d: packet %d sent at %d ns, before a power reset, applied at %d ns after"
                        " the member took a datagram sent after that reset"
                        % (pair, item.payload.sequence, item.time, moment))
                if item.key in self.overlapping:
                    self.overlaps.append(text)
                else:
                    self.fail(text)
            self.latest_applied[pair] = max(self.latest_applied.get(pair, 0), item.time)
            self.note_restart(pair, decision, item)
            if pair == SNAPSHOT_PAIR:
                position = snapshot_position(item.payload)
                if position and position[0] < CHANNELS:
                    changed.setdefault(position[0], set()).add(position[1])
                continue
            verdict = decision["verdict"]
            self.taken[pair].append(moment)
            self.sent_after[pair] = max(self.sent_after[pair] or 0, item.time)
            self.entries[pair].append(self.entries[pair][-1] + len(item.payload.entries))
            datagram = self.plan.expected.datagrams[pair][item.ident]
            opens = not self.windows[pair] or verdict in (arbitration.GAP, arbitration.LOST_RESTART,
                                                          arbitration.JOIN) \
                or datagram.has_status(decoder.STATUS_ALL_QUARANTINED) \
                or datagram.has_status(decoder.STATUS_START_OF_DAY)
            # Windows that open within W of the last one counted (a power
            # reset's copies) are counted once. Such a group spans less than
            # a cycle, so it discards at most one snapshot of an instrument.
            if opens and (not self.windows[pair] or moment - self.windows[pair][-1] >= self.plan.w_ns):
                self.windows[pair].append(moment)
            if verdict == arbitration.GAP and self.one_feed_loss(pair, decision, item):
                self.one_feed_gaps[pair] += 1
                self.one_feed_unknowns += sum(
                    1 for interval in self.member.recoveries[recoveries:]
                    if interval["channel"] == pair and interval.get("cause") == "gap")
            if item.ident > self.position[pair]:
                self.advance(pair, item.ident, moment)
            later = [entry for entry in applied[index + 1:] if entry[1] == pair]
            self.check_quarantine(pair, item, datagram, later)
        for pair in sorted({entry[1] for entry in applied if entry[1] != SNAPSHOT_PAIR}):
            self.check_hold(pair, time_ns)
        for channel, instruments in changed.items():
            self.check_current(channel, sorted(instruments), time_ns, "snapshot")

    def note_overlap(self, pair, item):
        """Two power cycles overlap where a datagram sent before a power reset
        arrives no more than 8 above the newest number of the new cycle that
        the member has been offered (Functional Specification, section 10.2,
        a listed residual case), and the later datagrams of that feed from
        before the reset follow it. Such a datagram, applied after the reset,
        is reported and not failed."""
        resets = self.plan.power_times[pair]
        since = [reset for reset in resets if reset <= item.time]
        if since:
            newest = self.newest.get((pair, since[-1]))
            if newest is None or sequence_difference(item.payload.sequence, newest) > 0:
                self.newest[(pair, since[-1])] = item.payload.sequence
        following = [reset for reset in resets if reset > item.time]
        if following:
            newest = self.newest.get((pair, following[0]))
            cycle = (pair, item.feed, following[0])
            if cycle in self.overlapping or (newest is not None
                                             and sequence_difference(item.payload.sequence, newest) <= COPY_WINDOW):
                self.overlapping.update((cycle, item.key))

    def before_restart(self, pair, item, latest):
        """True when a datagram sent before a power reset of its pair is applied
        after one sent after that reset."""
        return any(item.time < reset <= latest.get(pair, -1) for reset in self.plan.power_times[pair])

    def rules_applied(self, applications):
        """Datagrams from before a power reset that the rules themselves apply."""
        for pair, arrival, verdict, now in applications:
            item = arrival.item
            if item is None:
                continue
            if self.before_restart(pair, item, self.rules_latest):
                self.rules_before_restart += 1
            self.rules_latest[pair] = max(self.rules_latest.get(pair, 0), item.time)

    def one_feed_loss(self, pair, decision, item):
        """True when a gap's missing numbers hold a datagram removed from
        one feed only or silenced on one. Each missing number is the
        latest datagram of that number before the one that shows the gap,
        because numbers start again after a power reset."""
        planned = self.planned_idents.get(pair)
        expected = decision.get("expected")
        if not planned or expected is None:
            return False
        count = sequence_difference(decision["sequence"], expected)
        for offset in range(max(0, min(count, 256))):
            number = (expected + offset) & 0xFFFFFFFF
            if pair == SNAPSHOT_PAIR:
                ident = (item.ident[0], number)
            else:
                earlier = [ident for ident in self.plan.idents_by_number[pair].get(number, ()) if ident < item.ident]
                if not earlier:
                    continue
                ident = max(earlier)
            if ident in planned:
                return True
        return False

    def note_restart(self, pair, decision, item):
        """The verdict of the first datagram that the member takes after each
        removed restart."""
        pending = self.pending.get(pair)
        moment = item.time
        group = set()
        while pending and pending[0][0] < moment:
            group.add(pending.pop(0)[1])
        if not group:
            return
        # the later copy of a restart removed from both feeds is the same loss
        pending[:] = [entry for entry in pending if entry[1] not in group]
        predicted = self.rules.pairs[pair].decisions
        self.restarts.append({"pair": pair, "removed": sorted(str(key[1:]) for key in group),
                              "sequence": decision["sequence"], "expected": decision.get("expected"),
                              "verdict": decision["verdict"], "time_ns": decision["time_ns"],
                              "predicted": next((entry["verdict"] for entry in reversed(predicted)
                                                 if entry.get("sequence") == decision["sequence"]
                                                 and entry.get("verdict") in arbitration.APPLIED),
                                                None)})

    def advance(self, pair, ident, time_ns):
        """A new datagram of a channel pair applied. The instruments of every
        datagram up to it are checked against what the pair published."""
        previous = self.position[pair]
        self.position[pair] = ident
        datagrams = self.plan.expected.datagrams[pair]
        if self.plan.expected.versions[pair].events_between(previous + 1, ident):
            instruments = range(stimulus.INSTRUMENTS)
        else:
            instruments = sorted({entry["Instrument"] for number in range(previous + 1, ident + 1)
                                  for entry in datagrams[number].entries})
        self.check_current(pair, instruments, time_ns, "datagram")

    # ------------------------------------------------------------------------
    # Books
    # ------------------------------------------------------------------------
    def segment(self, channel, ident):
        return bisect.bisect_right(self.plan.sod_idents[channel], ident)

    def observe(self, channel, instrument, info):
        if info.get("kind") == "snapshot":
            self.loaded_now.add((channel, instrument))
        if info.get("state") != recovery.GOOD:
            return
        bids, asks, iseq = self.member.book(channel, instrument)
        seen = rows_key(bids, asks)
        time_ns = info["time_ns"]
        low = self.position[channel]
        high = max([low, self.step_span.get(channel, (low, low))[1]]
                   + [origin[1].ident for origin in self.held_now[channel].values()]
                   + ([self.offered_item.ident] if self.offered_item is not None
                      and self.offered_item.pair == channel else []))
        segments = range(self.segment(channel, low), self.segment(channel, high) + 1)
        allowed = set()
        for segment in segments:
            allowed |= self.plan.expected.books(channel, instrument, segment, iseq)
        following = self.plan.sod_idents[channel][segments[-1]:segments[-1] + 1]
        if seen not in allowed and following and info.get("kind") == "snapshot":
            arrival = self.plan.captures.first_seen.get((channel, following[0]))
            if arrival is not None and arrival - time_ns <= self.plan.w_ns + 2 * self.plan.t_ns:
                allowed |= self.plan.expected.books(channel, instrument, segments[-1] + 1, iseq)
        self.compared += 1
        if seen not in allowed:
            self.fail("channel %d instrument %d good at sequence %d at %d ns (%s) with a book that"
                      " the engine never had at that sequence" % (channel, instrument, iseq, time_ns,
                                                                  info.get("kind")))
        if info.get("kind") == "snapshot" and time_ns != self.plan.end:
            self.check_snapshot(channel, instrument, time_ns)

    # ------------------------------------------------------------------------
    # Held entries at a snapshot load
    # ------------------------------------------------------------------------
    def note_held_at_load(self, applications):
        """Corrected times of the channel datagrams that the rules apply, and
        the entries that the member holds for each instrument that the rules
        find a usable snapshot of in this step."""
        for pair, arrival, verdict, now in applications:
            if pair != SNAPSHOT_PAIR:
                self.channel_times[(pair, arrival.number & 0xFFFFFFFF)] = arrival.corrected
        self.loaded_now = set()
        self.log_mark = len(getattr(self.member, "log", ()))
        self.held_at_load = {}
        for (channel, instrument), judgement in self.step_judgements.items():
            if judgement.usable:
                track = self.member.channels[channel].tracks[instrument]
                self.held_at_load[(channel, instrument)] = (judgement, [item.pair_sequence for item in track.held])

    def check_held_at_load(self, time_ns):
        """At a snapshot load the entries held from datagrams that arrived
        more than W before the snapshot, by corrected times, are discarded
        and the others applied. An entry within 1 us of that limit may go
        either way. The member names what it discarded in its log."""
        logged = {}
        for record in getattr(self.member, "log", ())[self.log_mark:]:
            if len(record) == 5 and record[1] == "held_before_snapshot":
                key = (record[2], record[3])
                logged[key] = logged.get(key, 0) + record[4]
        for key, (judgement, sequences) in self.held_at_load.items():
            if key not in self.loaded_now or not sequences:
                continue
            self.held_loads += 1
            limit = judgement.arrival.corrected - self.plan.w_ns
            older = either = 0
            for sequence in sequences:
                corrected = self.channel_times.get((key[0], sequence & 0xFFFFFFFF))
                if corrected is None or abs(corrected - limit) < SNAPSHOT_TOLERANCE_NS:
                    either += 1
                elif corrected < limit:
                    older += 1
            found = logged.get(key, 0)
            self.held_discards += found
            if not older <= found <= older + either:
                self.fail("channel %d instrument %d loaded at %d ns from snapshot packet %d discarded %d of its %d"
                          " held entries, where %d arrived more than W before the snapshot and %d lie within"
                          " 1 us of that limit" % (key[0], key[1], time_ns, judgement.arrival.number, found,
                                                   len(sequences), older, either))

    def check_snapshot(self, channel, instrument, time_ns):
        """A snapshot made good is one that the rules of section 10.4 apply in
        this step and find usable, and it was not captured before a channel
        reset that the member has seen on the channel pair."""
        judgement = self.step_judgements.get((channel, instrument))
        self.snapshot_checks += 1
        item = judgement.arrival.item if judgement is not None else self.last_snapshot.get((channel, instrument))
        if judgement is None and self.rules.pairs[SNAPSHOT_PAIR].next_deadline() == (time_ns, 0):
            # A hold expiry at the offered datagram's own time is processed
            # after it, by the member within this offer or by the rules at
            # the next step, so the load is judged there.
            self.deferred_loads.append((channel, instrument, time_ns))
        elif judgement is None:
            if not self.diverged & {channel, SNAPSHOT_PAIR}:
                self.fail("channel %d instrument %d loaded from a snapshot at %d ns, in a step in which the"
                          " rules apply no snapshot of it" % (channel, instrument, time_ns))
        elif not judgement.usable and (judgement.margin is None or judgement.margin >= SNAPSHOT_TOLERANCE_NS):
            self.fail("channel %d instrument %d loaded at %d ns from snapshot packet %d (%s at %d ns), which the"
                      " rules of section 10.4 discard (%s%s)"
                      % (channel, instrument, time_ns, judgement.arrival.number, judgement.arrival.feed,
                         judgement.arrival.time, judgement.reason,
                         "" if judgement.margin is None else ", %d ns inside W" % judgement.margin))
        if item is None:
            return
        captured = self.plan.events.capture_before(channel, instrument, item.time)
        if captured is None:
            self.fail("channel %d instrument %d loaded from the snapshot at %d ns, which has no capture"
                      " line" % (channel, instrument, item.time))
            return
        for reset in self.plan.events.resets[channel]:
            if captured < reset < time_ns and self.sent_after[channel] is not None \
                    and self.sent_after[channel] > reset:
                self.fail("channel %d instrument %d made good at %d ns by a snapshot captured at %d ns,"
                          " before the channel reset at %d ns, after the member took a datagram of the pair"
                          " sent at %d ns" % (channel, instrument, time_ns, captured, reset,
                                              self.sent_after[channel]))
                return

    def check_deferred_loads(self):
        deferred, self.deferred_loads = self.deferred_loads, []
        for channel, instrument, time_ns in deferred:
            judgement = self.step_judgements.get((channel, instrument))
            if judgement is None or judgement.time != time_ns:
                if not self.diverged & {channel, SNAPSHOT_PAIR}:
                    self.fail("channel %d instrument %d loaded from a snapshot at %d ns by a hold expiry at"
                              " that time, which the rules do not apply at it" % (channel, instrument, time_ns))
            elif not judgement.usable and (judgement.margin is None or judgement.margin >= SNAPSHOT_TOLERANCE_NS):
                self.fail("channel %d instrument %d loaded at %d ns from snapshot packet %d (%s at %d ns), which"
                          " the rules of section 10.4 discard (%s)"
                          % (channel, instrument, time_ns, judgement.arrival.number, judgement.arrival.feed,
                             judgement.arrival.time, judgement.reason))

    def check_current(self, channel, instruments, time_ns, moment):
        """Every instrument held good is in a state that the pair has
        published in its current epoch, and misses no entry it must apply."""
        position = self.position[channel]
        versions = self.plan.expected.versions[channel]
        for instrument in instruments:
            if self.member.state(channel, instrument) != recovery.GOOD:
                continue
            if position < 0:
                # a good book before the member took any datagram of its pair
                self.waived_checks += 1
                self.fail("channel %d instrument %d good at %d ns (%s) before the member took a datagram"
                          " of its pair, so it is not checked" % (channel, instrument, time_ns, moment))
                continue
            bids, asks, iseq = self.member.book(channel, instrument)
            self.current_checks += 1
            problem = versions.check(instrument, position, iseq, rows_key(bids, asks),
                                     self.plan.published_by(channel, time_ns))
            if problem:
                self.fail("channel %d instrument %d good at sequence %d at %d ns (%s, after datagram %d)"
                          " with %s" % (channel, instrument, iseq, time_ns, moment, position, problem))

    def check_quarantine(self, pair, item, datagram, later):
        """An instrument whose quarantined status was just applied is not good
        at or below the status's sequence, unless a datagram applied after it
        in the same step carries an entry of the instrument."""
        touched = {entry["Instrument"] for _, _, _, other in later
                   for entry in self.plan.expected.datagrams[pair][other.ident].entries}
        for status, instrument, iseq in datagram.statuses:
            if status != decoder.STATUS_QUARANTINED or instrument in touched:
                continue
            if self.member.state(pair, instrument) != recovery.GOOD:
                continue
            held = self.member.book(pair, instrument)[2]
            if not stimulus.seq_above(held, iseq):
                self.fail("channel %d instrument %d good at sequence %d after its quarantined status"
                          " at %d (%d ns)" % (pair, instrument, held, iseq, item.time))

    # ------------------------------------------------------------------------
    # One-feed losses
    # ------------------------------------------------------------------------
    def check_one_feed(self):
        """With a skew up to T every datagram removed from one feed only, or
        silenced on one, is taken from the other feed, and no gap holds one."""
        planned = [item for item in self.plan.captures.all if item.key not in self.removed
                   and (item.pair, item.ident) not in self.removed and item.key in self.plan.twins
                   and (self.one_feed.get(item.key, self.one_feed.get((item.pair, item.ident))) == item.feed
                        or self.is_silenced(item))]
        self.one_feed_planned = len({item.key for item in planned})
        missed = sorted({item.key for item in planned if item.key not in self.applied_keys
                         and item.copy is None}, key=str)
        self.one_feed_missed = len(missed)
        if abs(self.shift) > self.plan.t_ns:
            return
        if missed:
            self.fail("%d datagrams lost on one feed only at a skew of %d ns were never taken from the other"
                      " feed, the first %s" % (len(missed), self.shift, missed[0]))
        gaps = sum(self.one_feed_gaps)
        if gaps or self.one_feed_unknowns:
            self.fail("%d gaps (%s by pair) from datagrams lost on one feed only at a skew of %d ns, which"
                      " made %d instruments unknown" % (gaps, "/".join(map(str, self.one_feed_gaps)),
                                                        self.shift, self.one_feed_unknowns))

    # ------------------------------------------------------------------------
    # Hold
    # ------------------------------------------------------------------------
    def check_hold(self, channel, time_ns):
        """The entries held for a channel are at most those taken since its
        earliest open unknown interval, and the largest count of those that
        arrived after the later of the two joins is kept for its bound."""
        member = self.member
        for interval in member.recoveries[self.recoveries_seen:]:
            self.open[interval["channel"]].append(interval)
        self.recoveries_seen = len(member.recoveries)
        intervals = [interval for interval in self.open[channel]
                     if interval["recovered_ns"] is None and "end_ns" not in interval]
        self.open[channel] = intervals
        held = member.held(channel)
        if intervals:
            since = min(interval["unknown_ns"] for interval in intervals)
            index = bisect.bisect_left(self.taken[channel], since)
            taken = self.entries[channel][-1] - self.entries[channel][index]
        else:
            since, taken = None, 0
        if held > taken and since is None:
            self.fail("channel %d holds %d entries at %d ns with no instrument unknown"
                      % (channel, held, time_ns))
        elif held > taken:
            self.fail("channel %d holds %d entries at %d ns, more than the %d taken since its earliest open"
                      " unknown interval began at %d ns" % (channel, held, time_ns, taken, since))
        if held > self.hold[channel]:
            self.hold[channel] = max(self.hold[channel], held_since(member, channel, self.hold_from[channel]))

    def plant_leak(self):
        """The member's count of held entries is never lowered on release."""
        member = self.member
        release = member._release

        def leaky(state, number):
            items = release(state, number)
            state.held += len(items)
            return items
        member._release = leaky

    def losses(self, channel, instrument, start, end):
        """Snapshots of the instrument that the member never applied, or that
        the walk skipped, and windows opened on its channel after the start
        of an unknown interval."""
        if self.lost is None:
            self.lost = {}
            for item in self.plan.captures.snapshot:
                if item.key in self.applied_keys:
                    continue
                position = snapshot_position(item.payload)
                if position:
                    self.lost.setdefault(position, {})
                    moment = self.time_of(item)
                    self.lost[position][item.key] = min(self.lost[position].get(item.key, moment), moment)
            for moment, skip_channel, skip_instrument in self.plan.skips:
                self.lost.setdefault((skip_channel, skip_instrument), {})[("skip", moment)] = moment
        lost = sum(1 for moment in self.lost.get((channel, instrument), {}).values() if start < moment <= end)
        windows = sum(1 for moment in self.windows[channel] if start < moment <= end)
        return lost, windows

    def summarize(self):
        plan = self.plan
        recovered = 0
        worst = None
        at_end = 0
        # The member holds no base before it has joined the snapshot pair too.
        joined = self.join.get(SNAPSHOT_PAIR, 0)
        extra = plan.w_ns + 2 * plan.t_ns
        longest = [plan.cycle_ns + extra] * CHANNELS
        for item in self.member.recoveries:
            channel, instrument = item["channel"], item["instrument"]
            start, finish = max(item["unknown_ns"], joined), item.get("recovered_ns")
            if finish is not None and finish <= start:
                recovered += 1
                continue
            end = self.end if finish is None else finish
            lost, windows = self.losses(channel, instrument, start, end)
            windows += item.get("breaks", 0)
            bound = (1 + lost + windows) * plan.cycle_ns + extra
            longest[channel] = max(longest[channel], bound)
            if finish is None:
                if end - start >= bound:
                    self.fail("channel %d instrument %d unknown from %d ns to the end of the capture"
                              " at %d ns, beyond its bound of %d ns (%d lost, %d windows and breaks, cause %s)"
                              % (channel, instrument, start, end, bound, lost, windows, item.get("cause")))
                else:
                    at_end += 1
                continue
            recovered += 1
            took = finish - start
            if worst is None or took > worst[0]:
                worst = (took, channel, instrument, item.get("cause"), bound)
            if took > bound:
                self.fail("channel %d instrument %d unknown for %d ns from %d ns, beyond its bound of"
                          " %d ns (%d lost, %d windows and breaks, cause %s)" % (channel, instrument, took, start,
                                                                    bound, lost, windows, item.get("cause")))
        for channel in range(CHANNELS):
            for instrument in range(stimulus.INSTRUMENTS):
                if self.member.state(channel, instrument) == recovery.GOOD:
                    self.observe(channel, instrument, {"state": recovery.GOOD, "time_ns": plan.end,
                                                      "kind": "end"})

        # hold against 4 M entries a second over the longest bound of the channel
        rate = HOLD_ENTRIES_PER_US / (1000.0 if plan.plant == "hold" else 1.0)
        holds = []
        for channel in range(CHANNELS):
            limit = math.ceil(rate * longest[channel] / 1000)
            holds.append((self.hold[channel], limit, channel))
            if self.hold[channel] > limit:
                self.fail("channel %d held %d entries after the later of its two joins, above %d, which is"
                          " %g entries a us over its longest bound of %d ns"
                          % (channel, self.hold[channel], limit, rate, longest[channel]))
        hold, limit, hold_channel = max(holds, key=lambda item: (item[0], -item[1]))
        shown = [item for item in self.restarts if item["verdict"] == item["predicted"]
                 and item["verdict"] in ("gap", "lost_restart")]
        self.lag_decided = sum(1 for judgement in self.rules.judgements if judgement.lag_decides)
        largest = getattr(self.member, "largest_hold", {})
        return {"passed": not self.failure_count, "failures": self.failures,
                "hold": hold, "hold_bound": limit, "hold_channel": hold_channel,
                "restarts": self.restarts, "restarts_removed": len(self.restarts),
                "restarts_shown": len(shown),
                "lost_restarts": sum(1 for item in shown if item["verdict"] == "lost_restart"),
                "current_checks": self.current_checks, "waived_checks": self.waived_checks,
                "failure_count": self.failure_count, "offered": self.offered,
                "compared": self.compared, "recovered": recovered,
                "worst_recovery_ns": None if worst is None else worst[0],
                "worst_recovery_bound_ns": None if worst is None else worst[4],
                "worst_instrument": None if worst is None else "%d/%d %s" % worst[1:4],
                "unknown_at_end": at_end, "verdicts": self.verdicts,
                "largest_hold": max(largest.values(), default=0),
                "decisions_checked": self.decisions_checked, "decisions_equivalent": self.decisions_equivalent,
                "decisions_diverged": sorted(self.diverged), "snapshot_checks": self.snapshot_checks,
                "snapshots_judged": len(self.rules.judgements), "lag_decided": self.lag_decided,
                "arbitration_hold_ns": self.arbitration_hold_ns,
                "arbitration_hold_entries": self.arbitration_hold_entries,
                "arbitration_hold": self.arbitration_held,
                "rules_before_restart": self.rules_before_restart, "overlaps": self.overlaps,
                "skew_ns": self.shift, "one_feed_planned": self.one_feed_planned,
                "one_feed_removed": len(self.one_feed), "silent": self.silent,
                "one_feed_missed": self.one_feed_missed, "one_feed_gaps": list(self.one_feed_gaps),
                "one_feed_unknowns": self.one_feed_unknowns, "both_removed": len(self.removed),
                "held_loads": self.held_loads, "held_discards": self.held_discards}


def merged(decisions):
    """A datagram held when offered and released at its own arrival time
    (a hold expiry at that time, which is processed after the datagram)
    stands as one decision with the verdict of its release, the way a member
    that settles the hold within the same offer records it."""
    released = {(decision["time_ns"], decision["feed"], decision["sequence"]): decision
                for decision in decisions if decision.get("released")}
    held = {(decision["time_ns"], decision["feed"], decision["sequence"]) for decision in decisions
            if decision.get("verdict") == arbitration.HELD and not decision.get("released")}
    result = []
    for decision in decisions:
        key = (decision["time_ns"], decision.get("feed"), decision.get("sequence"))
        if key not in held or key not in released:
            result.append(decision)
        elif not decision.get("released"):
            result.append(dict(decision, verdict=released[key]["verdict"]))
    return result


def canonical(decisions):
    """Decisions as comparable tuples, in order within each time."""
    items = []
    for decision in merged(decisions):
        if "event" in decision:
            items.append((decision["time_ns"], 0, decision["feed"], decision["event"]))
        else:
            items.append((decision["time_ns"], 1, decision["feed"], decision["sequence"] & 0xFFFFFFFF,
                          decision.get("expected"), decision["verdict"], bool(decision.get("released"))))
    return sorted(items, key=str)


def effects(decisions):
    """What the decisions do, whichever copy of a number is applied: the
    numbers applied with their verdict and the number expected before, the
    feeds going down, and the verdict of every copy that is not applied.
    When a feed passes a held number, the held copy may be released as the
    gap and the passing copy discarded, or the passing copy taken as the gap
    and the held one dropped. The two differ only in which copy is named."""
    applied = []
    other = []
    for decision in merged(decisions):
        if "event" in decision:
            other.append((decision["time_ns"], decision["feed"], decision["event"]))
            continue
        key = (decision["time_ns"], decision["sequence"] & 0xFFFFFFFF)
        if decision["verdict"] in arbitration.APPLIED:
            applied.append(key + (decision["verdict"], decision.get("expected")))
        elif not decision.get("released"):
            other.append((decision["time_ns"], decision["feed"], decision["sequence"] & 0xFFFFFFFF,
                          decision["verdict"]))
    numbers = {(entry[0], entry[1]) for entry in applied}
    other = [entry for entry in other if len(entry) == 3 or entry[3] != arbitration.DUPLICATE
             or (entry[0], entry[2]) not in numbers]
    return sorted(applied, key=str), sorted(other, key=str)


def describe(decisions):
    if not decisions:
        return "nothing"
    parts = []
    for decision in decisions[:6]:
        if "event" in decision:
            parts.append("%s %s at %d" % (decision["feed"], decision["event"], decision["time_ns"]))
        else:
            parts.append("%s%s %d %s (e %s) at %d" % ("released " if decision.get("released") else "",
                                                      decision["feed"], decision["sequence"],
                                                      decision["verdict"], decision.get("expected"),
                                                      decision["time_ns"]))
    return "[" + "; ".join(parts) + ("; ..." if len(decisions) > 6 else "") + "]"


def make_member(w_ns, observer, t_ns, decode):
    """The member under test, with the allowance T where it takes one."""
    try:
        return recovery.RecoveringMember(channels=tuple(range(CHANNELS)), w_ns=w_ns, observer=observer,
                                         t_ns=t_ns)
    except TypeError:
        decode.fail("the member takes no arbitration allowance (t_ns)")
        return recovery.RecoveringMember(channels=tuple(range(CHANNELS)), w_ns=w_ns, observer=observer)


# ============================================================================
# One run
# ============================================================================

class Plan:
    """What every decode of one run shares."""

    def __init__(self, name, case, directory, seed, cycle_ns, w_ns, failures, plant=None):
        self.name = name
        self.seed = seed
        self.plant = plant
        self.cycle_ns = 100_000 if plant == "cycle" else cycle_ns
        self.w_ns = w_ns
        self.t_ns = T_NS
        self.expected = Expected(case)
        if plant == "book":
            self.expected.states = {key: {(((bids[0][0], bids[0][1] + 1),) + bids[1:], asks) if bids
                                          else (bids, asks) for bids, asks in books}
                                    for key, books in self.expected.states.items()}
        self.case = case
        self.captures = Captures(directory, self.expected, failures, plant)
        self.snapshot_of = {item.ident: snapshot_position(item.payload) for item in self.captures.snapshot}
        self.events = RunEvents(os.path.join(directory, "events.log"))
        self.end, self.skips = self.events.end, self.events.skips
        if self.captures.snapshot and not self.events.captures:
            failures.append("the event log has no snapshot capture lines (P), so no snapshot is"
                            " checked against the resets before it")

        # last captured datagram of each channel pair with a BookUpdate entry
        self.last_update = [max((index for index, datagram in enumerate(self.expected.datagrams[channel])
                                 if (channel, index) in self.captures.first_seen
                                 and any("Action" in entry for entry in datagram.entries)), default=-1)
                            for channel in range(CHANNELS)]

        # start-of-day datagrams, first copy of each
        self.sod_times = []
        for channel in range(CHANNELS):
            times = sorted(self.captures.first_seen[(channel, index)]
                           for index, datagram in enumerate(self.expected.datagrams[channel])
                           if datagram.has_status(decoder.STATUS_START_OF_DAY)
                           and (channel, index) in self.captures.first_seen)
            wanted = self.expected.segment_count[channel]
            if len(times) != wanted:
                failures.append("channel %d: %d start-of-day datagrams captured, the case has %d"
                                % (channel, len(times), wanted))
            self.sod_times.append(times)
        self.sent = [sorted((moment, ident) for (number, ident), moment in self.captures.first_seen.items()
                            if number == channel) for channel in range(CHANNELS)]
        self.power_times = [sorted(phase["time"] for phase in self.captures.power_resets[pair]
                                   if phase["before"] is not None) for pair in range(PAIRS)]
        self.pair_start = {}
        feeds = {}
        for item in self.captures.all:
            self.pair_start.setdefault(item.pair, item.time)
            feeds.setdefault(item.key, set()).add(item.feed)
            feeds.setdefault((item.pair, item.ident), set()).add(item.feed)
        self.idents_by_number = [{} for _ in range(CHANNELS)]
        for channel in range(CHANNELS):
            for item in self.captures.channel[channel]:
                found = self.idents_by_number[channel].setdefault(item.payload.sequence, [])
                if item.ident not in found:
                    found.append(item.ident)
        # datagrams captured on both feeds, the only ones that a one-feed loss can take
        self.twins = {key for key, found in feeds.items() if len(found) == 2}
        self.one_feed_kinds = {}
        self.sod_idents = [[index for index, datagram in enumerate(self.expected.datagrams[channel])
                            if datagram.has_status(decoder.STATUS_START_OF_DAY)] for channel in range(CHANNELS)]

    def published_by(self, channel, time_ns):
        """The last datagram of the channel pair captured at or before time_ns."""
        index = bisect.bisect_right(self.sent[channel], (time_ns, 1 << 62)) - 1
        return self.sent[channel][index][1] if index >= 0 else -1

    def rng(self, *labels):
        return random.Random(":".join(str(label) for label in (self.seed, self.name) + labels))

    # ------------------------------------------------------------------------
    # Join times
    # ------------------------------------------------------------------------
    def join_times(self):
        """Each pair is joined at one of its captured datagrams, drawn from
        the run's seed."""
        join = {}
        for pair in range(PAIRS):
            times = sorted({item.time for item in self.captures.all if item.pair == pair})
            if times:
                join[pair] = self.rng("join", pair).choice(times)
        return join

    def late_join_times(self, shift=0):
        """Every pair joined at the channel datagram that carries the record
        named by the case's late_join note, or None without such a note. With
        a skew the join is at the earlier copy of that datagram."""
        notes = [item for item in self.case.get("injections", []) if item["kind"] == "late_join"]
        if not notes:
            return None
        channel, index = notes[0]["channel"], notes[0]["index"]
        idents = [ident for ident, datagram in enumerate(self.expected.datagrams[channel])
                  if any(record[0] == index for record in datagram.records)]
        if not idents:
            raise RunError("late_join: no datagram of channel %d carries record %d" % (channel, index))
        times = [item.time + (shift if item.feed == "B" and shift > 0 else 0)
                 + (-shift if item.feed == "A" and shift < 0 else 0)
                 for item in self.captures.channel[channel] if item.ident == idents[0]]
        if not times:
            raise RunError("late_join: datagram %d of channel %d was not captured" % (idents[0], channel))
        return {pair: min(times) for pair in range(PAIRS)}

    # ------------------------------------------------------------------------
    # Removed datagrams
    # ------------------------------------------------------------------------
    def channel_candidates(self, channel, kind):
        captured = {index for index in range(len(self.expected.datagrams[channel]))
                    if (channel, index) in self.captures.first_seen}
        messages = self.case["channels"][channel]["messages"]
        found = []
        for index, datagram in enumerate(self.expected.datagrams[channel]):
            # a datagram with none captured after it is a loss that no member can see
            if index not in captured or index >= max(captured):
                continue
            spans = [(record, messages[message]) for record, message in datagram.records
                     if message is not None and message < len(messages)]
            if kind == "message_first":
                hit = any(record == span[0] for record, span in spans)
            elif kind == "message_middle":
                hit = any(span[0] < record < span[1] for record, span in spans)
            elif kind == "message_last":
                hit = any(record == span[1] for record, span in spans)
            elif kind == "quarantined":
                hit = datagram.has_status(decoder.STATUS_QUARANTINED)
            elif kind == "resync":
                hit = "resync" in datagram.operations
            elif kind in ("channel_restart", "near_restart", "late_restart"):
                distance = self.restart_distance(channel, index)
                hit = (datagram.restart and index not in self.captures.power[channel] and distance is not None
                       and (kind == "channel_restart" or (distance > COPY_WINDOW + 1) == (kind == "late_restart")))
            elif kind == "start_of_day":
                hit = datagram.has_status(decoder.STATUS_START_OF_DAY)
            else:
                hit = False
            if hit:
                found.append(index)
        if kind == "start_of_day" and len(found) > 1:
            # a start of day in mid-traffic is preferred to the opening one
            found = found[1:]
        return found

    def restart_distance(self, channel, index):
        """Datagrams of the case from the pair's previous restart datagram to
        this one, None for the first."""
        datagrams = self.expected.datagrams[channel]
        previous = next((earlier for earlier in range(index - 1, -1, -1) if datagrams[earlier].restart), None)
        return None if previous is None else index - previous

    def removal_ways(self, kind):
        """(label, removed) of each decode of one kind."""
        if kind == "power_restart":
            return self.power_removals()
        removed = self.removals(kind)
        return [("removed_" + kind, removed)] if removed else []

    def power_removals(self):
        """Copies 0 to k of the first datagram of every pair after each power
        reset that follows captured datagrams, for each k of POWER_CUTS. A k
        whose copy k + 1 the member would take as a copy is the residual case
        and is reported instead."""
        ways = []
        self.residual = []
        for cut in POWER_CUTS:
            removed, residual = self.power_keys(cut)
            if residual and self.plant != "residual":
                self.residual.append("copies 0 to %d: %s" % (cut, ", ".join(residual)))
            elif removed:
                ways.append(("removed_power_restart_%d" % cut, sorted(removed, key=str)))
        return ways

    def power_keys(self, cut, keep_residual=False, others=()):
        """Keys of copies 0 to cut after every power reset, and the resets at
        which that removal is the residual case. A feed that is up with L as
        its highest number takes a new number n as a lost restart only when
        n is more than 8 below L, so copy cut + 1 falls in the residual case
        from L - 8 up to L. L is the number of the last datagram before the
        reset that is not among the others removed with it."""
        removed = set()
        residual = []
        others = set(others)
        for pair in range(PAIRS):
            items = self.captures.snapshot if pair == SNAPSHOT_PAIR else self.captures.channel[pair]
            for phase in self.captures.power_resets[pair]:
                if phase["before"] is None:
                    continue
                kept = [item.payload.sequence for item in items if item.feed == "A" and item.time < phase["time"]
                        and item.key not in others and (item.pair, item.ident) not in others]
                if not kept:
                    continue
                below = arbitration.signed(kept[-1], cut + 1)
                if 0 <= below <= arbitration.RESEND_DEPTH:
                    residual.append("pair %d after packet %d" % (pair, phase["before"]))
                    if self.plant != "residual" and not keep_residual:
                        continue
                if pair == SNAPSHOT_PAIR:
                    removed.update(item.key for item in items if item.ident[0] == phase["epoch"]
                                   and item.copy is not None and item.copy <= cut)
                else:
                    removed.update(item.key for item in items if item.ident in phase["indices"]
                                   and item.copy is not None and item.copy <= cut)
        return removed, residual

    def removals(self, kind, salt=()):
        """(channel or pair, identity) of the datagrams removed for one kind,
        drawn with the salt labels, which the plain decodes leave empty."""
        removed = []
        if kind == "snapshot_mark":
            power = {item.ident[0] for item in self.captures.snapshot if item.copy is not None and item.copy >= 1}
            first = min((item.ident for item in self.captures.snapshot), default=None)
            marks = sorted({item.ident for item in self.captures.snapshot
                            if restart_content(item.payload) and item.ident != first
                            and not (item.copy is not None and item.ident[0] in power)})
            if marks:
                removed.append((SNAPSHOT_PAIR, self.rng(*salt, kind).choice(marks)))
            return removed
        if kind == "snapshot":
            return self.snapshot_removals()
        if kind.startswith("span_"):
            return self.span_removals(kind, salt)
        for channel in range(CHANNELS):
            found = self.channel_candidates(channel, kind)
            if kind in ("near_restart", "late_restart"):
                removed.extend((channel, index) for index in found)
            elif found:
                removed.append((channel, self.rng(*salt, kind, channel).choice(found)))
        return removed

    def span_removals(self, kind, salt=()):
        """The first, a middle or the last datagram of an engine message that
        spans three datagrams or more, one message drawn per channel."""
        removed = []
        for channel in range(CHANNELS):
            datagrams = self.expected.datagrams[channel]
            captured = [index for index in range(len(datagrams))
                        if (channel, index) in self.captures.first_seen]
            spans = {}
            for index, datagram in enumerate(datagrams):
                for _, message in datagram.records:
                    spans.setdefault(message, set()).add(index)
            messages = sorted(message for message, indices in spans.items()
                              if max(indices) - min(indices) >= 2 and captured and max(indices) < captured[-1]
                              and all((channel, index) in self.captures.first_seen
                                      for index in range(min(indices), max(indices) + 1)))
            if not messages:
                continue
            indices = spans[self.rng(*salt, "span", channel).choice(messages)]
            if kind == "span_first":
                removed.append((channel, min(indices)))
            elif kind == "span_last":
                removed.append((channel, max(indices)))
            else:
                middle = list(range(min(indices) + 1, max(indices)))
                removed.append((channel, self.rng(*salt, kind, channel).choice(middle)))
        return removed

    def snapshot_removals(self):
        """A datagram that carries an update is removed, so the channel turns
        unknown at the next datagram, and then the first snapshot after the
        window of each instrument that the case touches on the channel."""
        removed = []
        for channel in range(CHANNELS):
            order = sorted((time_ns, index) for (pair, index), time_ns in self.captures.first_seen.items()
                           if pair == channel)
            trigger = None
            for (time_ns, index), following in zip(order, order[1:]):
                if self.expected.datagrams[channel][index].records and following[0] > time_ns:
                    trigger = (index, following[0])
                    break
            if trigger is None:
                continue
            wanted = set(self.expected.touched[channel])
            lost = []
            for item in self.captures.snapshot:
                position = snapshot_position(item.payload)
                if item.time > trigger[1] + self.w_ns and position and position[0] == channel \
                        and position[1] in wanted:
                    wanted.discard(position[1])
                    lost.append((SNAPSHOT_PAIR, item.ident))
            if lost:
                removed.append((channel, trigger[0]))
                removed.extend(lost)
        return removed


    # ------------------------------------------------------------------------
    # Path skew
    # ------------------------------------------------------------------------
    def skew_draws(self, count):
        """Skews of B against A, in turn B later and B earlier, up to T and
        above T up to 2T."""
        rng = self.rng("skew")
        draws = []
        for index in range(count):
            sign, low, high = SKEW_CLASSES[index % len(SKEW_CLASSES)]
            if self.plant == "draws":
                low, high = 0, self.t_ns
            draws.append(sign * rng.randint(low, high))
        return draws

    def skew_ways(self, index, skew):
        """(label, options) of the two decodes of one skew: datagrams of
        every kind removed from one feed only with one feed of a pair silent
        for a stretch, and datagrams of every kind removed from both feeds."""
        silent, constellation = self.silent_stretch(index, skew)
        one_feed = self.one_feed_plan(index, silent, constellation)
        both = set()
        for kind in KINDS:
            if kind != "power_restart":
                both.update(self.removals(kind, ("both", index)))
        both.update(self.power_keys(POWER_CUTS[index % len(POWER_CUTS)], others=both)[0])
        return [("skew%d" % index, {"shift": skew, "one_feed": one_feed, "silent": silent,
                                    "removed": constellation}),
                ("skew%d_both" % index, {"shift": skew, "removed": sorted(both, key=str)})]

    def one_feed_plan(self, index, silent, constellation):
        """Datagrams of every kind, each removed from a feed drawn for it. None
        lies in the first 2T + 20 us of its pair, where the later feed has
        not yet delivered, near the silent stretch of its pair or next to the
        datagram removed from both feeds. Losses on opposite feeds of a pair
        may lie side by side, because a gap waits T beside a down feed."""
        plan = {}
        kinds = {}
        near = {(key[0], key[1] + offset) for key in constellation for offset in range(-2, 3)}
        for kind in KINDS:
            if kind == "power_restart":
                keys = self.power_keys(POWER_CUTS[index % len(POWER_CUTS)], keep_residual=True)[0]
            else:
                keys = self.removals(kind, ("one", index))
            for key in sorted(keys, key=str):
                pair = key[0]
                moment = self.captures.first_seen.get((pair, key[1]))
                if key not in self.twins:
                    continue
                if moment is None or moment < self.pair_start[pair] + 2 * self.t_ns + 20_000:
                    continue
                # a datagram just before a power reset that is lost on the
                # earlier feed reaches the later one after the restart, and
                # the rules discard it as from before the restart
                if any(0 <= phase["time"] - moment < 2 * self.t_ns + 20_000
                       for phase in self.captures.power_resets[pair] if phase["before"] is not None):
                    continue
                if silent is not None and pair == silent["pair"] \
                        and silent["start_ns"] - 3 * self.t_ns <= moment < silent["end_ns"] + 3 * self.t_ns:
                    continue
                if pair != SNAPSHOT_PAIR and (pair, key[1]) in near:
                    continue
                if key in plan:
                    continue
                plan[key] = self.rng("feed", index, str(key)).choice(FEEDS)
                kinds[kind] = kinds.get(kind, 0) + 1
        self.one_feed_kinds[index] = kinds
        return plan

    def silent_stretch(self, index, skew):
        """One feed of a pair silent for a stretch, and the channel datagram
        removed from both feeds inside it. On the snapshot pair the earlier
        feed is silenced around a gap of a channel, so that the later feed
        alone carries snapshots that fall inside W after the gap by their
        times corrected for the lag and outside it by their capture times."""
        pair = SILENT_PAIRS[index % len(SILENT_PAIRS)]
        rng = self.rng("silent", index)
        earlier = "A" if skew >= 0 else "B"
        if pair != SNAPSHOT_PAIR:
            silent = self.plain_stretch(pair, rng.choice(FEEDS), rng)
            return (silent, []) if silent else (self.plain_stretch(SNAPSHOT_PAIR, earlier, rng), [])
        found = self.gap_stretch(skew, earlier, rng)
        return found if found[0] else (self.plain_stretch(SNAPSHOT_PAIR, earlier, rng), [])

    def stretch_clear(self, pair, start, end):
        """True when a stretch starts after its pair's lag is measured and holds
        no power reset of the pair."""
        earliest = self.pair_start.get(pair, 0) + 2 * self.t_ns + 20_000
        return start >= earliest and not any(start - 3 * self.t_ns <= reset <= end + 3 * self.t_ns
                                             for reset in self.power_times[pair])

    def plain_stretch(self, pair, feed, rng):
        """A feed silent for 20 to 200 us from just before a datagram of the
        pair drawn from the seed, or None when the pair has too few."""
        items = self.captures.snapshot if pair == SNAPSHOT_PAIR else self.captures.channel[pair]
        earliest = self.pair_start.get(pair, 0) + 2 * self.t_ns + 20_000
        times = sorted({item.time for item in items if item.time >= earliest + 20_000})
        for _ in range(20 if times else 0):
            start = rng.choice(times) - rng.randint(0, 20_000)
            end = start + rng.randint(20_000, 200_000)
            if self.stretch_clear(pair, start, end):
                return {"pair": pair, "feed": feed, "start_ns": start, "end_ns": end}
        return None

    def gap_stretch(self, skew, feed, rng):
        """The snapshot pair's earlier feed silent around a channel datagram
        removed from both feeds, or (None, []) when no channel has one."""
        pair = SNAPSHOT_PAIR
        earliest = self.pair_start.get(pair, 0) + 2 * self.t_ns + 20_000

        def clear(start, end):
            return self.stretch_clear(pair, start, end)

        band = (abs(skew) - 2 * SNAPSHOT_TOLERANCE_NS)
        candidates = []
        for channel in range(CHANNELS):
            snapshots = sorted(item.time for item in self.captures.snapshot if item.feed == feed
                               and (snapshot_position(item.payload) or (None,))[0] == channel)
            order = sorted((moment, ident) for (number, ident), moment in self.captures.first_seen.items()
                           if number == channel)
            for (moment, ident), (following, _) in zip(order, order[1:]):
                if moment < earliest + 20_000 or following <= moment:
                    continue
                low = following + self.w_ns - abs(skew) + SNAPSHOT_TOLERANCE_NS
                high = following + self.w_ns - SNAPSHOT_TOLERANCE_NS
                position = bisect.bisect_right(snapshots, low)
                inside = band > 0 and position < len(snapshots) and snapshots[position] < high
                candidates.append((not inside, channel, ident, moment, following))
        for _ in range(20):
            if not candidates:
                break
            best = [entry for entry in candidates if entry[0] == min(item[0] for item in candidates)]
            _, channel, ident, moment, following = rng.choice(best)
            start = moment - rng.randint(5_000, 20_000)
            end = following + self.w_ns + 2 * self.t_ns + rng.randint(0, 100_000)
            if clear(start, end):
                return ({"pair": pair, "feed": feed, "start_ns": start, "end_ns": end, "channel": channel,
                         "gap_ident": ident}, [(channel, ident)])
            candidates.remove(next(entry for entry in candidates if entry[2] == ident and entry[1] == channel))
        return None, []


def removal_kinds(removed, kind):
    """Losses injected by kind. The channel datagram that opens a snapshot
    removal is counted as its trigger."""
    counts = {}
    for key in removed:
        name = kind
        if kind == "snapshot" and key[0] != SNAPSHOT_PAIR:
            name = "snapshot_trigger"
        counts[name] = counts.get(name, 0) + 1
    return counts


def member_run(task):
    name, case_path, directory, seed, cycle_ns, w_ns, plant, decoder_path, skews = task
    started = time.time()
    result = {"name": name, "passed": False, "failures": [], "ways": {}, "kinds_found": [],
              "losses": {}, "residual": [], "overlaps": []}
    failures = result["failures"]
    use_decoder(decoder_path)
    if plant == "depth":
        recovery.RESEND_DEPTH = 1 << 20
    try:
        if not os.path.isfile(case_path):
            raise RunError("case %s is missing" % case_path)
        with open(case_path) as source:
            case = json.load(source)
        plan = Plan(name, case, directory, seed, cycle_ns, w_ns, failures, plant)
        result["end_ns"] = plan.end
        result["skipped_frames"] = sum(plan.captures.skipped.values())

        # captures that the runner edited, listed with the decode
        edits = os.path.join(directory, "capture_edits.json")
        if os.path.isfile(edits):
            with open(edits) as source:
                result["capture_edits"] = json.load(source)

        ways = [("first", Decode(plan))]
        join = plan.join_times()
        result["join_ns"] = {str(pair): moment for pair, moment in sorted(join.items())}
        ways.append(("join", Decode(plan, join=join)))
        late = plan.late_join_times()
        if late is not None:
            result["late_join_ns"] = late[0]
            ways.append(("late_join", Decode(plan, join=late)))
        for kind in KINDS:
            found = plan.removal_ways(kind)
            if found:
                result["kinds_found"].append(kind)
            for label, removed in found:
                for loss, count in removal_kinds(removed, kind).items():
                    result["losses"][loss] = result["losses"].get(loss, 0) + count
                ways.append((label, Decode(plan, removed=removed)))
        result["skews_ns"] = plan.skew_draws(skews)
        for index, skew in enumerate(result["skews_ns"]):
            for label, options in plan.skew_ways(index, skew):
                ways.append((label, Decode(plan, label=label, **options)))
            # the declared join again with B later by up to T and above it
            if late is not None and index in (0, 2):
                ways.append(("skew%d_late_join" % index,
                             Decode(plan, join=plan.late_join_times(skew), shift=skew,
                                    label="skew%d_late_join" % index)))
        result["one_feed_kinds"] = {str(index): kinds for index, kinds in plan.one_feed_kinds.items()}
        result["residual"] = getattr(plan, "residual", [])
        result["discarded"] = {str(pair): len(indices) for pair, indices in enumerate(plan.captures.discarded)}
        result["power_resets"] = {str(pair): sum(1 for phase in phases if phase["before"] is not None)
                                  for pair, phases in enumerate(plan.captures.power_resets)}

        for label, decode in ways:
            try:
                figures = decode.run()
            except Exception as problem:                   # a crashed decode is a failure
                figures = {"passed": False, "failure_count": 1,
                           "failures": ["decode crashed: %s: %s" % (type(problem).__name__, problem)],
                           "trace": traceback.format_exc()}
            if decode.removed:
                figures["removed"] = sorted(":".join(str(part) for part in key) for key in decode.removed)
            result["ways"][label] = figures
            for text in figures["failures"]:
                failures.append("%s: %s" % (label, text))
            for text in figures.get("overlaps", []):
                result["overlaps"].append("%s: %s" % (label, text))
    except (RunError, CaptureError) as problem:
        failures.append(str(problem))
    except Exception as problem:                           # a crashed run is a failure
        failures.append("run crashed: %s: %s" % (type(problem).__name__, problem))
        result["trace"] = traceback.format_exc()
    ways = result["ways"].values()
    result["recovered"] = sum(way.get("recovered", 0) for way in ways)
    worst = max(ways, key=lambda way: way.get("worst_recovery_ns") or 0, default={})
    result["worst_recovery_ns"] = worst.get("worst_recovery_ns") or 0
    result["worst_recovery_bound_ns"] = worst.get("worst_recovery_bound_ns") or 0
    # A join decode holds from the channel pair's join until the snapshot
    # pair's, which the bound of the specification leaves out, so its hold
    # is given apart.
    result["largest_hold"] = max((way.get("largest_hold", 0) for label, way in result["ways"].items()
                                  if label != "join"), default=0)
    result["largest_hold_join"] = result["ways"].get("join", {}).get("largest_hold", 0)
    # The bounded hold counts from the later of the two joins in every decode.
    bounded = [(way.get("hold", 0), way.get("hold_bound", 0)) for way in ways if "hold_bound" in way]
    result["hold"], result["hold_bound"] = max(bounded, key=lambda item: (item[0], -item[1]), default=(0, 0))
    for key in ("restarts_removed", "restarts_shown", "lost_restarts", "current_checks", "waived_checks"):
        result[key] = sum(way.get(key, 0) for way in ways)
    result["unknown_at_end"] = sum(way.get("unknown_at_end", 0) for way in ways)
    result["compared"] = sum(way.get("compared", 0) for way in ways)
    for key in ("decisions_checked", "decisions_equivalent", "snapshot_checks", "snapshots_judged",
                "lag_decided", "held_loads", "held_discards"):
        result[key] = sum(way.get(key, 0) for way in ways)
    result["skew"] = [skew_row(label, way) for label, way in result["ways"].items() if label.startswith("skew")]
    result["skew_summary"] = skew_summary(result.get("skews_ns", []), result["skew"])
    draws = result.get("skews_ns", [])
    if skews and draws:
        classes = {(skew >= 0, abs(skew) > T_NS) for skew in draws}
        for later in (True, False):
            for above in (False, True):
                if (later, above) not in classes:
                    failures.append("no skew with B %s %s T among the draws %s"
                                    % ("later" if later else "earlier", "above" if above else "up to",
                                       " ".join(str(skew) for skew in draws)))
    result["passed"] = not failures
    result["wall_s"] = round(time.time() - started, 1)
    return result


def skew_row(label, way):
    """Figures of one skew decode for the report."""
    silent = way.get("silent") or {}
    return {"decode": label, "passed": way.get("passed", False), "skew_ns": way.get("skew_ns"),
            "one_feed_removed": way.get("one_feed_removed", 0), "one_feed_planned": way.get("one_feed_planned", 0),
            "silent": "%s%d %.0f us" % (silent["feed"], silent["pair"], (silent["end_ns"] - silent["start_ns"]) / 1000)
            if silent else "-",
            "both_removed": way.get("both_removed", 0), "one_feed_missed": way.get("one_feed_missed", 0),
            "one_feed_gaps": sum(way.get("one_feed_gaps") or [0]), "one_feed_unknowns": way.get("one_feed_unknowns", 0),
            "decisions_checked": way.get("decisions_checked", 0),
            "book_checks": way.get("current_checks", 0) + way.get("compared", 0),
            "snapshot_checks": way.get("snapshot_checks", 0), "lag_decided": way.get("lag_decided", 0),
            "worst_recovery_ns": way.get("worst_recovery_ns") or 0,
            "worst_recovery_bound_ns": way.get("worst_recovery_bound_ns") or 0,
            "hold": way.get("hold", 0), "hold_bound": way.get("hold_bound", 0),
            "arbitration_hold": way.get("arbitration_hold", 0),
            "arbitration_hold_ns": way.get("arbitration_hold_ns", 0)}


def skew_summary(draws, rows):
    """Figures of one run's skew decodes together."""
    within = [row for row in rows if row["skew_ns"] is not None and abs(row["skew_ns"]) <= T_NS]
    beyond = [row for row in rows if row["skew_ns"] is not None and abs(row["skew_ns"]) > T_NS]
    worst = max(rows, key=lambda row: row["worst_recovery_ns"], default={})
    hold = max(rows, key=lambda row: (row["hold"], -row["hold_bound"]), default={})
    return {"skews_ns": list(draws), "decodes": len(rows),
            "one_feed_losses": sum(row["one_feed_planned"] for row in rows),
            "both_feed_losses": sum(row["both_removed"] for row in rows),
            "gaps_within": sum(row["one_feed_gaps"] for row in within),
            "unknowns_within": sum(row["one_feed_unknowns"] for row in within),
            "missed_within": sum(row["one_feed_missed"] for row in within),
            "gaps_beyond": sum(row["one_feed_gaps"] for row in beyond),
            "unknowns_beyond": sum(row["one_feed_unknowns"] for row in beyond),
            "decisions_checked": sum(row["decisions_checked"] for row in rows),
            "book_checks": sum(row["book_checks"] for row in rows),
            "snapshot_checks": sum(row["snapshot_checks"] for row in rows),
            "lag_decided": sum(row["lag_decided"] for row in rows),
            "worst_recovery_ns": worst.get("worst_recovery_ns", 0),
            "worst_recovery_bound_ns": worst.get("worst_recovery_bound_ns", 0),
            "hold": hold.get("hold", 0), "hold_bound": hold.get("hold_bound", 0),
            "arbitration_hold": max((row["arbitration_hold"] for row in rows), default=0),
            "arbitration_hold_ns": max((row["arbitration_hold_ns"] for row in rows), default=0)}


# ============================================================================
# Report
# ============================================================================

def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines + [rule]


def way_kind(label):
    kind = label[len("removed_"):]
    return kind if kind in KINDS else kind.rsplit("_", 1)[0]


def by_way(results):
    """Figures of each kind of decode over the set."""
    ways = {}
    for result in results:
        for label, way in result["ways"].items():
            item = ways.setdefault(label, {"decodes": 0, "restarts_removed": 0, "restarts_shown": 0,
                                           "worst_recovery_ns": 0, "hold": 0, "hold_bound": None,
                                           "current_checks": 0, "waived_checks": 0, "failures": 0})
            item["decodes"] += 1
            for key in ("restarts_removed", "restarts_shown", "current_checks", "waived_checks"):
                item[key] += way.get(key, 0)
            item["failures"] += way.get("failure_count", 0)
            item["worst_recovery_ns"] = max(item["worst_recovery_ns"], way.get("worst_recovery_ns") or 0)
            if "hold_bound" in way and (item["hold_bound"] is None or (way["hold"], -way["hold_bound"])
                                        > (item["hold"], -item["hold_bound"])):
                item["hold"], item["hold_bound"] = way["hold"], way["hold_bound"]
    return ways


def skew_rows(document):
    """One row a run: its skews, one-feed losses, unknowns, worst recovery and hold."""
    rows = []
    for run in document["runs"]:
        summary = run.get("skew_summary") or {}
        if not summary.get("decodes"):
            rows.append((run["name"], "-", 0, "-", "-", 0, "-", "-", "-", "-"))
            continue
        rows.append((run["name"], " ".join("%+.1f" % (skew / 1000) for skew in summary["skews_ns"]),
                     summary["one_feed_losses"], summary["unknowns_within"], summary["unknowns_beyond"],
                     summary["decisions_checked"], "%.1f" % (summary["worst_recovery_ns"] / 1000),
                     "%.1f" % (summary["worst_recovery_bound_ns"] / 1000), summary["hold"],
                     summary["hold_bound"]))
    return rows


SKEW_HEADER = ("Run", "Skews us", "One-feed losses", "Unknown up to T", "Unknown above T", "Decisions",
               "Worst us", "Bound us", "Hold", "Bound")


def skew_table(document):
    lines = ["", "Each skew was decoded once with datagrams of every kind removed from one feed",
             "only and one feed of a pair silent for a stretch, and once with datagrams of",
             "every kind removed from both feeds. One-feed losses counts the datagrams",
             "removed from one feed or silenced, over both decodes of every skew, and the",
             "unknown columns count the instruments that a gap from such a loss made",
             "unknown, which must be none at a skew up to T. Decisions counts the",
             "member's decisions checked against the rules of section 10.2.", ""]
    lines += table(SKEW_HEADER, skew_rows(document))
    overall = document["overall"]
    lines += ["", "Over the set %d snapshots were judged by the window rule, %d of them decided"
              % (overall.get("snapshots_judged", 0), overall.get("lag_decided", 0)),
              "by the feed lag correction, and the rules of section 10.2 as written applied",
              "%d datagrams from before a power reset." % overall.get("rules_before_restart", 0)]
    return lines


def write_rst(path, document):
    rows = []
    for run in document["runs"]:
        rows.append((run["name"], "pass" if run["passed"] else "FAIL", len(run["ways"]),
                     run["recovered"], "%.1f" % (run["worst_recovery_ns"] / 1000),
                     run["hold"], run["hold_bound"], run["largest_hold_join"], run["unknown_at_end"],
                     len(run["kinds_found"])))
    overall = document["overall"]
    losses = overall["losses"]
    found = {kind: sum(1 for run in document["runs"] if kind in run["kinds_found"]) for kind in KINDS}
    title = "Member Runs, %s Set" % document["set"].capitalize()
    lines = [title, "=" * len(title), ""]
    lines += ["Each run's captures were decoded by the member from the first datagram, after",
              "a join of every pair at a datagram drawn from the run's seed (%d), once for" % document["seed"],
              "each kind of datagram removed from both feeds, and twice for each path skew",
              "of B against A drawn from the seed. A book is compared wherever the member",
              "holds it good. The bound of an unknown instrument is (1 + L) cycles plus W",
              "plus 2T, with a cycle of %.1f us, W of %.1f us and T of %.1f us. Recovered counts"
              % (document["cycle_ns"] / 1000, document["w_ns"] / 1000, document["t_ns"] / 1000),
              "the unknown intervals that ended, over every decode of the run, and",
              "unknown at end those still open at the end of the capture within their",
              "bound. Hold is the largest count of entries held for one channel that",
              "arrived after the later of the channel pair's and the snapshot pair's",
              "joins, over every decode, and Bound is %d entries a us over the longest" % HOLD_ENTRIES_PER_US,
              "recovery bound of that channel in that decode. Join hold counts from the",
              "channel pair's join and is reported only.", ""]
    lines += table(("Run", "Result", "Decodes", "Recovered", "Worst us", "Hold", "Bound", "Join hold",
                    "Unknown at end", "Kinds"), rows)
    lines += ["", "The losses injected over the set, and the runs in which each kind was",
              "found and removed, are below.", ""]
    lines += table(("Kind", "Runs", "Datagrams"),
                   [(kind, found.get(kind, 0), losses.get(kind, 0)) for kind in KINDS]
                   + [("snapshot_trigger", found.get("snapshot", 0), losses.get("snapshot_trigger", 0))])
    ways = overall["by_way"]
    lines += ["", "The figures of each kind of decode over the set are below. Restarts counts",
              "the removed restart datagrams and marks (or groups of power reset copies)",
              "whose successor reached the member, and Shown those whose successor the",
              "member took as the gap or lost restart that the table of the specification",
              "gives. Current counts the checks of a good book against what its pair had",
              "published, and Waived the good books left unchecked, which must be none.", ""]
    labels = ["first", "join"] + sorted((label for label in ways if label.startswith("removed_")),
                                        key=lambda label: (KINDS.index(way_kind(label)), len(label), label))
    lines += table(("Decode", "Decodes", "Restarts", "Shown", "Worst us", "Hold", "Bound", "Current",
                    "Waived"),
                   [(label, ways[label]["decodes"], ways[label]["restarts_removed"],
                     ways[label]["restarts_shown"], "%.1f" % (ways[label]["worst_recovery_ns"] / 1000),
                     ways[label]["hold"], ways[label]["hold_bound"] or 0, ways[label]["current_checks"],
                     ways[label]["waived_checks"]) for label in labels if label in ways])
    verdicts = overall["verdicts"]
    lines += ["", "The member's verdicts over every decode of the set, other than new",
              "datagrams and copies, are below.", ""]
    lines += table(("Verdict", "Channel pairs", "Snapshot pair"),
                   [(verdict, verdicts.get(verdict, 0), verdicts.get("snapshot_" + verdict, 0))
                    for verdict in ("gap", "lost_restart", "held", "before_restart", "join")])
    lines += skew_table(document)
    lines += ["", "Over the set the worst recovery took %.1f us against its bound of %.1f us."
              % (overall["worst_recovery_ns"] / 1000, overall["worst_recovery_bound_ns"] / 1000),
              "The largest hold was %d entries against a bound of %d, and %d counted from"
              % (overall["hold"], overall["hold_bound"], overall["largest_hold_join"]),
              "the channel pair's join. Good books left unchecked (waived): %d." % overall["waived_checks"]]
    if overall["residual"]:
        lines += ["", "The power reset removals below were left out, because copy k + 1 falls",
                  "within the copy window of the expected number (the residual case of the",
                  "specification, section 10.2).", ""]
        lines += ["- %s" % text for text in overall["residual"]]
    if overall.get("overlaps"):
        lines += ["", "The datagrams below were sent before a power reset and applied after it,",
                  "where two power cycles overlap, which the specification lists as a residual",
                  "case (section 10.2).", ""]
        lines += ["- %s" % text for text in overall["overlaps"]]
    if overall["failures"]:
        lines += ["", "The runs failed for the reasons below.", ""]
        lines += ["- %s" % text for text in overall["failures"][:40]]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="member recovery decodes of the testbench captures")
    parser.add_argument("--build", required=True)
    parser.add_argument("--set", default="short")
    parser.add_argument("--run", action="append", help="decode only these runs")
    parser.add_argument("--cases", default=run_cases.CASES)
    parser.add_argument("--seed", type=int, default=run_cases.SEED, help="testbench seed of the runs")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--every-kind", action="store_true",
                        help="fail when a kind of removed datagram is found in no run")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant a fault that a check must catch")
    parser.add_argument("--skews", type=int, default=SKEW_DRAWS,
                        help="path skews drawn per run, each decoded twice (%d by default)" % SKEW_DRAWS)
    parser.add_argument("--decoder-module", metavar="PATH",
                        help="member module to decode with, imported with the mdp package of its folder")
    parser.add_argument("--out", help="JSON result, BUILD/runs/member.json by default")
    parser.add_argument("--rst", help="short report, BUILD/member_SET.rst by default")
    arguments = parser.parse_args(argv)

    # run_cases keeps seed 1 in the plain folder
    seed_folder = "" if arguments.seed == run_cases.SEED else "_seed%d" % arguments.seed
    out_root = os.path.join(arguments.build, "runs" + seed_folder)
    planted = "_" + arguments.plant if arguments.plant else ""
    if arguments.decoder_module:
        planted += "_decoder"
    out = arguments.out or os.path.join(out_root, "member%s.json" % planted)
    rst = arguments.rst or os.path.join(arguments.build, "member_%s%s.rst" % (arguments.set, planted))
    for path in (out, rst):
        if os.path.exists(path):
            os.remove(path)

    runs = [run for run in run_cases.RUNS if arguments.set in run.sets]
    if arguments.run:
        runs = [run for run in run_cases.RUNS if run.name in arguments.run]
    overall_failures = []
    for name in sorted(set(arguments.run or []) - {run.name for run in runs}):
        overall_failures.append("%s: no such run" % name)
    decoded = [run for run in runs if run.image == "full"]
    passed_over = [run.name for run in runs if run.image != "full"]
    if not decoded:
        overall_failures.append("no run of the %s set has captures to decode" % arguments.set)

    decoder_path = os.path.abspath(arguments.decoder_module) if arguments.decoder_module else None
    if decoder_path:
        try:
            use_decoder(decoder_path)
        except Exception as problem:                       # an unloadable decoder fails the set
            overall_failures.append("decoder %s does not load: %s: %s"
                                    % (decoder_path, type(problem).__name__, problem))
            decoded = []
    tasks = [(run.name, os.path.join(arguments.cases, run.case, "case.json"),
              os.path.join(out_root, run.name), arguments.seed, SNAPSHOT_CYCLE_NS, W_NS, arguments.plant,
              decoder_path, arguments.skews)
             for run in decoded]
    started = time.time()
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(member_run, tasks))
    wall = time.time() - started

    losses = {}
    found = set()
    verdicts = {}
    for result in results:
        found.update(result["kinds_found"])
        for way in result["ways"].values():
            for verdict, count in way.get("verdicts", {}).items():
                verdicts[verdict] = verdicts.get(verdict, 0) + count
        for kind, count in result["losses"].items():
            losses[kind] = losses.get(kind, 0) + count
        for text in result["failures"]:
            overall_failures.append("%s: %s" % (result["name"], text))
    # Every restart kind is removed in the long set, whose member runs the
    # Makefile starts without --every-kind.
    ways = by_way(results)
    required = KINDS if arguments.every_kind else LONG_KINDS if arguments.set == "long" else ()
    missing = []
    for kind in required:
        removed = sum(item["restarts_removed"] for label, item in ways.items()
                      if label.startswith("removed_") and way_kind(label) == kind)
        if kind not in found:
            missing.append(kind)
            overall_failures.append("no run of the %s set has a datagram of kind %s to remove"
                                    % (arguments.set, kind))
        elif kind in LONG_KINDS + ("near_restart", "power_restart") and not removed:
            missing.append(kind)
            overall_failures.append("no removed datagram of kind %s in the %s set is followed by one that"
                                    " the member takes" % (kind, arguments.set))
    waived = sum(result.get("waived_checks", 0) for result in results)
    if waived:
        overall_failures.append("%d good books were left unchecked" % waived)
    if arguments.skews < len(SKEW_CLASSES):
        overall_failures.append("%d skews a run, fewer than the %d classes of skew" % (arguments.skews,
                                                                                   len(SKEW_CLASSES)))
    lag_decided = sum(row["lag_decided"] for result in results for row in result.get("skew", []))
    if arguments.skews and results and not lag_decided:
        overall_failures.append("no skew decode of the %s set has a snapshot that the feed lag correction"
                                " decides, so the correction is not checked" % arguments.set)
    for result in results:
        if arguments.skews and not result.get("skew") and result["passed"]:
            overall_failures.append("%s: no skew decode" % result["name"])
    residual = ["%s: %s" % (result["name"], text) for result in results for text in result.get("residual", [])]
    overlaps = ["%s: %s" % (result["name"], text) for result in results for text in result.get("overlaps", [])]

    largest = max(results, key=lambda result: (result["hold"], -result["hold_bound"]),
                  default={"hold": 0, "hold_bound": 0})
    worst = max(results, key=lambda result: result["worst_recovery_ns"],
                default={"worst_recovery_ns": 0, "worst_recovery_bound_ns": 0})
    overall = {"runs": len(results), "passed": sum(1 for result in results if result["passed"]),
               "recovered": sum(result["recovered"] for result in results),
               "worst_recovery_ns": worst["worst_recovery_ns"],
               "worst_recovery_bound_ns": worst["worst_recovery_bound_ns"],
               "waived_checks": waived, "required_kinds": list(required), "missing_kinds": missing,
               "residual": residual,
               "overlaps": overlaps,
               "restarts_removed": sum(result["restarts_removed"] for result in results),
               "restarts_shown": sum(result["restarts_shown"] for result in results),
               "largest_hold": max((result["largest_hold"] for result in results), default=0),
               "hold": largest["hold"], "hold_bound": largest["hold_bound"],
               "by_way": ways,
               "largest_hold_join": max((result["largest_hold_join"] for result in results), default=0),
               "unknown_at_end": sum(result["unknown_at_end"] for result in results),
               "compared": sum(result["compared"] for result in results),
               "losses": losses, "kinds_found": sorted(found), "verdicts": verdicts,
               "skews": arguments.skews, "lag_decided": lag_decided,
               "snapshots_judged": sum(result.get("snapshots_judged", 0) for result in results),
               "decisions_checked": sum(result.get("decisions_checked", 0) for result in results),
               "held_loads": sum(result.get("held_loads", 0) for result in results),
               "held_discards": sum(result.get("held_discards", 0) for result in results),
               "rules_before_restart": sum(way.get("rules_before_restart", 0) for result in results
                                           for way in result["ways"].values()),
               "skew": skew_summary([], [row for result in results for row in result.get("skew", [])]),
               "failures": overall_failures,
               "wall_s": round(wall, 1)}
    document = {"set": arguments.set, "seed": arguments.seed, "cycle_ns": SNAPSHOT_CYCLE_NS, "t_ns": T_NS,
                "decoder": getattr(recovery, "source_path", os.path.abspath(recovery.__file__)),
                "w_ns": W_NS, "plant": arguments.plant, "passed": not overall_failures, "not_decoded": passed_over,
                "not_decoded_reason": "pass-through image, with no snapshot pair and no books",
                "overall": overall, "runs": results}
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        json.dump(document, handle, indent=1)
    write_rst(rst, document)

    for result in results:
        print("%s %-24s decodes=%d recovered=%d worst_us=%.1f hold=%d/%d join_hold=%d unknown_at_end=%d"
              " compared=%d current=%d waived=%d restarts=%d/%d wall_s=%.1f"
              % ("PASS" if result["passed"] else "FAIL", result["name"], len(result["ways"]),
                 result["recovered"], result["worst_recovery_ns"] / 1000, result["hold"],
                 result["hold_bound"],
                 result["largest_hold_join"], result["unknown_at_end"], result["compared"],
                 result["current_checks"], result["waived_checks"], result["restarts_shown"],
                 result["restarts_removed"], result["wall_s"]))
        print("     . removed: %s" % (" ".join("%s=%d" % item for item in sorted(result["losses"].items()))
                                     or "none"))
        summary = result.get("skew_summary") or {}
        if summary.get("decodes"):
            print("     . skews_us=%s one_feed=%d unknown_within_t=%d unknown_beyond_t=%d decisions=%d"
                  " books=%d worst_us=%.1f/%.1f hold=%d/%d arbitration_hold=%d"
                  % (",".join("%+.1f" % (skew / 1000) for skew in summary["skews_ns"]),
                     summary["one_feed_losses"], summary["unknowns_within"], summary["unknowns_beyond"],
                     summary["decisions_checked"], summary["book_checks"],
                     summary["worst_recovery_ns"] / 1000, summary["worst_recovery_bound_ns"] / 1000,
                     summary["hold"], summary["hold_bound"], summary["arbitration_hold"]))
        for text in result["failures"][:8]:
            print("     - %s" % text)
    if passed_over:
        print("not decoded (pass-through image, no snapshot pair): %s" % " ".join(passed_over))
    for text in overall_failures:
        if ":" not in text or text.split(":")[0] not in {result["name"] for result in results}:
            print("FAIL %s" % text)
    for label, item in overall["by_way"].items():
        print("  %-24s decodes=%d restarts=%d/%d worst_us=%.1f hold=%d/%d current=%d waived=%d"
              % (label, item["decodes"], item["restarts_shown"], item["restarts_removed"],
                 item["worst_recovery_ns"] / 1000, item["hold"], item["hold_bound"] or 0,
                 item["current_checks"],
                 item["waived_checks"]))
    for text in residual:
        print("residual case left out: %s" % text)
    for text in overlaps:
        print("residual case reported: %s" % text)
    print("member runs took %.0f s, %d of %d runs passed, worst recovery %.1f us of %.1f us, largest hold"
          " %d of %d (%d after a join), waived checks %d"
          % (wall, overall["passed"], len(results), overall["worst_recovery_ns"] / 1000,
             overall["worst_recovery_bound_ns"] / 1000, overall["hold"], overall["hold_bound"],
             overall["largest_hold_join"], waived))
    print("snapshot loads with held entries checked %d, held entries discarded at them %d"
          % (overall["held_loads"], overall["held_discards"]))
    if arguments.plant:
        print("planted fault: %s" % PLANTS[arguments.plant])
    print("member: %s (%s)" % ("pass" if not overall_failures else "FAIL", out))
    return 0 if not overall_failures else 1


if __name__ == "__main__":
    sys.exit(main())
