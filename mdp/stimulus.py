# ============================================================================
# stimulus.py : stimulus engine, shadow books and case writer
# ============================================================================

import argparse
import json
import os
import random
import struct
import sys
from dataclasses import dataclass, field

from .decoder import crc32c

CHANNELS = 3
INSTRUMENTS = 256
DEPTH = 16
SEQ_MASK = 0xFFFFFFFF
CSEQ_MASK = (1 << 64) - 1
PRICE_MAX = 0xFFFFFFFF
DATAGRAM_ENTRIES = 64
RESTART_COPIES = 17

NEW, CHANGE, DELETE, TRADE = 0, 1, 2, 3
BID, ASK = 0, 1

ACCEPTED, REJECTED, DROPPED = "accepted", "rejected", "dropped"

ABSENT, ORDER, CROSSED, ZERO_SIZE, SEQ_GAP, ACTION, CHANNEL = 1, 2, 3, 4, 5, 6, 7
TRADE_PRICE, TRADE_SIZE = 8, 9
TRADE_REASONS = (SEQ_GAP, ZERO_SIZE, ABSENT, TRADE_PRICE, TRADE_SIZE)
GOOD, QUARANTINED, RESYNCED, ALL_QUARANTINED, START_OF_DAY = 0, 1, 2, 3, 4

# worst datagram bounds
WORST_SIZE_MIN = 1 << 28
WORST_FILL_MAX = 1 << 29
WORST_REFILL_MIN = 1 << 31
WORST_SPACING = 1 << 28
WORST_LEVELS = 8

RECORD_FIELDS = ("action", "side", "eom", "level", "instrument", "price", "size", "iseq", "cseq")
GENERATOR = "python3 -m mdp.stimulus --out tests/cases"
FORMAT = "mdp-case 1"


def seq_above(a, b):
    """True when instrument sequence a is above b by the signed 32-bit difference."""
    difference = (a - b) & SEQ_MASK
    return difference != 0 and not difference & 0x80000000


def seq_next(a):
    return (a + 1) & SEQ_MASK


def pack_frame(fields):
    """32-byte record frame of a record dictionary, CRC-32C in W7."""
    word0 = ((0xA1 << 24) | (fields["action"] << 20) | (fields["side"] << 19)
             | (fields["eom"] << 16) | (fields["level"] << 8) | fields["instrument"])
    body = struct.pack(">7I", word0, fields["price"], fields["size"], fields["iseq"],
                       fields["cseq"] >> 32, fields["cseq"] & 0xFFFFFFFF, 0)
    return body + struct.pack(">I", crc32c(body))


# ============================================================================
# Side rows
# ============================================================================

def row_apply(row, action, index, price, size):
    """Apply a book update to a list of occupied levels, level index from 0."""
    row = list(row)
    if action == NEW:
        row.insert(index, (price, size))
        del row[DEPTH:]
    elif action == CHANGE:
        row[index] = (price, size)
    elif action == DELETE:
        del row[index]
    elif action == TRADE:
        price, remaining = row[index][0], row[index][1] - size
        if remaining:
            row[index] = (price, remaining)
        else:
            del row[index]
    return row


def in_order(side, outer, inner):
    """True when a level at inner price may stand beside the better level at outer price."""
    return inner < outer if side == BID else inner > outer


# ============================================================================
# Shadow book
# ============================================================================

@dataclass
class InstrumentState:
    bids: list = field(default_factory=list)
    asks: list = field(default_factory=list)
    iseq: int = 0
    status: int = GOOD
    dropped: bool = False
    highest: int = 0
    stale: bool = False
    published: bool = True

    def row(self, side):
        return self.bids if side == BID else self.asks

    def set_row(self, side, row):
        if side == BID:
            self.bids = row
        else:
            self.asks = row


@dataclass
class Outcome:
    result: str
    reason: int = 0
    events: list = field(default_factory=list)


class ShadowBook:
    """Validator state of one channel, from the record checks and quarantine rules."""

    def __init__(self, channel=0, power_on=True):
        self.channel = channel
        self.instruments = [InstrumentState() for _ in range(INSTRUMENTS)]
        self.cseq = 0
        self.trades = 0
        self.touched = set()
        if power_on:
            self.reset()

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def check(self, record):
        """Reject reason of a record against the instrument as it stands, 0 if none."""
        state = self.instruments[record["instrument"]]
        action, side, index = record["action"], record["side"], record["level"]
        price, size = record["price"], record["size"]
        if record["iseq"] != seq_next(state.iseq):
            return SEQ_GAP
        if action in (NEW, CHANGE, TRADE) and size == 0:
            return ZERO_SIZE
        row = state.row(side)
        if action in (CHANGE, DELETE, TRADE) and index >= len(row):
            return ABSENT
        if action == TRADE:
            if price != row[index][0]:
                return TRADE_PRICE
            if size > row[index][1]:
                return TRADE_SIZE
            return 0
        if action == NEW:
            if index > len(row):
                return ORDER
            if index > 0 and not in_order(side, row[index - 1][0], price):
                return ORDER
            if index < len(row) and not in_order(side, price, row[index][0]):
                return ORDER
        if action == CHANGE:
            if index > 0 and not in_order(side, row[index - 1][0], price):
                return ORDER
            if index + 1 < len(row) and not in_order(side, price, row[index + 1][0]):
                return ORDER
        after = row_apply(row, action, index, price, size)
        other = state.row(1 - side)
        if after and other:
            best_bid = (after if side == BID else other)[0][0]
            best_ask = (other if side == BID else after)[0][0]
            if best_bid >= best_ask:
                return CROSSED
        return 0

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def apply(self, record):
        """Outcome of one record, with the events the feed must carry for it."""
        number = record["instrument"]
        state = self.instruments[number]
        self.touched.add(number)
        eom = record["eom"]

        # quarantine and resync drops
        if state.status == QUARANTINED:
            if not state.dropped or seq_above(record["iseq"], state.highest):
                state.highest = record["iseq"]
            state.dropped = True
            return Outcome(DROPPED, 0, [("close",)] if eom else [])
        if state.status == RESYNCED and not seq_above(record["iseq"], state.iseq):
            return Outcome(DROPPED, 0, [("close",)] if eom else [])

        # checks
        reason = self.check(record)
        if reason:
            state.status = QUARANTINED
            state.dropped = False
            state.stale = True
            return Outcome(REJECTED, reason,
                           [("status", number, QUARANTINED, reason, state.iseq, eom)])

        # accepted
        side = record["side"]
        state.set_row(side, row_apply(state.row(side), record["action"], record["level"],
                                      record["price"], record["size"]))
        state.iseq = record["iseq"]
        state.status = GOOD
        self.cseq = record["cseq"]
        if record["action"] == TRADE:
            self.trades += 1
        return Outcome(ACCEPTED, 0, [("update", number, record["action"], side,
                                      record["level"], record["price"], record["size"],
                                      record["iseq"], eom)])

    # ------------------------------------------------------------------------
    # Host operations
    # ------------------------------------------------------------------------

    def resync(self, number, bids, asks, seq):
        """Host write at sequence seq. Returns (accepted, highest dropped or None, events)."""
        state = self.instruments[number]
        self.touched.add(number)
        highest = state.highest if state.dropped else None
        if state.dropped and seq_above(state.highest, seq):
            return False, highest, []
        state.bids = [tuple(level) for level in bids]
        state.asks = [tuple(level) for level in asks]
        state.iseq = seq & SEQ_MASK
        state.status = RESYNCED
        state.dropped = False
        state.stale = False
        state.published = True
        events = [("status", number, RESYNCED, 0, state.iseq, 0)]
        for side, row in ((BID, state.bids), (ASK, state.asks)):
            for index, (price, size) in enumerate(row):
                events.append(("update", number, NEW, side, index, price, size, state.iseq, 0))
        events[-1] = events[-1][:-1] + (1,)
        return True, highest, events

    def reset(self):
        """Channel or core reset: every instrument quarantined, rows kept."""
        for state in self.instruments:
            state.status = QUARANTINED
            state.dropped = False
            state.stale = True
        return [("status", 0, ALL_QUARANTINED, CHANNEL, 0, 1)]

    def start_of_day(self):
        """Every book cleared, and the channel-wide entry that tells members so."""
        self.instruments = [InstrumentState() for _ in range(INSTRUMENTS)]
        return [("status", 0, START_OF_DAY, 0, 0, 1)]

    def snapshot(self, number):
        """Snapshot entry values of one instrument, as the snapshot feed must carry them."""
        state = self.instruments[number]
        state.stale = state.status == QUARANTINED
        state.published = True
        return {"Channel": self.channel, "Instrument": number,
                "Status": 1 if state.status == QUARANTINED else 0,
                "InstrumentSeq": state.iseq, "ChannelSeq": self.cseq,
                "BidCount": len(state.bids),
                "BidLevels": [{"Price": p, "Size": s} for p, s in state.bids],
                "AskCount": len(state.asks),
                "AskLevels": [{"Price": p, "Size": s} for p, s in state.asks]}

    # ------------------------------------------------------------------------
    # Expected books
    # ------------------------------------------------------------------------

    def expected(self, number):
        state = self.instruments[number]
        return {"bids": [list(level) for level in state.bids],
                "asks": [list(level) for level in state.asks],
                "iseq": state.iseq, "status": state.status, "stale": state.stale,
                "published": state.published}

    def expected_books(self, numbers=None):
        numbers = sorted(self.touched) if numbers is None else numbers
        return {number: self.expected(number) for number in numbers}


# ============================================================================
# Datagram boundaries
# ============================================================================

class EntryCounter:
    """Entries of one channel pair, grouped into datagrams where the feed must
    close them. After a power reset the first datagram closed is counted once
    for each of its copies."""

    def __init__(self):
        self.current = []
        self.datagrams = []
        self.pending = set()
        self.copies = 0
        self.copied = 0

    @property
    def open(self):
        return len(self.current)

    @property
    def closed(self):
        return len(self.datagrams)

    def push(self, events):
        for event in events:
            if event[0] == "close":
                if self.current:
                    self._close()
                continue
            self.current.append(entry_values(event))
            if event[0] == "update":
                self.pending.add(event[1])
            if event[-1] or len(self.current) == DATAGRAM_ENTRIES:
                self._close()

    def flush(self, book, copies=None):
        """A reset discards the open datagram, so members miss its updates. A
        reset that came when only the first copies of a power reset's first
        datagram had closed owes the others to the next datagram."""
        if copies is not None:
            if not 0 < copies <= self.copied:
                raise ValueError("%d of %d copies closed" % (copies, self.copied))
            self.copies = self.copied - copies
            del self.datagrams[len(self.datagrams) - self.copies:]
        self.copied = 0
        for number in self.pending:
            book.instruments[number].published = False
        self.pending = set()
        self.current = []

    def power_reset(self, book, copies=RESTART_COPIES):
        """A power reset flushes like any reset and owes copies of the next
        datagram."""
        self.flush(book)
        self.copies = copies

    def _close(self):
        for _ in range(max(1, self.copies)):
            self.datagrams.append(self.current)
        self.copied = self.copies if self.copies > 1 else 0
        self.copies = 0
        self.current = []
        self.pending = set()


def entry_values(event):
    """Template field values of the feed entry for a shadow-book event."""
    if event[0] == "update":
        _, number, action, side, index, price, size, iseq, _ = event
        if action == TRADE:
            return {"Instrument": number, "Side": side, "Level": index + 1,
                    "Price": price, "Size": size, "InstrumentSeq": iseq}
        return {"Action": action, "Side": side, "Instrument": number, "Level": index + 1,
                "Price": price, "Size": size, "InstrumentSeq": iseq}
    _, number, status, reason, iseq, _ = event
    return {"Instrument": number, "Status": status, "Reason": reason, "InstrumentSeq": iseq}


# ============================================================================
# Shadow run of three channels
# ============================================================================

class ShadowRun:
    """Three shadow books and their datagram boundaries, fed in record order."""

    def __init__(self, power_on=True):
        self.books = [ShadowBook(channel, power_on=False) for channel in range(CHANNELS)]
        self.counters = [EntryCounter() for _ in range(CHANNELS)]
        self.replies = []
        if power_on:
            self.operation({"op": "power_reset"})

    def record(self, channel, record):
        outcome = self.books[channel].apply(record)
        self.counters[channel].push(outcome.events)
        return outcome

    def operation(self, operation):
        kind = operation["op"]
        if kind == "power_reset":
            for channel in range(CHANNELS):
                self.counters[channel].power_reset(self.books[channel])
                self.counters[channel].push(self.books[channel].reset())
            return None
        if kind == "core_reset":
            for channel in range(CHANNELS):
                self._reset(channel)
            return None
        channel = operation["channel"]
        if kind == "channel_reset":
            self._reset(channel, operation.get("copies"))
            return None
        if kind == "transmit_reset":
            return None
        book = self.books[channel]
        if kind == "start_of_day":
            self.counters[channel].push(book.start_of_day())
            return None
        if kind == "resync":
            accepted, highest, events = book.resync(operation["instrument"], operation["bids"],
                                                    operation["asks"], operation["seq"])
            self.counters[channel].push(events)
            self.replies.append((accepted, highest))
            return accepted, highest
        if kind == "snapshot":
            return book.snapshot(operation["instrument"])
        raise ValueError("unknown operation %s" % kind)

    def closed(self, channel):
        return self.counters[channel].open == 0

    def _reset(self, channel, copies=None):
        self.counters[channel].flush(self.books[channel], copies)
        self.counters[channel].push(self.books[channel].reset())


# ============================================================================
# Matching engine
# ============================================================================

class Engine:
    """Engine side of one channel: its own books, sequences and valid updates."""

    def __init__(self, rng, first_cseq=0):
        self.rng = rng
        self.rows = {}
        self.iseq = {}
        self.centre = {}
        self.cseq = first_cseq

    def book(self, number):
        if number not in self.rows:
            self.rows[number] = [[], []]
            self.iseq[number] = 0
            self.centre[number] = self.rng.choice(
                [self.rng.randrange(200, 5000), self.rng.randrange(1 << 20, 1 << 28),
                 self.rng.randrange(0xFFFF0000, 0xFFFFF000)])
        return self.rows[number]

    def next_iseq(self, number):
        self.book(number)
        return seq_next(self.iseq[number])

    def start_of_day(self):
        for number in self.rows:
            self.rows[number] = [[], []]
            self.iseq[number] = 0

    def record(self, number, action, side, index, price, size, iseq=None, advance=True):
        """Record dictionary with the engine's next sequence. advance applies it to the engine."""
        rows = self.book(number)
        iseq = self.next_iseq(number) if iseq is None else iseq & SEQ_MASK
        self.iseq[number] = iseq
        if advance:
            rows[side] = row_apply(rows[side], action, index, price, size)
        return {"action": action, "side": side, "eom": 0, "level": index,
                "instrument": number, "price": price, "size": size, "iseq": iseq, "cseq": 0}

    # ------------------------------------------------------------------------
    # Price bounds
    # ------------------------------------------------------------------------

    def bounds(self, number, side, index, action):
        """Inclusive (low, high) of a valid price at a level, or None."""
        rows = self.book(number)
        row, other = rows[side], rows[1 - side]
        centre = self.centre[number]
        inner_index = index if action == NEW else index + 1
        if side == BID:
            if index > 0:
                high = row[index - 1][0] - 1
            elif other:
                high = other[0][0] - 1
            else:
                high = centre - 1
            low = row[inner_index][0] + 1 if inner_index < len(row) else high - 40
        else:
            if index > 0:
                low = row[index - 1][0] + 1
            elif other:
                low = other[0][0] + 1
            else:
                low = centre + 1
            high = row[inner_index][0] - 1 if inner_index < len(row) else low + 40
        low, high = max(low, 1), min(high, PRICE_MAX)
        return (low, high) if low <= high else None

    def inside(self, number, action, side, index, size):
        """Update at a given level with the price halfway between its bounds."""
        low, high = self.bounds(number, side, index, action)
        return self.record(number, action, side, index, (low + high) // 2, size)

    def size(self):
        if self.rng.random() < 0.1:
            return self.rng.randrange(1 << 28, 1 << 32)
        return self.rng.randrange(1, 2000)

    def choices(self, number, sides=(BID, ASK)):
        rows = self.book(number)
        options = []
        for side in sides:
            row = rows[side]
            for index in range(min(len(row) + 1, DEPTH)):
                if self.bounds(number, side, index, NEW):
                    options.append((NEW, side, index))
            for index in range(len(row)):
                if self.bounds(number, side, index, CHANGE):
                    options.append((CHANGE, side, index))
                options.append((DELETE, side, index))
        return options

    def valid(self, number, sides=(BID, ASK), action=None):
        """A valid update of an instrument, applied to the engine books."""
        options = self.choices(number, sides)
        if action is not None:
            options = [option for option in options if option[0] == action] or options
        rows = self.book(number)
        weights = []
        for option in options:
            depth = len(rows[option[1]])
            weights.append({NEW: 3.0 if depth < 6 else 1.0, CHANGE: 2.0,
                            DELETE: 0.3 if depth < 4 else 1.0}[option[0]])
        action, side, index = self.rng.choices(options, weights)[0]
        if action == DELETE:
            price, size = self.rng.choice([(0, 0), rows[side][index], rows[side][index],
                                           (PRICE_MAX, PRICE_MAX)])
        else:
            low, high = self.bounds(number, side, index, action)
            price, size = self.rng.randint(low, high), self.size()
        return self.record(number, action, side, index, price, size)

    # ------------------------------------------------------------------------
    # Trades
    # ------------------------------------------------------------------------

    def occupied(self, number, sides=(BID, ASK)):
        """(side, index) of every occupied level of an instrument."""
        rows = self.book(number)
        return [(side, index) for side in sides for index in range(len(rows[side]))]

    def trade(self, number, side, index, size=None, price=None):
        """A valid trade against an occupied level, applied to the engine books.

        size None takes a random partial fill (the whole level when it holds
        one), "all" the whole level. price, when given, must be the level's.
        """
        row = self.book(number)[side]
        if not 0 <= index < len(row):
            raise ValueError("instrument %d has no level %d on side %d"
                             % (number, index + 1, side))
        level_price, level_size = row[index]
        if size is None:
            size = self.rng.randint(1, level_size - 1) if level_size > 1 else 1
        elif size == "all":
            size = level_size
        if not 1 <= size <= level_size:
            raise ValueError("a fill of %d does not fit a level of %d" % (size, level_size))
        if price is not None and price != level_price:
            raise ValueError("trade price %d against a level at %d, use bad_trade"
                             % (price, level_price))
        return self.record(number, TRADE, side, index, level_price, size)

    def random_trade(self, number):
        """A trade on a random occupied level, the whole level about one time in four."""
        side, index = self.rng.choice(self.occupied(number))
        return self.trade(number, side, index, "all" if self.rng.random() < 0.25 else None)

    def bad_trade_levels(self, number, reason):
        """Levels (side, index), best first, where a trade fails with reason and no other."""
        if reason not in TRADE_REASONS:
            raise ValueError("reason %d is not a trade reject" % reason)
        rows = self.book(number)
        occupied = self.occupied(number)
        if reason == ABSENT:
            return [(side, index) for side in (BID, ASK)
                    for index in range(len(rows[side]), DEPTH)]
        if reason == TRADE_SIZE:
            return [(side, index) for side, index in occupied
                    if rows[side][index][1] < SEQ_MASK]
        if reason == ZERO_SIZE:
            return occupied or [(side, index) for side in (BID, ASK) for index in range(DEPTH)]
        return occupied

    def bad_trade(self, number, reason, side=None, index=None, draw=None):
        """Trade that fails with reason and no other, leaving the engine books as they were.

        draw is the random size the trade is built from, taken from the
        generator when None.
        """
        draw = self.size() if draw is None else draw
        levels = [(level_side, level_index)
                  for level_side, level_index in self.bad_trade_levels(number, reason)
                  if side in (None, level_side) and index in (None, level_index)]
        if not levels:
            raise ValueError("instrument %d has no level for a reason %d trade" % (number, reason))
        side, index = levels[0]
        row = self.book(number)[side]
        if index >= len(row):
            size = 0 if reason == ZERO_SIZE else draw
            return self.record(number, TRADE, side, index, 100, size, advance=False)
        price, level_size = row[index]
        if reason == ZERO_SIZE:
            return self.record(number, TRADE, side, index, price, 0, advance=False)
        if reason == TRADE_PRICE:
            price = price + 1 if price < PRICE_MAX else price - 1
            return self.record(number, TRADE, side, index, price, 1 + draw % level_size,
                               advance=False)
        if reason == TRADE_SIZE:
            size = draw if draw > level_size else level_size + draw
            if size > SEQ_MASK:
                size = level_size + 1
            return self.record(number, TRADE, side, index, price, size, advance=False)
        iseq = seq_next(self.next_iseq(number))
        return self.record(number, TRADE, side, index, price, 1 + draw % level_size, iseq=iseq,
                           advance=False)


# ============================================================================
# Case builder
# ============================================================================

class Case:
    """One stimulus case: record streams, host operations, injections and expectations."""

    def __init__(self, name, description, seed, power_on=True, every=False):
        self.name = name
        self.description = description
        self.seed = seed
        self.power_on = power_on
        self.every = every
        self.rng = random.Random(seed)
        self.run = ShadowRun(power_on)
        self.engines = [Engine(self.rng, first_cseq=self.rng.choice([0, 1000, 1 << 40]))
                        for _ in range(CHANNELS)]
        self.first_cseq = [engine.cseq for engine in self.engines]
        self.records = [[] for _ in range(CHANNELS)]
        self.messages = [[] for _ in range(CHANNELS)]
        self.decisions = [[] for _ in range(CHANNELS)]
        self.operations = []
        self.injections = []
        self.checkpoints = []
        self.steps = []
        self.worst_turns = [0] * CHANNELS

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def send(self, channel, record):
        engine = self.engines[channel]
        record = dict(record)
        record["cseq"] = engine.cseq
        engine.cseq = (engine.cseq + 1) & CSEQ_MASK
        record["message"] = len(self.messages[channel])
        record["frame"] = pack_frame(record).hex()
        self.records[channel].append(record)
        outcome = self.run.record(channel, record)
        self.decisions[channel].append({"result": outcome.result, "reason": outcome.reason})
        self.steps.append(("record", channel, len(self.records[channel]) - 1))
        if self.every:
            self.checkpoint(channel)
        return outcome

    def message(self, channel, records):
        """Send 1 to 64 records as one engine message, eom on the last."""
        assert 1 <= len(records) <= 64
        first = len(self.records[channel])
        outcomes = []
        for position, record in enumerate(records):
            record = dict(record)
            record["eom"] = int(position == len(records) - 1)
            outcomes.append(self.send(channel, record))
        self.messages[channel].append([first, len(self.records[channel]) - 1])
        if not self.every:
            self.checkpoint(channel)
        return outcomes

    def random_message(self, channel, instruments, count=None, trade_share=0.0):
        """One message of valid records, of which about trade_share are trades."""
        engine = self.engines[channel]
        count = count or self.rng.randint(1, 12)
        records = []
        for _ in range(count):
            number = self.rng.choice(instruments)
            if trade_share and self.rng.random() < trade_share and engine.occupied(number):
                records.append(engine.random_trade(number))
            else:
                records.append(engine.valid(number))
        return self.message(channel, records)

    def trade(self, channel, number, side, index, size=None, eom=False, price=None):
        """Record of a valid trade against the engine's level index (0 to 15) of side.

        size None is a random partial fill and "all" the whole level, so the
        level is removed. The engine books take the fill at once, so records
        built after it see the level as the trade left it. price, when given,
        must be the level's price. The record is returned, not sent. send
        keeps its eom, and message sets eom on its last record only.
        """
        record = self.engines[channel].trade(number, side, index, size, price)
        record["eom"] = int(bool(eom))
        return record

    def bad_trade(self, channel, number, reason, side=None, index=None):
        """Record of one trade that the validator must reject with reason, and no other.

        Reasons are 4 (zero size), 1 (an empty level), 8 (a price other than
        the level's), 9 (a size above the level's) and 5 (a valid fill whose
        sequence skips one). It is built against the engine's own book, which
        it does not change. side and index choose the level, by default the
        first that suits, bid side and level 1 first. The record is returned,
        not sent; inject_trade sends it with the reject noted and checked.
        """
        return self.engines[channel].bad_trade(number, reason, side, index)

    def worst_message(self, channel, instruments, trade_first=True, count=8):
        """One eight-record message that gives the largest datagram on the wire,
        or a message of count records built the same way.

        Trades and changes alternate, starting with a trade when trade_first,
        and each record goes to another instrument than the one before, so
        every entry carries a five-byte price delta. A trade takes 2^28 to
        2^29 off the largest level of its instrument and a change sets the
        smallest level to a size from 2^31 up, so the sizes stay large message
        after message. The instruments must first be set up by prepare_worst.
        Raises ValueError when an entry would not take its largest size.
        """
        if len(instruments) < 2:
            raise ValueError("the worst message needs two instruments or more")
        engine = self.engines[channel]
        turn = self.worst_turns[channel]
        self.worst_turns[channel] += 1
        records = []
        base = 0
        for position in range(count):
            number = instruments[(position + turn) % len(instruments)]
            rows = engine.book(number)
            sizes = {level: rows[level[0]][level[1]][1] for level in engine.occupied(number)}
            if not sizes:
                raise ValueError("instrument %d has no level, run prepare_worst" % number)
            if (position % 2 == 0) == trade_first:
                side, index = max(sizes, key=sizes.get)
                largest = min(WORST_FILL_MAX, sizes[side, index] - 1)
                if largest < WORST_SIZE_MIN:
                    raise ValueError("instrument %d has no level above 2^28" % number)
                record = engine.trade(number, side, index,
                                      self.rng.randint(WORST_SIZE_MIN, largest))
            else:
                side, index = min(sizes, key=sizes.get)
                record = engine.record(number, CHANGE, side, index, rows[side][index][0],
                                       self.rng.randrange(WORST_REFILL_MIN, 1 << 32))

            # every field at its largest coded size
            delta = record["price"] - base
            if (number < 128 or record["size"] < WORST_SIZE_MIN
                    or record["iseq"] < WORST_SIZE_MIN or -(1 << 27) <= delta < (1 << 27)):
                raise ValueError("record %d of the worst message is not at its largest: %s"
                                 % (position, record))
            base = record["price"]
            records.append(record)
        return self.message(channel, records)

    # ------------------------------------------------------------------------
    # Injections
    # ------------------------------------------------------------------------

    def note(self, channel, index, kind, **parameters):
        entry = {"channel": channel, "index": index, "kind": kind}
        entry.update(parameters)
        self.injections.append(entry)

    def bad_record(self, channel, number, reason, detail):
        """A record that the validator must reject with reason, given the engine book."""
        engine = self.engines[channel]
        rows = engine.book(number)
        bids, asks = rows[BID], rows[ASK]
        size = engine.size()
        if detail == "trade" or reason in (TRADE_PRICE, TRADE_SIZE):
            return engine.bad_trade(number, reason, draw=size)
        if reason == ACTION:
            raise ValueError("reason 6 is reserved and never given")
        if reason == SEQ_GAP:
            base = engine.valid(number)
            if detail == "skip":
                iseq = seq_next(base["iseq"])
            else:
                iseq = (base["iseq"] - 1) & SEQ_MASK
            engine.iseq[number] = iseq
            return dict(base, iseq=iseq)
        if reason == ZERO_SIZE:
            action = NEW if detail == "new" else CHANGE
            saved = [list(bids), list(asks)]
            base = engine.valid(number, action=action)
            engine.rows[number] = saved
            return dict(base, size=0)
        if reason == ABSENT:
            side = BID if len(bids) < DEPTH else ASK
            index = len(rows[side])
            action = CHANGE if detail == "change" else DELETE
            return engine.record(number, action, side, index, 100, size, advance=False)
        if reason == ORDER:
            if detail == "new_beyond_empty":
                index = len(bids) + 1
                price = (bids[-1][0] - 1) if bids else 100
                return engine.record(number, NEW, BID, index, price, size, advance=False)
            if detail == "new_out_of_order":
                return engine.record(number, NEW, BID, 1, bids[0][0], size, advance=False)
            return engine.record(number, CHANGE, BID, 0, bids[1][0], size, advance=False)
        if reason == CROSSED:
            if detail == "change_ask":
                price = bids[0][0]
                if len(asks) > 1:
                    return engine.record(number, CHANGE, ASK, 0, price, size, advance=False)
            return engine.record(number, NEW, ASK, 0, bids[0][0], size, advance=False)
        raise ValueError(reason)

    def inject(self, channel, number, reason, detail="", message=None):
        """Send a rejected record, in its own message or within given records.

        detail "trade" makes it a trade, as bad_trade builds it.
        """
        record = self.bad_record(channel, number, reason, detail)
        return self._send_reject(channel, number, reason, detail, record, message)

    def inject_trade(self, channel, number, reason, side=None, index=None, message=None):
        """Send bad_trade(channel, number, reason, side, index) as inject sends a bad record."""
        record = self.bad_trade(channel, number, reason, side, index)
        return self._send_reject(channel, number, reason, "trade", record, message)

    def _send_reject(self, channel, number, reason, detail, record, message):
        records = list(message or []) + [record]
        index = len(self.records[channel]) + len(records) - 1
        self.note(channel, index, "reject", reason=reason, detail=detail, instrument=number)
        outcomes = self.message(channel, records)
        assert outcomes[-1].result == REJECTED and outcomes[-1].reason == reason, \
            (self.name, reason, detail, outcomes[-1])
        return outcomes[-1]

    def link_event(self, channel, kind, offset=0, **parameters):
        """Mark a link event at the record that will be sent offset records from now."""
        self.note(channel, len(self.records[channel]) + offset, kind, **parameters)

    # ------------------------------------------------------------------------
    # Host operations
    # ------------------------------------------------------------------------

    def operation(self, channel, op, **fields):
        entry = {"op": op, "channel": channel, "before": len(self.records[channel])}
        if op in ("core_reset", "power_reset"):
            entry["before_all"] = [len(records) for records in self.records]
        entry.update(fields)
        result = self.run.operation(entry)
        if op == "resync":
            entry["expect"] = {"accepted": result[0], "highest_dropped": result[1]}
        self.operations.append(entry)
        self.steps.append(("op", len(self.operations) - 1))
        for target in (range(CHANNELS) if op in ("core_reset", "power_reset") else [channel]):
            self.checkpoint(target)
        return result

    def start_of_day(self, channel, release=False):
        """release lets the engine send on as soon as the command is taken, so
        the records after it wait in the record FIFO."""
        self.engines[channel].start_of_day()
        if release:
            return self.operation(channel, "start_of_day", release=True)
        return self.operation(channel, "start_of_day")

    def host_copy(self, channel, number):
        """The engine's rows and sequence of an instrument, as the host reads them."""
        engine = self.engines[channel]
        rows = engine.book(number)
        return ([list(level) for level in rows[BID]], [list(level) for level in rows[ASK]],
                engine.iseq[number])

    def resync(self, channel, number, copy=None, expect=None):
        bids, asks, seq = copy or self.host_copy(channel, number)
        accepted, highest = self.operation(channel, "resync", instrument=number,
                                           bids=bids, asks=asks, seq=seq)
        if expect is not None:
            assert accepted == expect, (self.name, number, seq, highest)
        return accepted, highest

    def set_sequence(self, channel, number, seq):
        """Move an instrument to sequence seq by a resync of its engine book."""
        engine = self.engines[channel]
        engine.book(number)
        engine.iseq[number] = seq & SEQ_MASK
        return self.resync(channel, number, expect=True)

    def prepare_worst(self, channel, instruments, seq=WORST_SIZE_MIN):
        """Books for worst_message, written by one host resync per instrument at seq.

        Instrument k of the list is centred on (k + 1) x 2^28 ticks, so two of
        them lie more than 2^27 ticks apart, with eight levels a side one tick
        apart and sizes from 2^31 up. Instruments must be 128 or above, so
        that their field takes two bytes, and seq at least 2^28. Returns the
        resync replies.
        """
        if seq < WORST_SIZE_MIN or seq > SEQ_MASK:
            raise ValueError("the worst books need a sequence from 2^28 up")
        if len(instruments) * WORST_SPACING + WORST_LEVELS > PRICE_MAX:
            raise ValueError("at most 15 instruments fit the price range")
        engine = self.engines[channel]
        replies = []
        for position, number in enumerate(instruments):
            if not 128 <= number < INSTRUMENTS:
                raise ValueError("instrument %d is outside 128 to 255" % number)
            centre = (position + 1) * WORST_SPACING
            engine.book(number)
            engine.centre[number] = centre
            engine.rows[number] = [
                [(centre - 1 - level, self.rng.randrange(WORST_REFILL_MIN, 1 << 32))
                 for level in range(WORST_LEVELS)],
                [(centre + 1 + level, self.rng.randrange(WORST_REFILL_MIN, 1 << 32))
                 for level in range(WORST_LEVELS)]]
            engine.iseq[number] = seq
            replies.append(self.resync(channel, number, expect=True))
        return replies

    def channel_reset(self, channel, wait="published"):
        return self.operation(channel, "channel_reset", wait=wait)

    def core_reset(self, wait="published"):
        return self.operation(0, "core_reset", wait=wait)

    def power_reset(self, wait="published"):
        """Board reset in mid-run: a core reset that also starts every
        pair's packet sequence again at zero."""
        return self.operation(0, "power_reset", wait=wait)

    # ------------------------------------------------------------------------
    # Expectations and output
    # ------------------------------------------------------------------------

    def checkpoint(self, channel):
        book = self.run.books[channel]
        self.checkpoints.append({
            "channel": channel, "after": len(self.records[channel]) - 1,
            "cseq": book.cseq,
            "instruments": {str(number): state
                            for number, state in book.expected_books().items()}})

    def document(self):
        channels = []
        for channel in range(CHANNELS):
            channels.append({"channel": channel, "first_cseq": self.first_cseq[channel],
                             "records": self.records[channel],
                             "messages": self.messages[channel],
                             "decisions": self.decisions[channel]})
        return {"generated": "generated by " + GENERATOR, "format": FORMAT,
                "name": self.name, "description": self.description, "seed": self.seed,
                "power_on": self.power_on, "channels": channels,
                "operations": self.operations, "injections": self.injections,
                "checkpoints": self.checkpoints}

    def model_script(self):
        """Steps in the reference model's script format, in the order they happen."""
        steps = []
        for step in self.steps:
            if step[0] == "record":
                record = self.records[step[1]][step[2]]
                steps.append({"channel": step[1],
                              "record": {key: record[key] for key in RECORD_FIELDS}})
            else:
                operation = self.operations[step[1]]
                item = {"op": operation["op"], "channel": operation["channel"]}
                if operation["op"] == "resync":
                    item.update(instrument=operation["instrument"], seq=operation["seq"],
                                bids=operation["bids"], asks=operation["asks"])
                item.update(model_placement(operation))
                steps.append(item)
        return {"generated": "generated by " + GENERATOR, "pass_through": False,
                "power_on": self.power_on, "steps": steps}

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        for filename, document in (("case.json", self.document()),
                                   ("model.json", self.model_script())):
            with open(os.path.join(path, filename), "w") as out:
                out.write(dumps(document))
        return path


def model_placement(operation):
    """Fields of the reference model's operation that place a reset among the
    restart datagrams: the copies closed when a channel reset came during a
    power reset's copies, and for a transmit reset the restart marks that
    pair 3 had closed and not retired (mark "wire") or the power-up marks
    closed while copies were still owed, after at least one had retired."""
    if operation["op"] == "channel_reset" and "copies" in operation:
        return {"copies": operation["copies"]}
    if operation["op"] == "transmit_reset" and operation.get("mark") == "wire":
        return {"copies": 1, "retired": False}
    if operation["op"] == "transmit_reset" and "copies" in operation:
        return {"copies": operation["copies"], "retired": True}
    return {}


def dumps(document):
    """JSON with the generated key on the first line and one record a line."""
    text = json.dumps(document, separators=(",", ":"))
    first = '{"generated":%s,' % json.dumps(document["generated"])
    assert text.startswith(first)
    body = text[len(first):]
    for key in ('{"action"', '{"channel"', '{"op"', '{"result"', '{"kind"'):
        body = body.replace("," + key, ",\n" + key).replace("[" + key, "[\n" + key)
    return first + "\n" + body + "\n"


# ============================================================================
# Standard cases
# ============================================================================

def _opening(case):
    for channel in range(CHANNELS):
        case.start_of_day(channel)


def build_rejects_each_reason(seed):
    case = Case("rejects_each_reason",
                "every reject reason and variant on its own instrument, then drops and resyncs",
                seed)
    _opening(case)
    variants = [(SEQ_GAP, "skip"), (SEQ_GAP, "repeat"), (TRADE_SIZE, "trade"),
                (ZERO_SIZE, "new"), (ZERO_SIZE, "change"), (ABSENT, "change"), (ABSENT, "delete"),
                (ORDER, "new_beyond_empty"), (ORDER, "new_out_of_order"),
                (ORDER, "change_out_of_order"), (CROSSED, "new_ask"), (CROSSED, "change_ask")]
    engine = case.engines[0]
    numbers = list(range(10, 10 + len(variants)))
    for number in numbers:
        rows = [engine.record(number, NEW, BID, 0, 1000, 5), engine.record(number, NEW, BID, 1, 990, 6),
                engine.record(number, NEW, ASK, 0, 1010, 7), engine.record(number, NEW, ASK, 1, 1020, 8)]
        case.message(0, rows)
    case.random_message(1, [1, 2, 3], 6)
    for number, (reason, detail) in zip(numbers, variants):
        prefix = [engine.valid(numbers[-1] + 1)] if reason in (ABSENT, ORDER) else None
        case.inject(0, number, reason, detail, message=prefix)

    # drops of quarantined instruments, one ending a message
    dropped = [engine.valid(numbers[0]), engine.valid(numbers[1])]
    case.note(0, len(case.records[0]), "quarantined", instrument=numbers[0])
    case.note(0, len(case.records[0]) + 1, "quarantined", instrument=numbers[1])
    case.message(0, dropped)
    case.random_message(2, [7], 5)

    # recover two of them
    for number in numbers[:2]:
        case.resync(0, number, expect=True)
    case.message(0, [engine.valid(numbers[0]), engine.valid(numbers[1]), engine.valid(numbers[2])])
    return case


def build_r1_same_instrument_64(seed):
    case = Case("r1_same_instrument_64",
                "64-record engine messages on one instrument with alternating sides", seed)
    _opening(case)
    engine = case.engines[0]
    number = 42
    for _ in range(2):
        case.message(0, [engine.valid(number, sides=(position % 2,)) for position in range(64)])
    case.message(0, [engine.valid(number, sides=(position % 2,)) for position in range(8)])
    return case


def build_r10_full_side_cross(seed):
    case = Case("r10_full_side_cross",
                "a full 16-level bid side, inserts into it, then crossing orders", seed)
    _opening(case)
    engine = case.engines[0]
    number = 200
    case.message(0, [engine.record(number, NEW, ASK, 0, 5000, 10)]
                 + [engine.record(number, NEW, BID, level, 4990 - 10 * level, 100 + level)
                    for level in range(DEPTH)])
    case.message(0, [engine.inside(number, NEW, BID, index, size)
                     for index, size in ((0, 1), (15, 2), (8, 3), (15, 4))])
    case.message(0, [engine.inside(number, CHANGE, BID, 0, 5),
                     engine.record(number, DELETE, BID, 15, 0, 0),
                     engine.inside(number, NEW, BID, 15, 6)])
    case.inject(0, number, CROSSED, "new_ask")
    other = 201
    case.message(0, [engine.record(other, NEW, ASK, 0, 300, 1), engine.record(other, NEW, ASK, 1, 301, 1)]
                 + [engine.record(other, NEW, BID, level, 290 - level, 1) for level in range(DEPTH)])
    case.inject(0, other, CROSSED, "change_ask")
    return case


def build_resync_wrap(seed):
    case = Case("resync_wrap",
                "resyncs, refusals and drops across the 32-bit instrument sequence wrap", seed)
    _opening(case)
    engine = case.engines[0]

    # refusal and acceptance across the wrap
    number = 77
    case.message(0, [engine.valid(number) for _ in range(4)])
    case.set_sequence(0, number, 0xFFFFFFFB)
    case.message(0, [engine.valid(number) for _ in range(2)])
    case.inject(0, number, ZERO_SIZE, "new")
    stale = case.host_copy(0, number)
    first = len(case.records[0])
    case.message(0, [engine.valid(number) for _ in range(3)])
    for index in range(first, first + 3):
        case.note(0, index, "quarantined", instrument=number)
    case.resync(0, number, copy=stale, expect=False)
    case.resync(0, number, expect=True)
    case.message(0, [engine.valid(number) for _ in range(3)])

    # drop rule across the wrap
    other = 78
    case.message(0, [engine.valid(other) for _ in range(3)])
    case.inject(0, other, SEQ_GAP, "skip")
    engine.iseq[other] = 0xFFFFFFFD
    in_flight = [engine.valid(other) for _ in range(2)]
    case.resync(0, other, expect=True)
    case.note(0, len(case.records[0]), "in_flight", instrument=other)
    case.note(0, len(case.records[0]) + 1, "in_flight", instrument=other)
    case.message(0, in_flight + [engine.valid(other) for _ in range(3)])

    # refusal with the highest drop just past the wrap
    third = 79
    case.message(0, [engine.valid(third) for _ in range(2)])
    case.set_sequence(0, third, 0xFFFFFFFE)
    case.inject(0, third, TRADE_SIZE, "trade")
    stale = case.host_copy(0, third)
    case.message(0, [engine.valid(third) for _ in range(3)])
    case.resync(0, third, copy=stale, expect=False)
    case.resync(0, third, expect=True)
    case.message(0, [engine.valid(third) for _ in range(2)])
    return case


def build_resync_race(seed):
    case = Case("resync_race",
                "a resync while the instrument keeps sending, refused and then accepted", seed)
    _opening(case)
    engine = case.engines[1]
    number = 5
    case.message(1, [engine.valid(number) for _ in range(6)])
    case.inject(1, number, ABSENT, "delete")
    for _ in range(3):
        stale = case.host_copy(1, number)
        case.message(1, [engine.valid(number), engine.valid(9)])
        case.resync(1, number, copy=stale, expect=False)
    in_flight = [engine.valid(number) for _ in range(3)]
    case.resync(1, number, expect=True)
    case.message(1, in_flight + [engine.valid(number) for _ in range(5)])
    case.random_message(1, [number, 9], 10)
    return case


def build_quiet_resync_close(seed):
    case = Case("quiet_resync_close",
                "a resync on a quiet channel closes its datagram, and a dropped last record closes a message",
                seed)
    _opening(case)
    engine = case.engines[2]
    case.message(2, [engine.valid(number) for number in (1, 2, 3, 1, 2, 3)])
    if engine.rows[3][BID]:
        case.inject(2, 3, CROSSED, "new_ask")
    else:
        case.inject(2, 3, ORDER, "new_beyond_empty")
    records = [engine.valid(number) for number in (1, 2, 1, 2, 1, 2, 1)] + [engine.valid(3)]
    case.note(2, len(case.records[2]) + 7, "quarantined", instrument=3)
    case.message(2, records)
    case.resync(2, 3, expect=True)
    case.resync(2, 4, copy=([], [], 0), expect=True)
    return case


def build_random(name, seed, count, channels=(0, 1, 2), instruments=None, every=False,
                 trade_share=0.0):
    """Random messages until every channel has count records.

    About trade_share of the valid records are trades, and a share above
    zero adds the trade rejects to the injected ones.
    """
    description = "random valid traffic with occasional rejects and resyncs"
    if trade_share:
        description = "random valid traffic and trades with occasional rejects and resyncs"
    case = Case(name, description, seed, every=every)
    _opening(case)
    rng = case.rng
    pools = {channel: instruments or rng.sample(range(INSTRUMENTS), 12) for channel in channels}
    reasons = [(SEQ_GAP, "skip"), (TRADE_SIZE, "trade"), (ZERO_SIZE, "new"), (ABSENT, "change"),
               (ORDER, "new_beyond_empty"), (CROSSED, "new_ask")]
    if trade_share:
        reasons += [(SEQ_GAP, "trade"), (ZERO_SIZE, "trade"), (ABSENT, "trade"),
                    (TRADE_PRICE, "trade")]
    while min(len(case.records[channel]) for channel in channels) < count:
        channel = rng.choice(channels)
        engine = case.engines[channel]
        pool = pools[channel]
        draw = rng.random()
        quarantined = [number for number in pool
                       if case.run.books[channel].instruments[number].status == QUARANTINED]
        if draw < 0.04:
            number = rng.choice(pool)
            reason, detail = rng.choice(reasons)
            rows = engine.book(number)
            if reason == CROSSED and not (rows[BID] and len(rows[ASK]) < DEPTH):
                reason, detail = ZERO_SIZE, "new"
            if reason == ORDER and len(rows[BID]) > DEPTH - 2:
                reason, detail = TRADE_SIZE, "trade"
            if detail == "trade" and not engine.bad_trade_levels(number, reason):
                reason = ABSENT if engine.bad_trade_levels(number, ABSENT) else TRADE_SIZE
            if reason == ZERO_SIZE and not engine.choices(number):
                continue
            if quarantined and number in quarantined:
                continue
            case.inject(channel, number, reason, detail)
        elif draw < 0.08 and quarantined:
            case.resync(channel, rng.choice(quarantined), expect=True)
        else:
            case.random_message(channel, pool, rng.randint(1, 16), trade_share)
    return case


def mixed_records(case, channel, instruments, count, trade_share):
    """count valid records on the engine books, about trade_share of them trades."""
    engine = case.engines[channel]
    records = []
    for _ in range(count):
        number = case.rng.choice(instruments)
        if trade_share and case.rng.random() < trade_share and engine.occupied(number):
            records.append(engine.random_trade(number))
        else:
            records.append(engine.valid(number))
    return records


def build_link_case(name, kind, seed, description, trade_share=0.0, **parameters):
    case = Case(name, description, seed)
    _opening(case)
    pool = [3, 4, 5, 6]
    for _ in range(4):
        case.random_message(0, pool, 8, trade_share)
    records = mixed_records(case, 0, pool, 8, trade_share)
    case.link_event(0, kind, offset=3, **parameters)
    case.message(0, records)
    for _ in range(4):
        case.random_message(0, pool, 8, trade_share)
    case.random_message(1, [8, 9], 8, trade_share)
    return case


# Twenty-four records a message keep every datagram of channel 0 above 2.5 us
# on the wire, longer than the spacing of the transmit resets that hold it.
HELD_MESSAGES = 34
HELD_RECORDS = 24


def build_held_validator(seed):
    case = Case("held_validator",
                "messages at the full link rate held behind a feed pair that cannot send until"
                " the record FIFO holds the whole credit, then released", seed)
    _opening(case)
    pool = [3, 4, 5, 6]
    for _ in range(HELD_MESSAGES):
        case.random_message(0, pool, HELD_RECORDS, trade_share=0.25)
    case.random_message(1, [8, 9], 8)
    return case


def build_fifo_overrun(seed):
    """Messages at the full link rate back up behind the feed port, so the
    validator holds the link core, and the engine then sends past its
    limit until a record finds the record FIFO full."""
    case = Case("fifo_overrun", "an engine past its limit fills the record FIFO behind a held core",
                seed)
    _opening(case)
    pool = [3, 4, 5, 6]
    for _ in range(66):
        case.random_message(0, pool, 8)
    case.link_event(0, "overrun", offset=0, records=400)
    for _ in range(60):
        case.random_message(0, pool, 8)
    case.random_message(1, [8, 9], 8)
    return case


# share of trades in the messages around each mid-traffic reset
RESET_TRADE_SHARE = 0.5


def build_channel_reset(seed):
    case = Case("channel_reset",
                "channel resets at a message boundary and inside a message, then recovery", seed)
    _opening(case)
    pool = [20, 21, 22]
    for _ in range(3):
        case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    case.channel_reset(1, wait="published")
    case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    for number in pool:
        case.resync(1, number, expect=True)
    case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    records = mixed_records(case, 1, pool, 8, RESET_TRADE_SHARE)
    for record in records[:4]:
        case.send(1, record)
    case.channel_reset(1, wait="accepted")
    for record in records[4:7]:
        case.send(1, record)
    records[7]["eom"] = 1
    case.send(1, records[7])
    case.messages[1].append([len(case.records[1]) - 8, len(case.records[1]) - 1])
    case.checkpoint(1)
    case.start_of_day(1)
    case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    case.random_message(0, [1, 2], 6, RESET_TRADE_SHARE)

    # The testbench gives this reset as a one-cycle pulse of the register
    # bank's reset line, placed in the walk so that the walk's request meets
    # the first cycle after the release.
    case.operation(1, "channel_reset", wait="published", pulse=True)
    case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    for number in pool:
        case.resync(1, number, expect=True)
    case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    return case


def build_core_reset(seed):
    case = Case("core_reset", "a core reset in mid-traffic on every channel, then recovery", seed)
    _opening(case)
    pools = {0: [1, 2], 1: [3, 4], 2: [5, 6]}
    for channel in range(CHANNELS):
        for _ in range(2):
            case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    case.core_reset(wait="published")
    for channel in range(CHANNELS):
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
        for number in pools[channel]:
            case.resync(channel, number, expect=True)
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    return case


def build_snapshot_before_reset(seed):
    case = Case("snapshot_before_reset",
                "a snapshot captured just before a channel reset and sent after it, then recovery",
                seed)
    _opening(case)
    pool = [20, 21, 22]
    engine = case.engines[1]
    for side in (BID, ASK):
        case.message(1, [engine.inside(21, NEW, side, index, 100 + index) for index in range(4)])
    for _ in range(2):
        case.random_message(1, pool, 8)
    assert case.run.books[1].instruments[21].bids, "instrument 21 must hold levels at the reset"

    # The testbench forces this reset one cycle after the validator has
    # captured instrument 21 for the walk, so its snapshot leaves after it.
    case.operation(1, "channel_reset", wait="published", capture=21)
    case.random_message(1, pool, 8)
    for number in pool:
        case.resync(1, number, expect=True)
    case.random_message(1, pool, 8)
    case.random_message(0, [1, 2], 6)
    return case


# More datagrams of the pair than the feed buffer's resend depth of eight lie
# between each restart and the one before it, so a member that loses a
# restart datagram on both feeds sees the next datagram as a lost restart.
RESTART_SPACING = 24


def build_restart_after_traffic(seed):
    case = Case("restart_after_traffic",
                "a core reset and then a channel reset, each more than eight datagrams after the"
                " restart before it, with resyncs and traffic after each", seed)
    _opening(case)
    pools = {0: [1, 2], 1: [20, 21, 22], 2: [5, 6]}

    def beyond_window(channel, restart):
        last = case.run.counters[channel].closed - 1
        assert last - restart > 8, ("packet %d of channel %d is within the copy window"
                                    % (last - restart, channel))
        return last + 1

    # core reset behind traffic on every channel
    for _ in range(RESTART_SPACING):
        case.random_message(1, pools[1], 8, RESET_TRADE_SHARE)
    for channel in (0, 2):
        for _ in range(RESTART_SPACING // 2):
            case.random_message(channel, pools[channel], 4, RESET_TRADE_SHARE)
    restarts = [beyond_window(channel, 0) for channel in range(CHANNELS)]
    case.core_reset(wait="published")
    for channel in range(CHANNELS):
        for number in pools[channel]:
            case.resync(channel, number, expect=True)
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)

    # channel reset behind traffic on channel 1
    for _ in range(RESTART_SPACING - 4):
        case.random_message(1, pools[1], 8, RESET_TRADE_SHARE)
    beyond_window(1, restarts[1])
    case.channel_reset(1, wait="published")
    case.random_message(1, pools[1], 8, RESET_TRADE_SHARE)
    for number in pools[1]:
        case.resync(1, number, expect=True)
    for _ in range(4):
        case.random_message(1, pools[1], 8, RESET_TRADE_SHARE)
    case.random_message(0, pools[0], 6)
    return case


# Resyncs of two full books sit inside 64-record engine messages. Each
# accepted resync closes its datagram and adds 33 entries, so every message
# spans three or four datagrams, and a batch that meets the 64th entry goes
# on in the next datagram.
SPREAD_BOOKS = (140, 141)
SPREAD_RESYNCS = ((20, 42), (40, 50), (10, 30, 50))


def build_message_over_datagrams(seed):
    case = Case("message_over_datagrams",
                "64-record engine messages with resyncs of full books inside them, each message"
                " over three or four datagrams", seed)
    _opening(case)
    pool = [3, 4, 5, 6]
    engine = case.engines[0]
    for number in SPREAD_BOOKS:
        case.message(0, [engine.inside(number, NEW, side, index, 100 + index)
                         for side in (BID, ASK) for index in range(DEPTH)])
    case.random_message(0, pool, 8)

    for places in SPREAD_RESYNCS:
        records = mixed_records(case, 0, pool, 64, 0.25)
        records[-1]["eom"] = 1
        first = len(case.records[0])
        closed = case.run.counters[0].closed
        for position, record in enumerate(records):
            if position in places:
                number = SPREAD_BOOKS[places.index(position) % len(SPREAD_BOOKS)]
                case.resync(0, number, expect=True)
            case.send(0, record)
        case.messages[0].append([first, len(case.records[0]) - 1])
        case.checkpoint(0)
        assert case.run.counters[0].closed - closed >= 3, \
            "message %d spans fewer than three datagrams" % first
        case.random_message(0, pool, 8)
    case.random_message(1, [8, 9], 8)
    return case


# ============================================================================
# Full books
# ============================================================================
# Levels of one side lie 2^27 + 1 ticks apart and every size is 2^28 or
# more, so each price delta and size of a Snapshot entry takes five bytes.
FULL_SPACING = (1 << 27) + 1
FULL_SIZE_MIN = 1 << 28
FULL_LOW = 1 << 27
FULL_GAP = 1 << 26
FULL_CHECKPOINTS = 1000


class FullBooksCase(Case):
    """Case of 768 full books. A checkpoint of every touched book after each
    message would hold 256 full books each time, so checkpoints are taken
    only while checkpoints_on is set. The document also says after which
    record each channel's books are full."""

    def __init__(self, name, description, seed, generator=GENERATOR):
        super().__init__(name, description, seed)
        self.generator = generator
        self.checkpoints_on = True
        self.full_after = [0] * CHANNELS

    def checkpoint(self, channel):
        if self.checkpoints_on:
            super().checkpoint(channel)

    def document(self):
        document = super().document()
        document["generated"] = "generated by " + self.generator
        document["books_full_after"] = list(self.full_after)
        return document

    def full_size(self):
        return self.rng.randrange(FULL_SIZE_MIN, 1 << 32)

    def full_price(self, channel, number, side, index):
        low = FULL_LOW + 1000 * number + channel
        best_bid = low + (DEPTH - 1) * FULL_SPACING
        if side == BID:
            return best_bid - index * FULL_SPACING
        return best_bid + FULL_GAP + index * FULL_SPACING

    def fill(self, channel, number):
        """Four eight-record messages of new levels, each added behind the
        last level of its side, that leave the instrument with 16 levels a
        side."""
        engine = self.engines[channel]
        outcomes = []
        for side in (BID, ASK):
            for first in range(0, DEPTH, 8):
                outcomes += self.message(channel, [engine.record(number, NEW, side, index,
                                                                 self.full_price(channel, number,
                                                                                 side, index),
                                                                 self.full_size())
                                                   for index in range(first, first + 8)])
        return outcomes

    def keep_full(self, channel):
        """Eight records on random instruments: changes of a level's size,
        and deletes each followed by a new level at the same place."""
        engine = self.engines[channel]
        records = []
        while len(records) < 8:
            number = self.rng.randrange(INSTRUMENTS)
            side = self.rng.choice((BID, ASK))
            index = self.rng.randrange(DEPTH)
            price = self.full_price(channel, number, side, index)
            if len(records) < 7 and self.rng.random() < 0.5:
                records.append(engine.record(number, DELETE, side, index, 0, 0))
                records.append(engine.record(number, NEW, side, index, price, self.full_size()))
            else:
                records.append(engine.record(number, CHANGE, side, index, price, self.full_size()))
        return self.message(channel, records)


def build_full_books(seed, messages, generator=GENERATOR):
    """Every channel fills its 256 instruments to 16 levels a side and then
    sends the given number of eight-record messages that keep every book
    full. Checkpoints are taken after the opening, after the fill, every
    FULL_CHECKPOINTS messages and after the last message."""
    case = FullBooksCase("full_books", "256 instruments of 16 levels a side on every channel, kept"
                         " full at 4 M updates a second", seed, generator)
    _opening(case)
    case.checkpoints_on = False
    for number in range(INSTRUMENTS):
        for channel in range(CHANNELS):
            outcomes = case.fill(channel, number)
            assert all(outcome.result == ACCEPTED for outcome in outcomes), (channel, number)
    case.checkpoints_on = True
    for channel in range(CHANNELS):
        case.full_after[channel] = len(case.records[channel])
        case.checkpoint(channel)
    for count in range(1, messages + 1):
        case.checkpoints_on = count % FULL_CHECKPOINTS == 0 or count == messages
        for channel in range(CHANNELS):
            outcomes = case.keep_full(channel)
            assert all(outcome.result == ACCEPTED for outcome in outcomes), (channel, count)
    for channel in range(CHANNELS):
        books = case.run.books[channel].instruments
        assert all(len(book.bids) == DEPTH and len(book.asks) == DEPTH for book in books), channel
    return case


def build_start_of_day_books(seed):
    case = Case("start_of_day_books",
                "members hold books when a start of day comes, with records waiting in the FIFO",
                seed)
    _opening(case)
    pool = [30, 31, 32, 33]
    for _ in range(4):
        case.random_message(0, pool, 8)
    case.random_message(1, [40, 41], 8)
    case.start_of_day(0, release=True)
    first = len(case.records[0])
    case.note(0, first, "start_of_day_wait", count=24)
    case.random_message(0, pool[:2], 24)
    for _ in range(3):
        case.random_message(0, pool[:2], 8)
    case.random_message(1, [40, 41], 8)
    return case


# ============================================================================
# Restarts and lowered resyncs
# ============================================================================

def closed_since(case, channel, first):
    """Datagrams of a channel pair closed since datagram first."""
    return case.run.counters[channel].closed - first


def fill_books(case, channel, numbers):
    """16 levels a side on each instrument, with sizes of 2^28 and more and
    levels 2^27 + 1 ticks apart, so that each Snapshot frame is near the
    largest. Four eight-record messages an instrument."""
    engine = case.engines[channel]
    for number in numbers:
        low = FULL_LOW + 1000 * number + channel
        best_bid = low + (DEPTH - 1) * FULL_SPACING
        for side in (BID, ASK):
            for first in range(0, DEPTH, 8):
                records = []
                for index in range(first, first + 8):
                    price = (best_bid - index * FULL_SPACING if side == BID
                             else best_bid + FULL_GAP + index * FULL_SPACING)
                    records.append(engine.record(number, NEW, side, index, price,
                                                 case.rng.randrange(FULL_SIZE_MIN, 1 << 32)))
                outcomes = case.message(channel, records)
                assert all(outcome.result == ACCEPTED for outcome in outcomes), (channel, number)


def build_restart_within_copy_window(seed):
    case = Case("restart_within_copy_window",
                "a channel reset four datagrams after the restart before it, then recovery", seed)
    _opening(case)
    pool = [20, 21, 22]
    for _ in range(4):
        case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    case.channel_reset(1, wait="published")
    restart = case.run.counters[1].closed - 1
    case.random_message(1, pool, 8)
    for number in pool[:2]:
        case.resync(1, number, expect=True)
    case.random_message(1, pool[:2], 8, RESET_TRADE_SHARE)
    spacing = closed_since(case, 1, restart)
    assert 2 <= spacing <= 8, "the second restart follows the first by %d datagrams" % spacing
    case.channel_reset(1, wait="published")
    case.random_message(1, pool, 8)
    for number in pool:
        case.resync(1, number, expect=True)
    for _ in range(3):
        case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    case.random_message(0, [1, 2], 6)
    return case


# Eight 64-record messages of largest entries arrive every 6.8 us on the
# link, while each of their frames takes 11 us on the wire, so a frame is on
# the wire with two datagrams behind it once every one of them has closed.
FLUSH_MESSAGES = 8
FLUSH_BEHIND = 2
FLUSH_INSTRUMENTS = (128, 129, 130, 131)


def build_tx_reset_in_flush(seed):
    case = Case("tx_reset_in_flush",
                "a transmit reset during a channel reset's flush, which cuts the frame on the wire"
                " and retires it and the two datagrams behind it unsent", seed)
    _opening(case)
    pool = list(FLUSH_INSTRUMENTS)
    case.prepare_worst(0, pool)
    for _ in range(FLUSH_MESSAGES):
        case.worst_message(0, pool, count=64)
    case.operation(0, "channel_reset", wait="queued", in_flush=FLUSH_BEHIND)
    case.random_message(0, pool, 8)
    for number in pool:
        case.resync(0, number, expect=True)
    for _ in range(3):
        case.random_message(0, pool, 8)
    case.random_message(1, [8, 9], 8)
    return case


# Instruments 30 to 39 of channel 0 hold full books, so the walk runs ahead
# of the snapshot pair while it passes them and the snapshot of instrument
# 40 waits behind theirs.
LOWERED_FULL = tuple(range(30, 40))
LOWERED_INSTRUMENT = 40


def build_lowered_resync_after_snapshot(seed):
    case = Case("lowered_resync_after_snapshot",
                "a resync at a lower sequence written just after the walk's capture of the"
                " instrument, whose snapshot leaves after the resync, then updates", seed)
    _opening(case)
    fill_books(case, 0, LOWERED_FULL)
    engine = case.engines[0]
    number = LOWERED_INSTRUMENT
    for _ in range(3):
        case.message(0, [engine.valid(number) for _ in range(6)])
    return lower_after_capture(case, number, engine.iseq[number] - 12)


def lower_after_capture(case, number, low, join=False):
    """A resync of a channel 0 instrument at the lower sequence low, written
    just after the walk's capture of it, then three updates and other
    traffic. join notes a late join at the first record after the resync."""
    engine = case.engines[0]
    high = engine.iseq[number]
    engine.iseq[number] = low
    bids, asks, seq = case.host_copy(0, number)
    accepted, _ = case.operation(0, "resync", instrument=number, bids=bids, asks=asks, seq=seq,
                                 after_capture=number)
    assert accepted and seq < high
    if join:
        case.note(0, len(case.records[0]), "late_join", instrument=number)
    case.message(0, [engine.valid(number) for _ in range(3)])
    case.random_message(0, [41, 42], 8)
    case.random_message(1, [8, 9], 8)
    return case


LATE_INSTRUMENT = 7


def build_late_join_lowered_resync(seed):
    case = Case("late_join_lowered_resync",
                "60 updates of one instrument, a resync at 40 and two more updates, then the"
                " instrument quiet while others trade", seed)
    _opening(case)
    engine = case.engines[1]
    number = LATE_INSTRUMENT
    others = [11, 12, 13]
    while engine.iseq.get(number, 0) < 50:
        case.message(1, [engine.valid(number) for _ in range(5)]
                     + [engine.valid(case.rng.choice(others)) for _ in range(3)])

    # A member that joins here holds updates 51 to 60 when the resync comes.
    case.note(1, len(case.records[1]), "late_join", instrument=number)
    for _ in range(2):
        case.message(1, [engine.valid(number) for _ in range(5)])
    assert engine.iseq[number] == 60
    case.set_sequence(1, number, 40)
    case.message(1, [engine.valid(number), engine.valid(number)])
    for _ in range(6):
        case.random_message(1, others, 8)
    case.random_message(0, [1, 2], 6)
    return case


# Instrument 40 of channel 0 goes from 500 to 400 by a resync written just
# after the walk's capture of it, which waits behind the full books of 30 to
# 39, and a member joins at the datagram after the resync's.
JOIN_HIGH = 500
JOIN_LOW = 400


def build_join_after_lowered_resync(seed):
    case = Case("join_after_lowered_resync",
                "a join at the datagram after a resync that lowers an instrument from 500 to 400,"
                " with its snapshot captured before the resync still queued", seed)
    _opening(case)
    fill_books(case, 0, LOWERED_FULL)
    engine = case.engines[0]
    number = LOWERED_INSTRUMENT
    case.message(0, [engine.valid(number) for _ in range(6)])
    case.set_sequence(0, number, JOIN_HIGH - 3)
    case.message(0, [engine.valid(number) for _ in range(3)])
    assert engine.iseq[number] == JOIN_HIGH
    return lower_after_capture(case, number, JOIN_LOW, join=True)


# The snapshot pair holds four datagrams or more of full books when the
# transmit PLL loses lock for 50 us, longer than the capture-to-pins bound.
QUEUED_FULL = tuple(range(0, 12))
QUEUED_HOLD_NS = 50_000
QUEUED_DATAGRAMS = 4


def build_tx_reset_snapshots_queued(seed):
    case = Case("tx_reset_snapshots_queued",
                "the transmit PLL unlocked for 50 us while the snapshot pair holds snapshots of"
                " full books, then traffic", seed)
    _opening(case)
    fill_books(case, 0, QUEUED_FULL)
    case.random_message(1, [8, 9], 8)
    case.operation(0, "transmit_reset", hold_ns=QUEUED_HOLD_NS, queued=QUEUED_DATAGRAMS)
    for _ in range(3):
        case.random_message(0, [20, 21], 8)
    case.random_message(1, [8, 9], 8)
    return case


def build_core_reset_snapshot_mark(seed):
    case = Case("core_reset_snapshot_mark",
                "a core reset with full books in the walk, so the snapshot pair's restart mark"
                " goes out under the next number, then recovery", seed)
    _opening(case)
    fill_books(case, 0, tuple(range(0, 6)))
    pools = {0: [10, 11], 1: [3, 4], 2: [5, 6]}
    for channel in range(CHANNELS):
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    case.core_reset(wait="published")
    for channel in range(CHANNELS):
        for number in pools[channel]:
            case.resync(channel, number, expect=True)
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    return case


def build_power_reset_restart(seed):
    case = Case("power_reset_restart",
                "a board reset in mid-traffic on every channel, then recovery", seed)
    _opening(case)
    pools = {0: [1, 2], 1: [3, 4], 2: [5, 6]}
    for channel in range(CHANNELS):
        for _ in range(3):
            case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    case.power_reset(wait="published")
    for channel in range(CHANNELS):
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
        for number in pools[channel]:
            case.resync(channel, number, expect=True)
        for _ in range(2):
            case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    return case


# A transmit reset meets the restart mark of a host core reset, first while
# the mark is in the walk and then while its frame is on the wire. Either
# discard may take the mark, which pair 3 must then send again.
MARK_HOLD_NS = 2000


def build_core_reset_mark_discard(seed):
    case = Case("core_reset_mark_discard",
                "host core resets whose restart mark a transmit reset meets in the walk and then"
                " on the wire, then recovery", seed)
    _opening(case)
    pools = {0: [10, 11], 1: [3, 4], 2: [5, 6]}
    for channel in range(CHANNELS):
        case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    for where in ("walk", "wire"):
        case.core_reset(wait="published")
        case.operation(0, "transmit_reset", mark=where, hold_ns=MARK_HOLD_NS)
        for channel in range(CHANNELS):
            for number in pools[channel]:
                case.resync(channel, number, expect=True)
            case.random_message(channel, pools[channel], 8, RESET_TRADE_SHARE)
    return case


# From the ninth power-up copy on, a packer takes the next copy only after
# a retire, so a reset placed just after a close finds none taken and not
# closed. Both resets come before the 17th copy has closed.
COPIES_CLOSED = 14
MARKS_CLOSED = 12


def build_channel_reset_in_copies(seed):
    case = Case("channel_reset_in_copies",
                "a channel reset of channel 1 after %d of its power-up restart datagrams have"
                " closed, then traffic" % COPIES_CLOSED, seed)
    assert 8 < COPIES_CLOSED < RESTART_COPIES
    case.operation(1, "channel_reset", copies=COPIES_CLOSED)
    _opening(case)
    pool = [20, 21, 22]
    for _ in range(4):
        case.random_message(1, pool, 8, RESET_TRADE_SHARE)
    case.random_message(0, [1, 2], 6)
    return case


def build_transmit_reset_in_copies(seed):
    case = Case("transmit_reset_in_copies",
                "the transmit PLL unlocked after %d of the snapshot pair's power-up restart marks"
                " have closed, then traffic" % MARKS_CLOSED, seed)
    assert 8 < MARKS_CLOSED < RESTART_COPIES
    case.operation(0, "transmit_reset", copies=MARKS_CLOSED, hold_ns=MARK_HOLD_NS)
    _opening(case)
    for channel in range(CHANNELS):
        for _ in range(2):
            case.random_message(channel, [30 + channel, 40 + channel], 8, RESET_TRADE_SHARE)
    return case


def standard_cases(seed=1):
    """Every standard case, built in a fixed order from one base seed."""
    builders = [
        lambda: build_rejects_each_reason(seed + 1),
        lambda: build_r1_same_instrument_64(seed + 2),
        lambda: build_r10_full_side_cross(seed + 3),
        lambda: build_resync_wrap(seed + 4),
        lambda: build_resync_race(seed + 5),
        lambda: build_quiet_resync_close(seed + 6),
        lambda: build_link_case("crc_in_message", "crc_error", seed + 7,
                                "a CRC error inside an engine message", word=2, bit=5),
        lambda: build_link_case("lane_slip", "lane_slip", seed + 8,
                                "a one-bit slip of lane 2 in mid-traffic", lane=2, bits=1),
        lambda: build_link_case("half_word_rotation", "half_word_rotation", seed + 9,
                                "every lane late by one half-word in mid-traffic", bits=4),
        lambda: build_link_case("clock_loss", "clock_loss", seed + 10,
                                "the forwarded clock stops for 2 us inside a record", word=4, ns=2000),
        lambda: build_link_case("marker_lost", "marker_lost", seed + 11,
                                "a CRC error whose following marker is destroyed", word=5, bit=0),
        lambda: build_link_case("word_reset", "word_reset", seed + 12,
                                "a word-domain reset inside a record", RESET_TRADE_SHARE, word=3),
        lambda: build_link_case("tx_reset", "tx_reset", seed + 13,
                                "a transmit reset while a datagram is on the wire",
                                RESET_TRADE_SHARE),
        lambda: build_fifo_overrun(seed + 17),
        lambda: build_channel_reset(seed + 14),
        lambda: build_core_reset(seed + 15),
        lambda: build_start_of_day_books(seed + 17),
        lambda: build_random("random_small", seed + 16, 60),
        lambda: build_held_validator(seed + 18),
        lambda: build_snapshot_before_reset(seed + 19),
        lambda: build_restart_after_traffic(seed + 20),
        lambda: build_message_over_datagrams(seed + 21),
        lambda: build_restart_within_copy_window(seed + 22),
        lambda: build_tx_reset_in_flush(seed + 23),
        lambda: build_lowered_resync_after_snapshot(seed + 24),
        lambda: build_late_join_lowered_resync(seed + 25),
        lambda: build_join_after_lowered_resync(seed + 29),
        lambda: build_tx_reset_snapshots_queued(seed + 26),
        lambda: build_core_reset_snapshot_mark(seed + 27),
        lambda: build_power_reset_restart(seed + 28),
        lambda: build_core_reset_mark_discard(seed + 29),
        lambda: build_channel_reset_in_copies(seed + 30),
        lambda: build_transmit_reset_in_copies(seed + 31),
    ]

    # Imported here because the trade cases import this module. A missing
    # module must stop the run rather than leave the trade cases out.
    from . import trade_cases
    builders += trade_cases.trade_builders(seed)
    return [builder() for builder in builders]


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m mdp.stimulus")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append")
    parser.add_argument("--every", action="store_true")
    parser.add_argument("--long", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trade-share", type=float, default=0.25)
    arguments = parser.parse_args(argv)

    cases = standard_cases(arguments.seed)
    if arguments.long:
        cases.append(build_random("random_long", arguments.seed + 100, arguments.long,
                                  trade_share=arguments.trade_share))
    if arguments.case:
        unknown = set(arguments.case) - {case.name for case in cases}
        if unknown:
            parser.error("unknown case %s" % ", ".join(sorted(unknown)))
        cases = [case for case in cases if case.name in arguments.case]
    for case in cases:
        if arguments.every:
            case = rebuild_every(case)
        path = case.write(arguments.out)
        print("%-22s %4d records  %s" % (case.name, sum(len(r) for r in case.records), path))
    return 0


def rebuild_every(case):
    """The same case with a checkpoint after every record."""
    every = Case(case.name, case.description, case.seed, case.power_on, every=True)
    return _replay_into(case, every)


def _replay_into(source, target):
    target.rng = random.Random(source.seed)
    target.first_cseq = list(source.first_cseq)
    for step in source.steps:
        if step[0] == "record":
            record = source.records[step[1]][step[2]]
            target.engines[step[1]].cseq = record["cseq"]
            target.send(step[1], {key: record[key] for key in RECORD_FIELDS})
        else:
            operation = dict(source.operations[step[1]])
            operation.pop("expect", None)
            kind, channel = operation.pop("op"), operation.pop("channel")
            operation.pop("before", None)
            operation.pop("before_all", None)
            target.operation(channel, kind, **operation)
    for channel in range(CHANNELS):
        for record, original in zip(target.records[channel], source.records[channel]):
            record["message"] = original["message"]
    target.messages = source.messages
    target.injections = source.injections
    return target


if __name__ == "__main__":
    sys.exit(main())
