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
import run_cases                                                         # noqa: E402

CHANNELS = 3
SNAPSHOT_PAIR = 3
PAIRS = 4
FEEDS = "AB"

# ============================================================================
# Bounds
# ============================================================================
# Functional Specification, section 10.6, derived in the Interface Budgets,
# section 7: the cycle of 768 full-book Snapshot frames, and W, the
# capture-to-pins bound plus the member skew between pairs (assumed).
SNAPSHOT_CYCLE_NS = 2_549_800
W_NS = 40_800

# Functional Specification, section 10.2: the copy window of eight datagrams.
# Section 10.6: a member holds at most 4 M entries a second over its bound.
# Section 6.4: a pair's first datagram after a power reset goes out 17 times.
COPY_WINDOW = 8
HOLD_ENTRIES_PER_US = 4
POWER_COPIES = 17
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
}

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

    def check(self, instrument, position, iseq, rows):
        """None when a book held good at sequence iseq with these rows, by a
        member that has received the pair's datagrams up to position, is a
        state of the channel's current epoch or the next one (a snapshot can
        come ahead of the pair's restart or start of day), and misses none of
        the entries published up to there that it must apply. Otherwise the
        reason."""
        index = bisect.bisect_right(self.event_datagrams, position) - 1
        start = self.events[index][0] if index >= 0 else -1
        stop = self.events[index + 2][0] if index + 2 < len(self.events) else self.order + 1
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
            for event in self.events[max(index, 0):index + 2]:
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
    return recovery.sequence_difference(a & 0xFFFFFFFF, b & 0xFFFFFFFF)


def spec_verdict(expected, payload):
    """Verdict of the table of the Functional Specification, section 10.2,
    for a datagram offered when the member expects the given sequence. A
    restart is told by its content, so its number plays no part here."""
    if expected is None:
        return "new"
    difference = sequence_difference(payload.sequence, expected)
    if difference == 0:
        return "new"
    if -COPY_WINDOW <= difference <= -1:
        return "duplicate"
    if difference > 0:
        return "gap"
    return "lost_restart"


def held_since(member, channel, moment):
    """Entries held for the channel that arrived at or after moment. The
    member gives only its total, so its tracks are read here."""
    return sum(1 for track in member.channels[channel].tracks for item in track.held
               if item.time_ns >= moment)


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
    join time, and checked against the case's books."""

    def __init__(self, plan, removed=(), join=None):
        self.plan = plan
        self.removed = set(removed)
        self.join = join or {}
        self.failures = []
        self.failure_count = 0
        self.compared = 0
        self.windows = [[] for _ in range(CHANNELS)]
        self.taken = [[] for _ in range(CHANNELS)]
        self.lost = None
        self.verdicts = {}
        self.position = [-1] * CHANNELS
        self.restarts = []
        self.pending = {}
        self.taken_keys = set()
        self.waived_checks = 0
        self.current_checks = 0
        self.entries = [[0] for _ in range(CHANNELS)]
        self.open = [[] for _ in range(CHANNELS)]
        self.recoveries_seen = 0
        self.hold = [0] * CHANNELS
        self.hold_from = [0] * CHANNELS

    def fail(self, text):
        self.failure_count += 1
        if len(self.failures) < FAILURES_KEPT:
            self.failures.append(text)

    def segment(self, channel, time_ns):
        return bisect.bisect_right(self.plan.sod_times[channel], time_ns)

    def observe(self, channel, instrument, info):
        if info.get("state") != recovery.GOOD:
            return
        bids, asks, iseq = self.member.book(channel, instrument)
        seen = rows_key(bids, asks)
        time_ns = info["time_ns"]
        segment = self.segment(channel, time_ns)
        allowed = self.plan.expected.books(channel, instrument, segment, iseq)
        following = self.plan.sod_times[channel][segment:segment + 1]
        if seen not in allowed and following and following[0] - time_ns <= self.plan.w_ns:
            allowed = allowed | self.plan.expected.books(channel, instrument, segment + 1, iseq)
        self.compared += 1
        if seen not in allowed:
            self.fail("channel %d instrument %d good at sequence %d at %d ns (%s) with a book that"
                      " the engine never had at that sequence" % (channel, instrument, iseq, time_ns,
                                                                  info.get("kind")))
        if info.get("kind") == "snapshot":
            self.check_stale(channel, instrument, time_ns)

    def check_stale(self, channel, instrument, time_ns):
        """A snapshot made good is not one captured before a channel reset
        that the member has seen on the channel pair."""
        captured = self.plan.events.capture_before(channel, instrument, time_ns)
        if captured is None:
            self.fail("channel %d instrument %d loaded from the snapshot at %d ns, which has no capture"
                      " line" % (channel, instrument, time_ns))
            return
        taken = self.taken[channel]
        for reset in self.plan.events.resets[channel]:
            if captured < reset < time_ns:
                seen = taken[bisect.bisect_right(taken, reset):bisect.bisect_right(taken, time_ns)]
                if seen:
                    self.fail("channel %d instrument %d made good at %d ns by a snapshot captured at %d ns,"
                              " before the channel reset at %d ns, after the member took the pair's"
                              " datagram at %d ns" % (channel, instrument, time_ns, captured, reset,
                                                      seen[0]))
                    return

    def run(self):
        plan = self.plan
        self.member = recovery.RecoveringMember(channels=tuple(range(CHANNELS)),
                                                w_ns=0 if plan.plant == "window" else plan.w_ns,
                                                observer=self.observe)
        if plan.plant == "leak":
            self.plant_leak()
        offered = [item for item in plan.captures.all if not self.is_removed(item)
                   and item.time >= self.join.get(item.pair, 0)]
        first = {}
        for item in offered:
            first.setdefault(item.pair, item.time)
        self.hold_from = [max(first.get(channel, 0), first.get(SNAPSHOT_PAIR, 0))
                          for channel in range(CHANNELS)]

        for item in plan.captures.all:
            if self.is_removed(item):
                if restart_content(item.payload) and item.time >= self.join.get(item.pair, 0):
                    self.pending.setdefault(item.pair, set()).add(item.key)
                continue
            if item.time < self.join.get(item.pair, 0):
                continue
            pair = item.pair
            expected = self.member.arbiter(pair).expected
            predicted = spec_verdict(expected, item.payload)
            if pair == SNAPSHOT_PAIR:
                verdict = self.member.snapshot_datagram(item.time, item.payload, item.feed)
                self.verdicts["snapshot_" + verdict] = self.verdicts.get("snapshot_" + verdict, 0) + 1
                self.check_verdict(item, verdict, predicted)
                self.check_new(item, expected, predicted, verdict)
                position = snapshot_position(item.payload)
                if verdict != "duplicate" and position and position[0] < CHANNELS:
                    self.check_current(position[0], [position[1]], item.time, "snapshot")
                continue
            payload = item.payload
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
            verdict = self.member.channel_datagram(pair, item.time, payload, item.feed)
            self.verdicts[verdict] = self.verdicts.get(verdict, 0) + 1
            self.check_verdict(item, verdict, predicted)
            self.check_new(item, expected, predicted, verdict)
            if item.ident > self.position[pair]:
                self.advance(item)
            if verdict == "duplicate":
                continue
            self.taken[pair].append(item.time)
            self.entries[pair].append(self.entries[pair][-1] + len(payload.entries))
            datagram = plan.expected.datagrams[pair][item.ident]
            opens = not self.windows[pair] or verdict in ("gap", "lost_restart") \
                or datagram.has_status(decoder.STATUS_ALL_QUARANTINED) \
                or datagram.has_status(decoder.STATUS_START_OF_DAY)
            # Windows that open within W of the last one counted (a power
            # reset's copies) are counted once. Such a group spans less than
            # a cycle, so it discards at most one snapshot of an instrument.
            if opens and (not self.windows[pair] or item.time - self.windows[pair][-1] >= plan.w_ns):
                self.windows[pair].append(item.time)
            self.check_quarantine(item, datagram)
            self.check_hold(pair, item.time)
        self.member.finish(plan.end)
        for channel in range(CHANNELS):
            self.check_current(channel, range(stimulus.INSTRUMENTS), plan.end, "end")
        self.offered = len(offered)
        return self.summarize()

    # ------------------------------------------------------------------------
    # Verdicts and restarts
    # ------------------------------------------------------------------------
    def check_verdict(self, item, verdict, predicted):
        if verdict != predicted:
            self.fail("pair %d packet %d at %d ns (%s): verdict %s, the table of the specification gives %s"
                      % (item.pair, item.payload.sequence, item.time, item.feed, verdict, predicted))

    def is_removed(self, item):
        return item.key in self.removed or (item.pair, item.ident) in self.removed

    def check_new(self, item, expected, predicted, verdict):
        """A datagram that the member has not taken before is never discarded
        as a copy, apart from a power reset's copies below the expected
        number. The verdict of the first one after a removed restart is kept."""
        if item.key in self.taken_keys:
            return
        pending = self.pending.pop(item.pair, None)
        if pending:
            self.restarts.append({"pair": item.pair, "removed": sorted(str(key[1:]) for key in pending),
                                  "sequence": item.payload.sequence, "expected": expected,
                                  "predicted": predicted, "verdict": verdict, "time_ns": item.time})
        later = item.pair == SNAPSHOT_PAIR or item.ident > self.position[item.pair]
        if predicted == "duplicate" and item.copy is None and later:
            self.fail("pair %d packet %d at %d ns (%s), not taken before, is a copy by the table of the"
                      " specification (expected %s)%s"
                      % (item.pair, item.payload.sequence, item.time, item.feed, expected,
                         ", after the removed restart %s" % " ".join(sorted(str(key[1:]) for key in pending))
                         if pending else ""))
        if verdict != "duplicate":
            self.taken_keys.add(item.key)

    def advance(self, item):
        """First copy of a new datagram of a channel pair. The instruments of
        every datagram up to it are checked against what the pair published."""
        pair = item.pair
        previous = self.position[pair]
        self.position[pair] = item.ident
        datagrams = self.plan.expected.datagrams[pair]
        if self.plan.expected.versions[pair].events_between(previous + 1, item.ident):
            instruments = range(stimulus.INSTRUMENTS)
        else:
            instruments = sorted({entry["Instrument"] for ident in range(previous + 1, item.ident + 1)
                                  for entry in datagrams[ident].entries})
        self.check_current(pair, instruments, item.time, "datagram")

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
            problem = versions.check(instrument, position, iseq, rows_key(bids, asks))
            if problem:
                self.fail("channel %d instrument %d good at sequence %d at %d ns (%s, after datagram %d)"
                          " with %s" % (channel, instrument, iseq, time_ns, moment, position, problem))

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

    def check_quarantine(self, item, datagram):
        """An instrument whose quarantined status was just applied is not good
        at or below the status's sequence."""
        for status, instrument, iseq in datagram.statuses:
            if status != decoder.STATUS_QUARANTINED:
                continue
            if self.member.state(item.pair, instrument) != recovery.GOOD:
                continue
            held = self.member.book(item.pair, instrument)[2]
            if not stimulus.seq_above(held, iseq):
                self.fail("channel %d instrument %d good at sequence %d after its quarantined status"
                          " at %d (%d ns)" % (item.pair, instrument, held, iseq, item.time))

    def losses(self, channel, instrument, start, end):
        """Lost snapshots of the instrument, removed or skipped by the walk,
        and windows opened on its channel after the start of an unknown
        interval."""
        if self.lost is None:
            self.lost = {}
            for key in self.removed:
                if key[0] == SNAPSHOT_PAIR:
                    position = self.plan.snapshot_of.get(key[1])
                    self.lost.setdefault(position, []).append(self.plan.captures.first_seen[key])
            for moment, skip_channel, skip_instrument in self.plan.skips:
                self.lost.setdefault((skip_channel, skip_instrument), []).append(moment)
        lost = sum(1 for moment in self.lost.get((channel, instrument), ()) if start < moment <= end)
        windows = sum(1 for moment in self.windows[channel] if start < moment <= end)
        return lost, windows

    def summarize(self):
        plan = self.plan
        recovered = 0
        worst = None
        at_end = 0
        # The member holds no base before it has joined the snapshot pair too.
        joined = self.join.get(SNAPSHOT_PAIR, 0)
        longest = [plan.cycle_ns + plan.w_ns] * CHANNELS
        for item in self.member.recoveries:
            channel, instrument = item["channel"], item["instrument"]
            start, finish = max(item["unknown_ns"], joined), item.get("recovered_ns")
            if finish is not None and finish <= start:
                recovered += 1
                continue
            end = plan.end if finish is None else finish
            lost, windows = self.losses(channel, instrument, start, end)
            windows += item.get("breaks", 0)
            bound = (1 + lost + windows) * plan.cycle_ns + plan.w_ns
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
                "largest_hold": max(self.member.largest_hold.values(), default=0)}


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

    def late_join_times(self):
        """Every pair joined at the channel datagram that carries the record
        named by the case's late_join note, or None without such a note."""
        notes = [item for item in self.case.get("injections", []) if item["kind"] == "late_join"]
        if not notes:
            return None
        channel, index = notes[0]["channel"], notes[0]["index"]
        idents = [ident for ident, datagram in enumerate(self.expected.datagrams[channel])
                  if any(record[0] == index for record in datagram.records)]
        if not idents:
            raise RunError("late_join: no datagram of channel %d carries record %d" % (channel, index))
        times = [item.time for item in self.captures.channel[channel] if item.ident == idents[0]]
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
        that leaves copy k + 1 inside the copy window of the expected number
        is the residual case and is reported instead."""
        ways = []
        self.residual = []
        for cut in POWER_CUTS:
            removed = set()
            residual = []
            for pair in range(PAIRS):
                items = self.captures.snapshot if pair == SNAPSHOT_PAIR else self.captures.channel[pair]
                for phase in self.captures.power_resets[pair]:
                    if phase["before"] is None:
                        continue
                    expected = (phase["before"] + 1) & 0xFFFFFFFF
                    if -COPY_WINDOW <= sequence_difference(cut + 1, expected) <= -1:
                        residual.append("pair %d after packet %d" % (pair, phase["before"]))
                        if self.plant != "residual":
                            continue
                    if pair == SNAPSHOT_PAIR:
                        removed.update(item.key for item in items if item.ident[0] == phase["epoch"]
                                       and item.copy is not None and item.copy <= cut)
                    else:
                        removed.update(item.key for item in items if item.ident in phase["indices"]
                                       and item.copy is not None and item.copy <= cut)
            if residual and self.plant != "residual":
                self.residual.append("copies 0 to %d: %s" % (cut, ", ".join(residual)))
            elif removed:
                ways.append(("removed_power_restart_%d" % cut, sorted(removed, key=str)))
        return ways

    def removals(self, kind):
        """(channel or pair, identity) of the datagrams removed for one kind."""
        removed = []
        if kind == "snapshot_mark":
            power = {item.ident[0] for item in self.captures.snapshot if item.copy is not None and item.copy >= 1}
            first = min((item.ident for item in self.captures.snapshot), default=None)
            marks = sorted({item.ident for item in self.captures.snapshot
                            if restart_content(item.payload) and item.ident != first
                            and not (item.copy is not None and item.ident[0] in power)})
            if marks:
                removed.append((SNAPSHOT_PAIR, self.rng(kind).choice(marks)))
            return removed
        if kind == "snapshot":
            return self.snapshot_removals()
        if kind.startswith("span_"):
            return self.span_removals(kind)
        for channel in range(CHANNELS):
            found = self.channel_candidates(channel, kind)
            if kind in ("near_restart", "late_restart"):
                removed.extend((channel, index) for index in found)
            elif found:
                removed.append((channel, self.rng(kind, channel).choice(found)))
        return removed

    def span_removals(self, kind):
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
            indices = spans[self.rng("span", channel).choice(messages)]
            if kind == "span_first":
                removed.append((channel, min(indices)))
            elif kind == "span_last":
                removed.append((channel, max(indices)))
            else:
                middle = list(range(min(indices) + 1, max(indices)))
                removed.append((channel, self.rng(kind, channel).choice(middle)))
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
    name, case_path, directory, seed, cycle_ns, w_ns, plant, decoder_path = task
    started = time.time()
    result = {"name": name, "passed": False, "failures": [], "ways": {}, "kinds_found": [],
              "losses": {}, "residual": []}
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
    result["passed"] = not failures
    result["wall_s"] = round(time.time() - started, 1)
    return result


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
              "a join of every pair at a datagram drawn from the run's seed (%d), and once for" % document["seed"],
              "each kind of datagram removed from both feeds. A book is compared wherever",
              "the member holds it good. The bound of an unknown instrument is (1 + L)",
              "cycles plus W, with a cycle of %.1f us and W of %.1f us. Recovered counts"
              % (document["cycle_ns"] / 1000, document["w_ns"] / 1000),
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
                    for verdict in ("gap", "lost_restart")])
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
              decoder_path)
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
    residual = ["%s: %s" % (result["name"], text) for result in results for text in result.get("residual", [])]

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
               "restarts_removed": sum(result["restarts_removed"] for result in results),
               "restarts_shown": sum(result["restarts_shown"] for result in results),
               "largest_hold": max((result["largest_hold"] for result in results), default=0),
               "hold": largest["hold"], "hold_bound": largest["hold_bound"],
               "by_way": ways,
               "largest_hold_join": max((result["largest_hold_join"] for result in results), default=0),
               "unknown_at_end": sum(result["unknown_at_end"] for result in results),
               "compared": sum(result["compared"] for result in results),
               "losses": losses, "kinds_found": sorted(found), "verdicts": verdicts,
               "failures": overall_failures,
               "wall_s": round(wall, 1)}
    document = {"set": arguments.set, "seed": arguments.seed, "cycle_ns": SNAPSHOT_CYCLE_NS,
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
    print("member runs took %.0f s, %d of %d runs passed, worst recovery %.1f us of %.1f us, largest hold"
          " %d of %d (%d after a join), waived checks %d"
          % (wall, overall["passed"], len(results), overall["worst_recovery_ns"] / 1000,
             overall["worst_recovery_bound_ns"] / 1000, overall["hold"], overall["hold_bound"],
             overall["largest_hold_join"], waived))
    if arguments.plant:
        print("planted fault: %s" % PLANTS[arguments.plant])
    print("member: %s (%s)" % ("pass" if not overall_failures else "FAIL", out))
    return 0 if not overall_failures else 1


if __name__ == "__main__":
    sys.exit(main())
