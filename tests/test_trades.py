# ============================================================================
# test_trades.py : trade records in the model, decoder and stimulus engine
# ============================================================================

import random

import pytest

from mdp import model, stimulus
from mdp.book import (Book, EVENT_STATUS, EVENT_T_FIELDS, EVENT_UPDATE, REJECT_T_FIELDS,
                      event_t, reject_t)
from mdp.decoder import (Entry, Member, MemberBook, decode_payload, is_restart, parse_frame,
                         read_templates)
from mdp.encoder import entry_beats, feed_budget, largest_entry_sizes, largest_payload
from mdp.frames import default_port, feed_frame
from mdp.record import Record, unpack_struct
from mdp.templates import load_templates

NEW, CHANGE, DELETE, TRADE = 0, 1, 2, 3
BID, ASK = 0, 1
DEPTH = 16
SEQ_MASK = 0xFFFFFFFF

GAP, ZERO, ABSENT, PRICE, SIZE = 5, 4, 1, 8, 9
STATUS_QUARANTINED, STATUS_ALL_QUARANTINED = 1, 3


# ============================================================================
# Rules as the specification states them
# ============================================================================

def expected_reason(row, last_iseq, level, price, size, iseq):
    """First failing trade check, in the order 5, 4, 1, 8, 9."""
    if iseq != (last_iseq + 1) & SEQ_MASK:
        return GAP
    if size == 0:
        return ZERO
    if level > len(row):
        return ABSENT
    if price != row[level - 1][0]:
        return PRICE
    if size > row[level - 1][1]:
        return SIZE
    return 0


def reference_apply(rows, action, side, level, price, size):
    """Book update on rows of occupied levels, trades filled in place."""
    row = rows[side]
    index = level - 1
    if action == NEW:
        row.insert(index, (price, size))
        del row[DEPTH:]
    elif action == CHANGE:
        row[index] = (price, size)
    elif action == DELETE:
        del row[index]
    else:
        resting_price, resting_size = row[index]
        if resting_size == size:
            del row[index]
        else:
            row[index] = (resting_price, resting_size - size)


def occupied(row):
    """Levels up to the first empty one, which must end the side."""
    levels = [tuple(level) for level in row]
    count = next((index for index, level in enumerate(levels) if level[1] == 0), len(levels))
    assert all(level == (0, 0) for level in levels[count:]), levels
    return levels[:count]


# ============================================================================
# One instrument of each implementation
# ============================================================================

class ModelBook:
    """Reference model validator of one instrument."""

    def __init__(self, instrument=7):
        self.book = Book(0)
        self.instrument = instrument
        self.iseq = 0

    def send(self, action, side, level, price, size, iseq=None):
        self.iseq = self.iseq + 1 if iseq is None else iseq
        decision, _, _ = self.book.apply(Record(action, side, 0, level - 1, self.instrument,
                                                price, size, self.iseq, 1000 + self.iseq))
        return decision.result, decision.reason

    def row(self, side):
        return occupied(self.book.rows[self.instrument][side])


class ShadowBookOne:
    """Stimulus engine shadow book of one instrument."""

    def __init__(self, instrument=7):
        self.book = stimulus.ShadowBook(0, power_on=False)
        self.instrument = instrument
        self.iseq = 0

    def send(self, action, side, level, price, size, iseq=None):
        self.iseq = self.iseq + 1 if iseq is None else iseq
        outcome = self.book.apply({"action": action, "side": side, "eom": 0,
                                   "level": level - 1, "instrument": self.instrument,
                                   "price": price, "size": size, "iseq": self.iseq,
                                   "cseq": 1000 + self.iseq})
        return outcome.result, outcome.reason

    def row(self, side):
        return occupied(self.book.instruments[self.instrument].row(side))


class MemberBookOne:
    """Member book of one instrument, fed entries with no checks."""

    def __init__(self, instrument=7):
        self.book = MemberBook(0)
        self.instrument = instrument
        self.iseq = 0

    def send(self, action, side, level, price, size, iseq=None):
        self.iseq = self.iseq + 1 if iseq is None else iseq
        values = {"Side": side, "Instrument": self.instrument, "Level": level,
                  "Price": price, "Size": size, "InstrumentSeq": self.iseq}
        if action == TRADE:
            self.book.apply_entry(Entry(4, "Trade", values))
        else:
            self.book.apply_entry(Entry(1, "BookUpdate", dict(values, Action=action)))
        return "accepted", 0

    def row(self, side):
        return occupied(self.book.rows(self.instrument)[side])


CHECKERS = {"model": ModelBook, "stimulus": ShadowBookOne}
APPLIERS = dict(CHECKERS, decoder=MemberBookOne)


def ladder(kind, depth=3):
    """Bids 1000 down and asks 1010 up in steps of 10, sizes 100 + k and 200 + k."""
    book = APPLIERS[kind]()
    for index in range(depth):
        assert book.send(NEW, BID, index + 1, 1000 - 10 * index, 100 + index) == ("accepted", 0)
    for index in range(depth):
        assert book.send(NEW, ASK, index + 1, 1010 + 10 * index, 200 + index) == ("accepted", 0)
    return book


# ============================================================================
# Template file
# ============================================================================

def test_trade_template_in_both_readers():
    fields = ["Instrument", "Side", "Level", "Price", "Size", "InstrumentSeq"]
    model_templates = load_templates()
    assert model_templates[4].name == "Trade"
    assert model_templates[4].field_names() == fields
    price = model_templates[4].fields[3]
    assert (price.operator, price.key, price.signed) == ("delta", "Price", True)
    assert model_templates[1].fields[4].key == "Price"
    member_templates = read_templates()
    assert member_templates[4].name == "Trade"
    assert [item.name for item in member_templates[4].items] == fields
    assert member_templates[4].items[3].delta and member_templates[4].items[3].signed


# ============================================================================
# Check order
# ============================================================================

# (name, side, level, price, size, sequence step, reason) against a ladder of 3
SINGLE_CHECKS = [
    ("gap", BID, 1, 1000, 10, 2, GAP),
    ("repeat", ASK, 1, 1010, 10, 0, GAP),
    ("zero_size", BID, 1, 1000, 0, 1, ZERO),
    ("absent_level_4", BID, 4, 970, 10, 1, ABSENT),
    ("absent_level_16", ASK, 16, 1160, 10, 1, ABSENT),
    ("price_above", BID, 1, 1001, 10, 1, PRICE),
    ("price_below", ASK, 2, 1019, 10, 1, PRICE),
    ("price_of_next_level", BID, 2, 980, 10, 1, PRICE),
    ("size_above", BID, 1, 1000, 101, 1, SIZE),
    ("size_above_ask_3", ASK, 3, 1030, 203, 1, SIZE),
]

# two rules broken at once, the first in the order wins
PAIRED_CHECKS = [
    ("gap_and_zero", BID, 1, 1000, 0, 2, GAP),
    ("gap_and_absent", BID, 5, 960, 1, 2, GAP),
    ("gap_and_price", ASK, 1, 1011, 1, 2, GAP),
    ("gap_and_size", ASK, 1, 1010, 500, 2, GAP),
    ("zero_and_absent", BID, 6, 950, 0, 1, ZERO),
    ("zero_and_price", ASK, 2, 1021, 0, 1, ZERO),
    ("absent_and_price", ASK, 4, 1, 5, 1, ABSENT),
    ("absent_and_size", BID, 4, 0, 5, 1, ABSENT),
    ("price_and_size", BID, 2, 991, 102, 1, PRICE),
]


@pytest.mark.parametrize("kind", sorted(CHECKERS))
@pytest.mark.parametrize("name, side, level, price, size, step, reason",
                         [pytest.param(*item, id=item[0])
                          for item in SINGLE_CHECKS + PAIRED_CHECKS])
def test_trade_check_order(kind, name, side, level, price, size, step, reason):
    book = ladder(kind)
    before = (book.row(BID), book.row(ASK))
    last = book.iseq
    assert book.send(TRADE, side, level, price, size, iseq=last + step) == ("rejected", reason)
    assert (book.row(BID), book.row(ASK)) == before


@pytest.mark.parametrize("kind", sorted(CHECKERS))
def test_trade_reasons_against_rules(kind):
    """Random trades on full and partial sides give the first failing rule, never 2, 3 or 6."""
    rng = random.Random(8)
    seen = set()
    for trial in range(600):
        book = ladder(kind, depth=rng.choice((0, 1, 3, 16)))
        side = rng.choice((BID, ASK))
        level = rng.randint(1, DEPTH)
        row = book.row(side)
        resting = row[level - 1] if level <= len(row) else (rng.randrange(0, 2000), 0)
        price = rng.choice((resting[0], resting[0] + 1, resting[0] - 1, 0))
        size = rng.choice((0, 1, resting[1], resting[1] + 1, 0xFFFFFFFF))
        iseq = book.iseq + rng.choice((0, 1, 1, 1, 2))
        want = expected_reason(row, book.iseq, level, price, size, iseq)
        result, reason = book.send(TRADE, side, level, price, size, iseq=iseq)
        assert reason not in (2, 3, 6), (trial, side, level, price, size)
        assert (result, reason) == (("accepted", 0) if want == 0 else ("rejected", want)), \
            (trial, side, level, price, size, iseq)
        seen.add(want)
    assert seen == {0, GAP, ZERO, ABSENT, PRICE, SIZE}


# ============================================================================
# Fill rule
# ============================================================================

@pytest.mark.parametrize("kind", sorted(APPLIERS))
@pytest.mark.parametrize("side", (BID, ASK))
@pytest.mark.parametrize("level", (1, 8, 16))
def test_partial_fill(kind, side, level):
    book = ladder(kind, depth=DEPTH)
    before = book.row(side)
    price, size = before[level - 1]
    assert book.send(TRADE, side, level, price, 37) == ("accepted", 0)
    expected = list(before)
    expected[level - 1] = (price, size - 37)
    assert book.row(side) == expected
    assert len(book.row(1 - side)) == DEPTH


@pytest.mark.parametrize("kind", sorted(APPLIERS))
@pytest.mark.parametrize("side", (BID, ASK))
@pytest.mark.parametrize("level", (1, 8, 16))
def test_full_fill_removes_level(kind, side, level):
    book = ladder(kind, depth=DEPTH)
    before = book.row(side)
    price, size = before[level - 1]
    assert book.send(TRADE, side, level, price, size) == ("accepted", 0)
    assert book.row(side) == before[:level - 1] + before[level:]
    assert len(book.row(side)) == DEPTH - 1
    if kind == "model":
        assert book.book.rows[book.instrument][side][DEPTH - 1] == (0, 0)
    if kind == "decoder":
        assert book.book.rows(book.instrument)[side][DEPTH - 1] == (0, 0)


@pytest.mark.parametrize("kind", sorted(APPLIERS))
def test_fill_in_two_trades_then_level_refilled(kind):
    book = ladder(kind)
    assert book.send(TRADE, ASK, 1, 1010, 150) == ("accepted", 0)
    assert book.row(ASK) == [(1010, 50), (1020, 201), (1030, 202)]
    assert book.send(TRADE, ASK, 1, 1010, 50) == ("accepted", 0)
    assert book.row(ASK) == [(1020, 201), (1030, 202)]
    assert book.send(NEW, ASK, 1, 1010, 9) == ("accepted", 0)
    assert book.row(ASK) == [(1010, 9), (1020, 201), (1030, 202)]


def test_member_skips_trades_covered_by_snapshot():
    book = MemberBook(1)
    book.load_snapshot({"Channel": 1, "Instrument": 7, "Status": 0, "InstrumentSeq": 10,
                        "ChannelSeq": 99, "BidLevels": [{"Price": 500, "Size": 8}],
                        "AskLevels": []})
    trade = {"Instrument": 7, "Side": BID, "Level": 1, "Price": 500, "Size": 3}
    book.apply_entry(Entry(4, "Trade", dict(trade, InstrumentSeq=10)))
    assert book.view(7) == ([(500, 8)], [], 10, False)
    book.apply_entry(Entry(4, "Trade", dict(trade, InstrumentSeq=11)))
    assert book.view(7) == ([(500, 5)], [], 11, False)
    book.apply_entry(Entry(4, "Trade", dict(trade, Size=5, InstrumentSeq=12)))
    assert book.view(7) == ([], [], 12, False)


@pytest.mark.parametrize("kind", sorted(CHECKERS))
@pytest.mark.parametrize("side", (BID, ASK))
def test_side_summary_after_fill_of_level_1(kind, side):
    """The best price and the non-empty flag follow the fill, as the crossed-book check shows."""
    other = 1 - side
    best = 1000
    second, far = (990, 500) if side == BID else (1010, 1500)

    # partial fill keeps the best price
    book = CHECKERS[kind]()
    book.send(NEW, side, 1, best, 10)
    book.send(NEW, side, 2, second, 10)
    assert book.send(TRADE, side, 1, best, 4) == ("accepted", 0)
    assert book.send(NEW, other, 1, best, 1) == ("rejected", 3)

    # full fill moves the best price to level 2
    book = CHECKERS[kind]()
    book.send(NEW, side, 1, best, 10)
    book.send(NEW, side, 2, second, 10)
    assert book.send(TRADE, side, 1, best, 10) == ("accepted", 0)
    assert book.send(NEW, other, 1, best, 1) == ("accepted", 0)
    assert book.send(NEW, other, 1, second, 1) == ("rejected", 3)

    # full fill of the only level leaves the side empty
    book = CHECKERS[kind]()
    book.send(NEW, side, 1, best, 10)
    assert book.send(TRADE, side, 1, best, 10) == ("accepted", 0)
    assert book.row(side) == []
    assert book.send(NEW, other, 1, far, 1) == ("accepted", 0)


# ============================================================================
# Model, shadow run and member fed together
# ============================================================================

def model_operation(item):
    kind = item["op"]
    if kind == "resync":
        return model.resync(item["channel"], item["instrument"],
                            [tuple(level) for level in item["bids"]],
                            [tuple(level) for level in item["asks"]], item["seq"])
    if kind == "core_reset":
        return model.core_reset()
    if kind == "snapshot":
        return model.snapshot(item["channel"], item["instrument"])
    return model.Operation(kind, item["channel"])


class Harness:
    """Model, stimulus shadow run and member, fed the same records of channel 0."""

    def __init__(self, start_of_day=True):
        self.publisher = model.Publisher()
        self.shadow = stimulus.ShadowRun()
        self.member = Member()
        self.seen = [0] * 4
        self.cseq = 1 << 40
        self.drain()
        if start_of_day:
            self.operation({"op": "start_of_day", "channel": 0})

    def record(self, action, side, level, price, size, iseq, instrument=7, eom=1):
        fields = {"action": action, "side": side, "eom": eom, "level": level - 1,
                  "instrument": instrument, "price": price, "size": size, "iseq": iseq,
                  "cseq": self.cseq}
        self.cseq += 1
        decision = self.publisher.record(0, Record(**fields))
        outcome = self.shadow.record(0, dict(fields))
        assert (decision.result, decision.reason) == (outcome.result, outcome.reason), fields
        self.drain()
        return decision.result, decision.reason

    def message(self, records):
        results = []
        for position, item in enumerate(records):
            results.append(self.record(*item, eom=int(position == len(records) - 1)))
        return results

    def operation(self, item):
        item = dict(item)
        reply = self.publisher.operation(model_operation(item))
        expected = self.shadow.operation(item)
        if item["op"] == "resync":
            assert reply.accepted == expected[0], item
        self.drain()
        return reply

    def drain(self):
        """Every datagram is new, restarts included, because each takes its
        pair's next number (Functional Specification, section 10.2)."""
        for pair in range(4):
            payloads = self.publisher.payloads[pair]
            for index in range(self.seen[pair], len(payloads)):
                verdict = self.member.receive(pair, payloads[index])
                assert verdict == "new", (pair, index, verdict)
            self.seen[pair] = len(payloads)
        assert len(self.publisher.payloads[0]) == self.shadow.counters[0].closed

    def payload(self, index=-1):
        return self.publisher.payloads[0][index]

    def entries(self, index=-1):
        return decode_payload(self.payload(index)).entries

    def rows(self, instrument=7):
        """Occupied (bids, asks), after checking that all three agree."""
        model_rows = tuple(occupied(row) for row in self.publisher.books[0].rows[instrument])
        state = self.shadow.books[0].instruments[instrument]
        shadow_rows = (occupied(state.bids), occupied(state.asks))
        member_rows = tuple(occupied(row) for row in self.member.books[0].rows(instrument))
        assert shadow_rows == model_rows, instrument
        if not state.stale:
            assert member_rows == model_rows, instrument
        return model_rows


def opened(harness, instrument=7):
    """Bids 1000, 990, 980 and asks 1010, 1020 at sequences 1 to 5."""
    records = [(NEW, BID, 1, 1000, 100, 1), (NEW, BID, 2, 990, 101, 2),
               (NEW, BID, 3, 980, 102, 3), (NEW, ASK, 1, 1010, 200, 4),
               (NEW, ASK, 2, 1020, 201, 5)]
    results = harness.message([item + (instrument,) for item in records])
    assert results == [("accepted", 0)] * 5
    return [[(1000, 100), (990, 101), (980, 102)], [(1010, 200), (1020, 201)]]


# ============================================================================
# Trades and other records on one instrument
# ============================================================================

def first_record(action, side):
    """A valid new, change, delete or trade on one side of the opened book."""
    if side == BID:
        return {NEW: (NEW, BID, 1, 1005, 7), CHANGE: (CHANGE, BID, 2, 995, 50),
                DELETE: (DELETE, BID, 1, 0, 0), TRADE: (TRADE, BID, 1, 1000, 100)}[action]
    return {NEW: (NEW, ASK, 1, 1005, 7), CHANGE: (CHANGE, ASK, 2, 1015, 50),
            DELETE: (DELETE, ASK, 1, 0, 0), TRADE: (TRADE, ASK, 1, 1010, 200)}[action]


def level_trade(rows, side, level, part=None):
    price, size = rows[side][level - 1]
    return (TRADE, side, level, price, size if part is None else part)


@pytest.mark.parametrize("action", (NEW, CHANGE, DELETE, TRADE), ids=("new", "change",
                                                                       "delete", "trade"))
@pytest.mark.parametrize("where", ("same", "opposite"))
@pytest.mark.parametrize("single_message", (False, True), ids=("two_messages", "one_message"))
def test_trade_after_record(action, where, single_message):
    """The trade hits the level as the record before it left it."""
    harness = Harness()
    rows = opened(harness)
    first = first_record(action, BID)
    reference_apply(rows, *first)
    if where == "same":
        level, part = {NEW: (1, None), CHANGE: (2, 20), DELETE: (1, None), TRADE: (1, 50)}[action]
        second = level_trade(rows, BID, level, part)
    else:
        second = level_trade(rows, ASK, 1)
    reference_apply(rows, *second)
    items = [first + (6,), second + (7,)]
    if single_message:
        assert harness.message(items) == [("accepted", 0)] * 2
    else:
        assert [harness.record(*item) for item in items] == [("accepted", 0)] * 2
    assert harness.rows() == (rows[BID], rows[ASK])


@pytest.mark.parametrize("action", (NEW, CHANGE, DELETE, TRADE), ids=("new", "change",
                                                                       "delete", "trade"))
@pytest.mark.parametrize("where", ("same", "opposite"))
@pytest.mark.parametrize("single_message", (False, True), ids=("two_messages", "one_message"))
def test_record_after_trade(action, where, single_message):
    """Each follower is valid only once the fill has removed bid level 1 (1000)."""
    harness = Harness()
    rows = opened(harness)
    trade = (TRADE, BID, 1, 1000, 100)
    reference_apply(rows, *trade)
    if where == "same":
        second = {NEW: (NEW, BID, 1, 1000, 9), CHANGE: (CHANGE, BID, 1, 985, 9),
                  DELETE: (DELETE, BID, 2, 0, 0), TRADE: (TRADE, BID, 1, 990, 101)}[action]
    else:
        second = {NEW: (NEW, ASK, 1, 995, 9), CHANGE: (CHANGE, ASK, 1, 995, 9),
                  DELETE: (DELETE, ASK, 1, 0, 0), TRADE: (TRADE, ASK, 1, 1010, 199)}[action]
    reference_apply(rows, *second)
    items = [trade + (6,), second + (7,)]
    if single_message:
        assert harness.message(items) == [("accepted", 0)] * 2
    else:
        assert [harness.record(*item) for item in items] == [("accepted", 0)] * 2
    assert harness.rows() == (rows[BID], rows[ASK])


def test_followers_rejected_without_the_fill():
    """Against the unfilled book the same followers break the price rules."""
    harness = Harness()
    opened(harness)
    assert harness.record(NEW, BID, 1, 1000, 9, 6) == ("rejected", 2)
    harness = Harness()
    opened(harness)
    assert harness.record(NEW, ASK, 1, 995, 9, 6) == ("rejected", 3)
    harness = Harness()
    opened(harness)
    assert harness.record(TRADE, BID, 1, 990, 101, 6) == ("rejected", PRICE)


def test_trade_checked_against_changed_level():
    harness = Harness()
    opened(harness)
    assert harness.message([(CHANGE, BID, 2, 995, 40, 6),
                            (TRADE, BID, 2, 990, 1, 7)]) == [("accepted", 0), ("rejected", PRICE)]
    harness = Harness()
    opened(harness)
    assert harness.message([(CHANGE, BID, 2, 995, 40, 6),
                            (TRADE, BID, 2, 995, 41, 7)]) == [("accepted", 0), ("rejected", SIZE)]
    harness = Harness()
    opened(harness)
    assert harness.message([(CHANGE, BID, 2, 995, 40, 6),
                            (TRADE, BID, 2, 995, 40, 7)]) == [("accepted", 0)] * 2
    assert harness.rows() == ([(1000, 100), (980, 102)], [(1010, 200), (1020, 201)])


# ============================================================================
# Events, entries and datagram close
# ============================================================================

def test_trade_event_and_entry():
    harness = Harness()
    opened(harness)
    assert harness.record(TRADE, ASK, 2, 1020, 21, 6, eom=1) == ("accepted", 0)
    event = harness.publisher.events[0][-1]
    assert (event.kind, event.action, event.side, event.level, event.instrument,
            event.price, event.size, event.iseq, event.eom) == \
        (EVENT_UPDATE, TRADE, ASK, 1, 7, 1020, 21, 6, 1)
    assert unpack_struct(event_t(event), EVENT_T_FIELDS)["action"] == TRADE
    [entry] = harness.entries()
    assert (entry.tid, entry.name) == (4, "Trade")
    assert entry.values == {"Instrument": 7, "Side": ASK, "Level": 2, "Price": 1020,
                            "Size": 21, "InstrumentSeq": 6}
    assert harness.publisher.encoders[0].entry_log[-1][0] == 4
    assert harness.shadow.counters[0].datagrams[-1] == [entry.values]


def test_snapshot_after_fills():
    harness = Harness()
    opened(harness)
    harness.message([(TRADE, BID, 2, 990, 101, 6), (TRADE, ASK, 1, 1010, 150, 7)])
    state = harness.operation({"op": "snapshot", "channel": 0, "instrument": 7})
    assert (state.status, state.iseq) == (0, 7)
    values = decode_payload(harness.publisher.payloads[3][-1]).entries[0].values
    assert values["BidLevels"] == [{"Price": 1000, "Size": 100}, {"Price": 980, "Size": 102}]
    assert values["AskLevels"] == [{"Price": 1010, "Size": 50}, {"Price": 1020, "Size": 201}]
    assert values["InstrumentSeq"] == 7


def test_trade_ending_a_message_closes_the_datagram():
    harness = Harness()
    opened(harness)
    closed = len(harness.publisher.payloads[0])
    assert harness.record(NEW, BID, 4, 970, 5, 6, eom=0) == ("accepted", 0)
    assert harness.record(TRADE, BID, 1, 1000, 1, 7, eom=0) == ("accepted", 0)
    assert len(harness.publisher.payloads[0]) == closed
    assert harness.record(TRADE, ASK, 1, 1010, 1, 8, eom=1) == ("accepted", 0)
    assert len(harness.publisher.payloads[0]) == closed + 1
    assert [entry.name for entry in harness.entries()] == ["BookUpdate", "Trade", "Trade"]
    assert harness.shadow.closed(0)


def test_trade_count_per_channel():
    harness = Harness()
    opened(harness)
    book = harness.publisher.books[0]
    accepted = book.accepted_count
    harness.message([(TRADE, BID, 1, 1000, 1, 6), (TRADE, BID, 1, 1000, 2, 7),
                     (TRADE, BID, 1, 1001, 2, 8)])
    assert book.accepted_count == accepted + 2 and book.rejected_count == 1
    assert book.trade_count == 2


# ============================================================================
# Rejects, drops and snapshots after a trade reject
# ============================================================================

@pytest.mark.parametrize("reason", (PRICE, SIZE), ids=("reason_8", "reason_9"))
@pytest.mark.parametrize("follower", (NEW, TRADE), ids=("new_after", "trade_after"))
def test_trade_reject_then_drop_and_snapshot(reason, follower):
    """Bid level 1 of instrument 200 is 100 x 10 at sequence 41; the trade at 42 fails."""
    harness = Harness()
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 200,
                               "bids": [[100, 10]], "asks": [[120, 4]], "seq": 41})
    assert reply.accepted
    book = harness.publisher.books[0]
    counts = (book.accepted_count, book.rejected_count, book.dropped_count)
    price, size = (101, 5) if reason == PRICE else (100, 11)
    assert harness.record(TRADE, BID, 1, price, size, 42, instrument=200, eom=1) == \
        ("rejected", reason)

    # status entry and reject log
    [status] = harness.entries()
    assert status.name == "InstrumentStatus"
    assert status.values == {"Instrument": 200, "Status": STATUS_QUARANTINED, "Reason": reason,
                             "InstrumentSeq": 41}
    event = harness.publisher.events[0][-1]
    assert event.kind == EVENT_STATUS
    assert unpack_struct(event_t(event), EVENT_T_FIELDS)["reason"] == reason
    [entry] = harness.publisher.reject_log[-1:]
    assert (entry.channel, entry.reason, entry.instrument, entry.action, entry.side,
            entry.eom, entry.level, entry.price, entry.size, entry.iseq) == \
        (0, reason, 200, TRADE, BID, 1, 0, price, size, 42)
    word0 = reject_t(entry) >> 128
    assert word0 == (reason << 16) | (200 << 8) | (TRADE << 6) | (1 << 4)
    assert unpack_struct(reject_t(entry), REJECT_T_FIELDS)["reason"] == reason

    # the next record of the instrument is dropped and counted, with no second reject
    logged = len(harness.publisher.reject_log)
    if follower == NEW:
        result = harness.record(NEW, BID, 1, 101, 3, 43, instrument=200, eom=1)
    else:
        result = harness.record(TRADE, BID, 1, 100, 3, 43, instrument=200, eom=1)
    assert result == ("dropped", 0)
    assert len(harness.publisher.reject_log) == logged
    assert (book.accepted_count, book.rejected_count, book.dropped_count) == \
        (counts[0], counts[1] + 1, counts[2] + 1)
    assert harness.rows(200) == ([(100, 10)], [(120, 4)])

    # the snapshot carries status 1 and the last applied sequence
    state = harness.operation({"op": "snapshot", "channel": 0, "instrument": 200})
    assert (state.status, state.iseq) == (STATUS_QUARANTINED, 41)
    snapshot = decode_payload(harness.publisher.payloads[3][-1]).entries[0].values
    assert (snapshot["Status"], snapshot["InstrumentSeq"]) == (STATUS_QUARANTINED, 41)
    assert snapshot["BidLevels"] == [{"Price": 100, "Size": 10}]
    assert harness.member.books[0].view(200)[3]


def test_trade_reject_of_gap_zero_and_absent_logged():
    harness = Harness()
    opened(harness, instrument=11)
    opened(harness, instrument=12)
    opened(harness, instrument=13)
    assert harness.record(TRADE, BID, 1, 1000, 1, 7, instrument=11) == ("rejected", GAP)
    assert harness.record(TRADE, BID, 1, 1000, 0, 6, instrument=12) == ("rejected", ZERO)
    assert harness.record(TRADE, ASK, 3, 1030, 1, 6, instrument=13) == ("rejected", ABSENT)
    assert [(entry.instrument, entry.reason, entry.action) for entry in
            harness.publisher.reject_log[-3:]] == [(11, GAP, 3), (12, ZERO, 3), (13, ABSENT, 3)]
    assert [status.values["Reason"] for status in
            [decode_payload(data).entries[0] for data in harness.publisher.payloads[0][-3:]]] \
        == [GAP, ZERO, ABSENT]


# ============================================================================
# Quarantine, resync, start of day and channel reset
# ============================================================================

def test_trades_of_quarantined_instrument_dropped():
    harness = Harness()
    opened(harness)
    assert harness.record(CHANGE, BID, 1, 1000, 0, 6) == ("rejected", ZERO)
    closed = len(harness.publisher.payloads[0])
    assert harness.record(NEW, BID, 1, 500, 1, 1, instrument=8, eom=0) == ("accepted", 0)
    assert harness.record(TRADE, BID, 1, 1000, 5, 7, eom=1) == ("dropped", 0)
    assert len(harness.publisher.payloads[0]) == closed + 1
    assert [entry.name for entry in harness.entries()] == ["BookUpdate"]
    assert harness.record(TRADE, BID, 1, 1000, 5, 9, eom=1) == ("dropped", 0)
    assert harness.rows() == ([(1000, 100), (990, 101), (980, 102)],
                              [(1010, 200), (1020, 201)])

    # dropped trades raise the highest dropped sequence, so a resync below it is refused
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 95]], "asks": [], "seq": 8})
    assert not reply.accepted and reply.dropped_valid and reply.highest_dropped == 9
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 95]], "asks": [], "seq": 9})
    assert reply.accepted


def test_trades_after_resync():
    harness = Harness()
    opened(harness)
    assert harness.record(DELETE, BID, 4, 0, 0, 6) == ("rejected", ABSENT)
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 50], [990, 60]], "asks": [[1010, 70]],
                               "seq": 20})
    assert reply.accepted
    logged = len(harness.publisher.reject_log)
    assert harness.record(TRADE, BID, 1, 1000, 50, 19) == ("dropped", 0)
    assert harness.record(TRADE, BID, 1, 1000, 50, 20) == ("dropped", 0)
    assert len(harness.publisher.reject_log) == logged
    assert harness.rows() == ([(1000, 50), (990, 60)], [(1010, 70)])
    assert harness.record(TRADE, BID, 1, 1000, 50, 21) == ("accepted", 0)
    assert harness.rows() == ([(990, 60)], [(1010, 70)])
    assert harness.entries()[0].values == {"Instrument": 7, "Side": BID, "Level": 1,
                                           "Price": 1000, "Size": 50, "InstrumentSeq": 21}

    # back to good: a repeated sequence is a gap again
    assert harness.record(TRADE, BID, 1, 990, 1, 21) == ("rejected", GAP)


def test_trade_across_sequence_wrap():
    harness = Harness()
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 50]], "asks": [], "seq": 0xFFFFFFFF})
    assert reply.accepted
    assert harness.record(TRADE, BID, 1, 1000, 20, 0xFFFFFFFE) == ("dropped", 0)
    assert harness.record(TRADE, BID, 1, 1000, 20, 0) == ("accepted", 0)
    assert harness.record(TRADE, BID, 1, 1000, 30, 1) == ("accepted", 0)
    assert harness.rows() == ([], [])
    assert [entry.values["InstrumentSeq"] for entry in harness.entries()] == [1]


def test_trade_above_resync_sequence_plus_one_rejected():
    harness = Harness()
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 50]], "asks": [], "seq": 20})
    assert reply.accepted
    assert harness.record(TRADE, BID, 1, 1000, 50, 22) == ("rejected", GAP)


def test_trades_after_start_of_day():
    harness = Harness()
    opened(harness)
    harness.operation({"op": "start_of_day", "channel": 0})
    assert harness.rows() == ([], [])
    assert harness.record(TRADE, BID, 1, 1000, 1, 6) == ("rejected", GAP)
    harness.operation({"op": "start_of_day", "channel": 0})
    assert harness.record(TRADE, BID, 1, 1000, 1, 1) == ("rejected", ABSENT)
    harness.operation({"op": "start_of_day", "channel": 0})
    assert harness.message([(NEW, ASK, 1, 1010, 9, 1), (TRADE, ASK, 1, 1010, 4, 2)]) == \
        [("accepted", 0)] * 2
    assert harness.rows() == ([], [(1010, 5)])


def test_trades_before_start_of_day_dropped():
    harness = Harness(start_of_day=False)
    assert harness.record(TRADE, BID, 1, 1000, 1, 1) == ("dropped", 0)
    assert harness.publisher.reject_log == []


@pytest.mark.parametrize("reset", ("channel_reset", "core_reset"))
def test_trades_after_reset(reset):
    """The restart datagram of a channel or core reset takes its pair's next
    number and is new. On pairs 1 and 2 a core reset follows the power reset's
    restart copies directly, and that second restart in a row is new as well
    (Functional Specification, sections 6.4 and 10.2)."""
    harness = Harness()
    opened(harness)
    before = [len(harness.publisher.payloads[pair]) for pair in range(3)]
    harness.operation({"op": reset, "channel": 0})
    [status] = harness.entries()
    assert status.values == {"Instrument": 0, "Status": STATUS_ALL_QUARANTINED, "Reason": 7,
                             "InstrumentSeq": 0}
    for pair in ((0, 1, 2) if reset == "core_reset" else (0,)):
        payloads = harness.publisher.payloads[pair]
        assert len(payloads) == before[pair] + 1, pair
        previous, restart = decode_payload(payloads[-2]), decode_payload(payloads[-1])
        assert restart.sequence == previous.sequence + 1, pair
        assert is_restart(restart), pair
        assert harness.member.sequences[pair].restarts()[-1] == \
            ("restart", restart.sequence, restart.sequence), pair
        if pair > 0:
            assert is_restart(previous) and previous.sequence == 16, pair
    logged = len(harness.publisher.reject_log)
    assert harness.record(TRADE, BID, 1, 1000, 1, 6) == ("dropped", 0)
    assert harness.record(TRADE, BID, 1, 1000, 1, 7) == ("dropped", 0)
    assert len(harness.publisher.reject_log) == logged
    state = harness.operation({"op": "snapshot", "channel": 0, "instrument": 7})
    assert state.status == STATUS_QUARANTINED
    assert harness.rows() == ([(1000, 100), (990, 101), (980, 102)],
                              [(1010, 200), (1020, 201)])
    reply = harness.operation({"op": "resync", "channel": 0, "instrument": 7,
                               "bids": [[1000, 100]], "asks": [], "seq": 7})
    assert reply.accepted
    assert harness.record(TRADE, BID, 1, 1000, 100, 8) == ("accepted", 0)
    assert harness.rows() == ([], [])


# ============================================================================
# Entry bytes
# ============================================================================

# packet 19, after the 17 restart copies, the start of day and one record:
# Trade, BookUpdate after a Trade, Trade after a BookUpdate
SHARED_BASE_PAYLOAD = bytes.fromhex(
    "00000013" "c0" "84" "83"
    "80" "01c8" "80" "81" "07e8" "86" "82"                  # price 1000, delta +1000
    "c0" "81" "80" "80" "01c8" "81" "81" "85" "83"          # price 1001, delta +1
    "c0" "84" "01c8" "80" "82" "ff" "84" "84")              # price 1000, delta -1

# largest Trade entry, then a BookUpdate and a Trade, each after the other template
LARGEST_TRADE = bytes.fromhex("80" "01ff" "81" "90" "0f7f7f7fff" "0f7f7f7fff" "0f00000081")
UPDATE_AFTER_TRADE = bytes.fromhex("c0" "81" "81" "80" "0180" "81" "7000000281" "0f00000080"
                                   "0f00000081")
TRADE_AFTER_UPDATE = bytes.fromhex("c0" "84" "01ff" "81" "8f" "0f7f7f7dfe" "0f7f7f7fff"
                                   "0f00000082")

HIGH, LOW = 255, 128
WORST_SEQ = 0xF0000000


def test_shared_delta_base_bytes():
    harness = Harness()
    assert harness.record(NEW, BID, 1, 1000, 10, 1, instrument=200) == ("accepted", 0)
    results = harness.message([(TRADE, BID, 1, 1000, 6, 2, 200), (NEW, BID, 1, 1001, 5, 3, 200),
                               (TRADE, BID, 2, 1000, 4, 4, 200)])
    assert results == [("accepted", 0)] * 3
    assert harness.payload().hex() == SHARED_BASE_PAYLOAD.hex()
    assert [item[0] for item in harness.publisher.encoders[0].entry_log[-3:]] == [4, 1, 4]
    assert harness.rows(200) == ([(1001, 5)], [])
    values = [entry.values for entry in decode_payload(SHARED_BASE_PAYLOAD).entries]
    assert [item["Price"] for item in values] == [1000, 1001, 1000]


def test_status_entry_leaves_delta_base():
    harness = Harness()
    opened(harness)
    opened(harness, instrument=8)
    results = harness.message([(TRADE, BID, 1, 1000, 1, 6, 7),
                               (CHANGE, ASK, 1, 1010, 0, 6, 8),
                               (TRADE, ASK, 2, 1020, 1, 7, 7)])
    assert results == [("accepted", 0), ("rejected", ZERO), ("accepted", 0)]
    body = harness.payload()[7:]
    trade = bytes.fromhex("80" "87" "80" "81" "07e8" "81" "86")
    status = bytes.fromhex("c0" "82" "88" "81" "84" "85")
    second = bytes.fromhex("c0" "84" "87" "81" "82" "94" "81" "87")    # delta +20
    assert body == trade + status + second


def worst_books(harness):
    """Instrument 255 full on both sides at high prices, 128 with one low bid."""
    asks = [[0xFFFFFFF0 + index, 0xFFFFFFFF] for index in range(DEPTH)]
    bids = [[0xF0000000 - index, 0xFFFFFFFF] for index in range(DEPTH)]
    for instrument, bid_rows, ask_rows in ((HIGH, bids, asks), (LOW, [[0x100, 0xFFFFFFFF]], [])):
        reply = harness.operation({"op": "resync", "channel": 0, "instrument": instrument,
                                   "bids": bid_rows, "asks": ask_rows, "seq": WORST_SEQ})
        assert reply.accepted


def worst_records(count):
    """Alternate full fills of the outermost high level with changes of the low bid."""
    records = []
    for index in range(count // 2):
        side, level = (ASK, DEPTH - index) if index < DEPTH else (BID, 2 * DEPTH - index)
        price = 0xFFFFFFF0 + level - 1 if side == ASK else 0xF0000000 - (level - 1)
        records.append((TRADE, side, level, price, 0xFFFFFFFF, WORST_SEQ + index + 1, HIGH))
        records.append((CHANGE, BID, 1, 0x100, 0xF0000000 + index, WORST_SEQ + index + 1, LOW))
    return records


def test_largest_trade_entries_by_hand():
    harness = Harness()
    worst_books(harness)
    assert harness.message(worst_records(8)) == [("accepted", 0)] * 8
    payload = harness.payload()
    sizes = [len(item[1]) for item in harness.publisher.encoders[0].entry_log[-8:]]
    assert sizes == [20, 22, 21, 22, 21, 22, 21, 22]
    assert len(payload) == 7 + 171
    assert payload[4:7] == bytes.fromhex("c0" "84" "88")
    assert payload[7:7 + 63] == LARGEST_TRADE + UPDATE_AFTER_TRADE + TRADE_AFTER_UPDATE
    frame = feed_frame(payload, default_port(0, "A"))
    assert len(frame) + 12 == 244
    assert largest_entry_sizes()["Trade"] == 20
    assert len(LARGEST_TRADE) == 20 and len(UPDATE_AFTER_TRADE) == 22
    assert len(TRADE_AFTER_UPDATE) == 21


def test_largest_entries_on_the_entry_stream():
    harness = Harness()
    worst_books(harness)
    harness.message(worst_records(8))
    log = harness.publisher.encoders[0].entry_log[-8:]
    beats = [entry_beats(*item) for item in log[:3]]
    assert [[beat[1] for beat in entry] for entry in beats] == [[8, 8, 4], [8, 8, 6], [8, 8, 5]]
    assert [entry[-1][4] for entry in beats] == [4, 1, 4]
    assert [beat[3] for beat in entry_beats(*log[-1])] == [0, 0, 1]


def test_feed_budget_with_trades():
    budget = feed_budget()
    assert (budget["body_bytes"], budget["wire_bytes"]) == (171, 244)
    assert round(budget["updates_per_second"]) == 4_098_361
    assert largest_payload() == 1382


def test_largest_datagram_of_64_entries():
    harness = Harness()
    worst_books(harness)
    assert harness.message(worst_records(64)) == [("accepted", 0)] * 64
    payload = harness.payload()
    assert len(payload) == 7 + 20 + 32 * 22 + 31 * 21 == 1382
    frame = parse_frame(feed_frame(payload, default_port(0, "B")))
    assert frame.payload == payload
    raw = feed_frame(payload, default_port(0, "B"))
    assert int.from_bytes(raw[8 + 14 + 2:8 + 14 + 4], "big") == 1410
    entries = decode_payload(payload).entries
    assert [entry.name for entry in entries] == ["Trade", "BookUpdate"] * 32
    assert harness.rows(HIGH) == ([], [])
    assert harness.rows(LOW) == ([(0x100, 0xF000001F)], [])


def test_trade_closes_at_64th_entry():
    harness = Harness()
    opened(harness)
    records = [(NEW, ASK, 3, 1030, 64, 6)]
    for index in range(64):
        records.append((TRADE, ASK, 3, 1030, 1, 7 + index))
    results = harness.message(records)
    assert results == [("accepted", 0)] * 65
    counts = [len(decode_payload(data).entries) for data in harness.publisher.payloads[0][-2:]]
    assert counts == [64, 1]
    assert harness.rows() == ([(1000, 100), (990, 101), (980, 102)], [(1010, 200), (1020, 201)])


# ============================================================================
# Random streams with trades
# ============================================================================

def engine_trade(engine, rng, number):
    """A valid trade on an occupied level of the engine's book, applied to it, or None."""
    rows = engine.book(number)
    options = [(side, index) for side in (BID, ASK) for index in range(len(rows[side]))]
    if not options:
        return None
    side, index = rng.choice(options)
    price, size = rows[side][index]
    traded = size if rng.random() < 0.4 else rng.randint(1, size)
    record = engine.record(number, TRADE, side, index, price, traded, advance=False)
    levels = [list(rows[BID]), list(rows[ASK])]
    reference_apply(levels, TRADE, side, index + 1, price, traded)
    rows[side] = levels[side]
    return record


def bad_trade(engine, rng, number):
    """A trade that fails only its price (reason 8) or its size (reason 9), or None."""
    rows = engine.book(number)
    options = [(side, index) for side in (BID, ASK) for index in range(len(rows[side]))]
    if not options:
        return None, 0
    side, index = rng.choice(options)
    price, size = rows[side][index]
    if size < 0xFFFFFFFF and rng.random() < 0.5:
        return engine.record(number, TRADE, side, index, price, size + 1, advance=False), SIZE
    price = price + 1 if price < 0xFFFFFFFF else price - 1
    return engine.record(number, TRADE, side, index, price, 1, advance=False), PRICE


def stream_check(seed, messages, trade_share, reject_share=0.0):
    """Random messages through the model; members equal the engine after every datagram."""
    rng = random.Random(seed)
    engine = stimulus.Engine(rng)
    harness = Harness()
    pool = rng.sample(range(256), 10)
    compared = trades = rejects = 0
    for _ in range(messages):
        records = []
        for _ in range(rng.randint(1, 16)):
            number = rng.choice(pool)
            draw = rng.random()
            record, reason = None, 0
            if draw < reject_share:
                record, reason = bad_trade(engine, rng, number)
            elif draw < reject_share + trade_share:
                record = engine_trade(engine, rng, number)
            records.append((record, reason) if record else (engine.valid(number), 0))

        # send, with every record after a reject of its instrument dropped
        quarantined = set()
        for position, (record, reason) in enumerate(records):
            eom = int(position == len(records) - 1)
            result = harness.record(record["action"], record["side"], record["level"] + 1,
                                    record["price"], record["size"], record["iseq"],
                                    record["instrument"], eom=eom)
            if record["instrument"] in quarantined:
                assert result == ("dropped", 0), record
            elif reason:
                assert result == ("rejected", reason), record
                quarantined.add(record["instrument"])
                rejects += 1
            else:
                assert result == ("accepted", 0), record
                trades += record["action"] == TRADE

        # the host copies each rejected instrument from the engine
        for number in sorted(quarantined):
            rows = engine.book(number)
            reply = harness.operation({"op": "resync", "channel": 0, "instrument": number,
                                       "bids": [list(level) for level in rows[BID]],
                                       "asks": [list(level) for level in rows[ASK]],
                                       "seq": engine.iseq[number]})
            assert reply.accepted, number

        for number in pool:
            rows = engine.book(number)
            expected = (occupied(rows[BID]), occupied(rows[ASK]))
            assert harness.rows(number) == expected, number
            _, _, iseq, stale = harness.member.books[0].view(number)
            assert (iseq, stale) == (engine.iseq[number], False), number
            compared += 1
    return compared, trades, rejects


def test_random_stream_with_trades_from_model_calls():
    compared, trades, rejects = stream_check(21, 300, trade_share=0.3)
    assert compared == 3000 and trades > 500 and rejects == 0


def test_random_stream_with_trade_rejects_and_resyncs():
    compared, trades, rejects = stream_check(22, 300, trade_share=0.3, reject_share=0.02)
    assert compared == 3000 and trades > 500 and rejects > 20


def test_random_stream_check_fails_on_lost_trade(monkeypatch):
    """A member that skips every 50th Trade entry is caught."""
    original = MemberBook.apply_entry
    count = [0]

    def apply_entry(book, entry):
        if entry.name == "Trade":
            count[0] += 1
            if count[0] % 50 == 0:
                return
        original(book, entry)
    monkeypatch.setattr(MemberBook, "apply_entry", apply_entry)
    with pytest.raises(AssertionError):
        stream_check(21, 300, trade_share=0.3)


# ============================================================================
# Stimulus cases with trades
# ============================================================================

class Follower:
    """The model and a member, fed each step of a case as the case grows."""

    def __init__(self, case):
        self.case = case
        self.publisher = model.Publisher(power_on=case.power_on)
        self.member = Member()
        self.step = 0
        self.seen = [0] * 4
        self.catch_up()

    def catch_up(self):
        case = self.case
        for step in case.steps[self.step:]:
            if step[0] == "record":
                _, channel, index = step
                fields = case.records[channel][index]
                decision = self.publisher.record(
                    channel, Record(**{key: fields[key] for key in stimulus.RECORD_FIELDS}))
                assert {"result": decision.result, "reason": decision.reason} == \
                    case.decisions[channel][index], (channel, index, fields)
            else:
                item = case.operations[step[1]]
                reply = self.publisher.operation(model_operation(item))
                if item["op"] == "resync":
                    assert reply.accepted == item["expect"]["accepted"], item
        self.step = len(case.steps)
        for pair in range(4):
            payloads = self.publisher.payloads[pair]
            # restarts take their pair's next number, so every datagram is new
            for data in payloads[self.seen[pair]:]:
                assert self.member.receive(pair, data) == "new"
            self.seen[pair] = len(payloads)
        for channel in range(3):
            assert len(self.publisher.payloads[channel]) == case.run.counters[channel].closed

    def compare_shadow(self, channel):
        """Member books against the case's expectations, model rows against its shadow."""
        book = self.case.run.books[channel]
        for number in sorted(book.touched):
            expected = book.expected(number)
            model_rows = [occupied(row) for row in self.publisher.books[channel].rows[number]]
            assert model_rows == [occupied(expected["bids"]), occupied(expected["asks"])], number
            _, _, iseq, stale = self.member.books[channel].view(number)
            assert stale == expected["stale"], (channel, number)
            if expected["published"] and not stale:
                member_rows = [occupied(row) for row in self.member.books[channel].rows(number)]
                assert (member_rows, iseq) == (model_rows, expected["iseq"]), (channel, number)

    def compare_engine(self, channel, numbers):
        """Member books against the engine's own, for instruments in good standing."""
        engine = self.case.engines[channel]
        for number in numbers:
            rows = engine.book(number)
            member_rows = [occupied(row) for row in self.member.books[channel].rows(number)]
            _, _, iseq, stale = self.member.books[channel].view(number)
            assert member_rows == [occupied(rows[BID]), occupied(rows[ASK])], (channel, number)
            assert (iseq, stale) == (engine.iseq[number], False), (channel, number)


def opened_case(name, seed):
    case = stimulus.Case(name, "", seed)
    for channel in range(3):
        case.start_of_day(channel)
    return case


def test_case_trade_partial_and_whole_level():
    case = opened_case("trade_fill", 3)
    engine = case.engines[0]
    follower = Follower(case)
    case.message(0, [engine.record(40, NEW, BID, index, 700 - index, 50) for index in range(4)])
    partial = case.trade(0, 40, BID, 1, size=20)
    whole = case.trade(0, 40, BID, 0, size="all")
    assert (partial["action"], partial["price"], partial["size"]) == (TRADE, 699, 20)
    assert (whole["action"], whole["price"], whole["size"]) == (TRADE, 700, 50)
    outcomes = case.message(0, [partial, whole])
    assert [outcome.result for outcome in outcomes] == ["accepted"] * 2
    assert engine.book(40)[BID] == [(699, 30), (698, 50), (697, 50)]
    follower.catch_up()
    follower.compare_engine(0, [40])
    follower.compare_shadow(0)


@pytest.mark.parametrize("reason", (GAP, ZERO, ABSENT, PRICE, SIZE))
def test_case_bad_trade_fails_with_its_reason_alone(reason):
    case = opened_case("bad_trade", 4 + reason)
    engine = case.engines[1]
    follower = Follower(case)
    case.message(1, [engine.record(9, NEW, ASK, index, 300 + index, 1000 + index)
                     for index in range(3)] + [engine.record(9, NEW, BID, 0, 299, 5)])
    rows = [list(engine.book(9)[BID]), list(engine.book(9)[ASK])]
    last = engine.iseq[9]
    record = case.bad_trade(1, 9, reason)
    assert record["action"] == TRADE
    assert expected_reason(rows[record["side"]], last, record["level"] + 1, record["price"],
                           record["size"], record["iseq"]) == reason
    assert [list(engine.book(9)[BID]), list(engine.book(9)[ASK])] == rows

    # sent, rejected, and the next record of the instrument dropped with no reject
    engine.iseq[9] = last
    outcome = case.inject_trade(1, 9, reason)
    assert (outcome.result, outcome.reason) == ("rejected", reason)
    follower.catch_up()
    assert follower.publisher.reject_log[-1].reason == reason
    logged = len(follower.publisher.reject_log)
    outcomes = case.message(1, [engine.valid(9)])
    assert outcomes[0].result == "dropped"
    follower.catch_up()
    assert len(follower.publisher.reject_log) == logged
    follower.compare_shadow(1)


def test_case_random_trades_equal_engine_after_every_datagram():
    case = opened_case("random_trades", 12)
    follower = Follower(case)
    pools = {channel: case.rng.sample(range(256), 8) for channel in range(3)}
    for turn in range(240):
        channel = turn % 3
        case.random_message(channel, pools[channel], case.rng.randint(1, 16), trade_share=0.35)
        follower.catch_up()
        follower.compare_engine(channel, pools[channel])
    trades = sum(record["action"] == TRADE for records in case.records for record in records)
    fills = sum(book.trades for book in case.run.books)
    assert trades == fills > 400
    assert sum(book.trade_count for book in follower.publisher.books) == trades


def test_build_random_with_trades():
    case = stimulus.build_random("random_trades", 13, 400, trade_share=0.3)
    follower = Follower(case)
    reasons = {decision["reason"] for decisions in case.decisions for decision in decisions}
    assert 6 not in reasons and len(reasons) > 2
    trades = sum(record["action"] == TRADE for records in case.records for record in records)
    assert trades > 300
    for channel in range(3):
        follower.compare_shadow(channel)


def test_worst_messages_on_the_wire():
    case = opened_case("worst", 14)
    follower = Follower(case)
    instruments = [128, 170, 213, 255]
    case.prepare_worst(0, instruments)
    follower.catch_up()
    for turn in range(60):
        first = len(case.records[0])
        outcomes = case.worst_message(0, instruments, trade_first=turn % 2 == 0)
        assert [outcome.result for outcome in outcomes] == ["accepted"] * 8
        follower.catch_up()

        # records at the bounds of the worst datagram
        records = case.records[0][first:]
        assert [record["action"] == TRADE for record in records] == \
            [(position % 2 == 0) == (turn % 2 == 0) for position in range(8)]
        for before, record in zip([None] + records, records):
            assert record["instrument"] >= 128 and record["size"] >= 1 << 28
            assert record["iseq"] >= 1 << 28
            if before:
                assert abs(record["price"] - before["price"]) >= 1 << 27

        # one datagram of 171 entry bytes, 244 bytes on the wire
        payload = follower.publisher.payloads[0][-1]
        assert len(payload) == 7 + 171
        assert len(feed_frame(payload, default_port(0, "A"))) + 12 == 244
        names = [entry.name for entry in decode_payload(payload).entries]
        assert names == (["Trade", "BookUpdate"] if turn % 2 == 0 else ["BookUpdate", "Trade"]) * 4
        follower.compare_engine(0, instruments)
