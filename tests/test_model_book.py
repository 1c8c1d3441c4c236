# ============================================================================
# test_model_book.py : validator checks, quarantine, resync and resets
# ============================================================================

from mdp.book import (Book, Event, Reject, event_t, reject_t, seq_diff, EVENT_CLOSE,
                      EVENT_STATUS, EVENT_UPDATE, EVENT_T_FIELDS, REJECT_T_FIELDS)
from mdp.record import Record, struct_width

NEW, CHANGE, DELETE, TRADE = 0, 1, 2, 3
BID, ASK = 0, 1


def rec(action, side, level, price, size, iseq, instrument=1, eom=0, cseq=0):
    """Record with the level given as 1..16."""
    return Record(action, side, eom, level - 1, instrument, price, size, iseq, cseq)


class Feeder:
    """Book of one instrument with its own running instrument sequence."""

    def __init__(self, instrument=1):
        self.book = Book(0)
        self.instrument = instrument
        self.iseq = 0

    def send(self, action, side, level, price, size, eom=0, iseq=None):
        if iseq is None:
            iseq = self.iseq + 1
        self.iseq = iseq
        return self.book.apply(rec(action, side, level, price, size, iseq,
                                   self.instrument, eom, cseq=100 + iseq))

    def ok(self, *args, **kwargs):
        decision, events, reject = self.send(*args, **kwargs)
        assert decision.result == "accepted", decision
        return events

    def reason(self, *args, **kwargs):
        decision, _, _ = self.send(*args, **kwargs)
        return decision.reason if decision.result == "rejected" else decision.result

    def row(self, side):
        return [level for level in self.book.rows[self.instrument][side] if level[1]]


def two_sided():
    """Bids 100, 99, 98 and asks 105, 106."""
    feeder = Feeder()
    for level, price in enumerate((100, 99, 98), 1):
        feeder.ok(NEW, BID, level, price, 10)
    for level, price in enumerate((105, 106), 1):
        feeder.ok(NEW, ASK, level, price, 20)
    return feeder


# ============================================================================
# Book operations
# ============================================================================

def test_new_change_delete_shift():
    feeder = two_sided()
    feeder.ok(NEW, BID, 1, 101, 7)
    assert feeder.row(BID) == [(101, 7), (100, 10), (99, 10), (98, 10)]
    feeder.ok(CHANGE, BID, 2, 100, 3)
    feeder.ok(DELETE, BID, 1, 0, 0)
    assert feeder.row(BID) == [(100, 3), (99, 10), (98, 10)]
    assert feeder.book.rows[1][BID][15] == (0, 0)


def test_new_at_full_side_drops_level_16():
    feeder = Feeder()
    for level in range(1, 17):
        feeder.ok(NEW, ASK, level, 200 + level, level)
    feeder.ok(NEW, ASK, 1, 200, 99)
    row = feeder.row(ASK)
    assert len(row) == 16 and row[0] == (200, 99) and row[-1] == (215, 15)

    # a new at level 16 is ordered against the level it displaces
    assert feeder.reason(NEW, ASK, 16, 216, 1) == 2
    feeder = Feeder()
    for level in range(1, 17):
        feeder.ok(NEW, ASK, level, 200 + 10 * level, 1)
    feeder.ok(NEW, ASK, 16, 355, 2)
    assert feeder.row(ASK)[-2:] == [(350, 1), (355, 2)]


# ============================================================================
# Reject reasons
# ============================================================================

def test_reason_5_sequence_gap_and_duplicate():
    feeder = two_sided()
    assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=feeder.iseq + 2) == 5
    feeder = two_sided()
    assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=feeder.iseq) == 5


def test_reason_6_never_given():
    # code 6 is reserved, and a trade on its level is a fill
    assert two_sided().reason(TRADE, BID, 1, 100, 1) == "accepted"


def test_reason_4_zero_size():
    assert two_sided().reason(NEW, BID, 4, 97, 0) == 4
    assert two_sided().reason(CHANGE, ASK, 1, 105, 0) == 4


def test_reason_1_absent_level():
    assert two_sided().reason(CHANGE, ASK, 3, 107, 1) == 1
    assert two_sided().reason(DELETE, BID, 4, 0, 0) == 1


def test_reason_2_price_order():
    assert two_sided().reason(NEW, BID, 2, 100, 1) == 2         # equal to level 1
    assert two_sided().reason(NEW, BID, 2, 101, 1) == 2         # above level 1
    assert two_sided().reason(NEW, BID, 2, 98, 1) == 2          # not above old level 2
    assert two_sided().reason(NEW, ASK, 2, 107, 1) == 2
    assert two_sided().reason(CHANGE, BID, 2, 98, 1) == 2       # onto level 3
    assert two_sided().reason(CHANGE, ASK, 1, 106, 1) == 2
    assert two_sided().reason(NEW, BID, 5, 50, 1) == 2          # level 4 empty
    feeder = two_sided()
    feeder.ok(CHANGE, BID, 2, 99, 4)
    assert feeder.reason(NEW, BID, 4, 97, 1) == "accepted"


def check_new_beyond_empty_level():
    """Bid side holds only level 1 at 100, best ask 105, new bid at level 3."""
    feeder = Feeder()
    feeder.ok(NEW, BID, 1, 100, 10)
    feeder.ok(NEW, ASK, 1, 105, 10)
    assert feeder.reason(NEW, BID, 3, 102, 5) == 2
    assert feeder.row(BID) == [(100, 10)]


def test_reason_2_new_beyond_empty_level():
    check_new_beyond_empty_level()


def test_reason_3_crossed_book():
    assert two_sided().reason(NEW, BID, 1, 105, 1) == 3
    assert two_sided().reason(CHANGE, ASK, 1, 100, 1) == 3
    assert two_sided().reason(NEW, ASK, 1, 101, 1) == "accepted"


def test_reason_3_full_side_then_crossing_order():
    feeder = Feeder()
    for level in range(1, 17):
        feeder.ok(NEW, BID, level, 1000 - level, 5)
    assert len(feeder.row(BID)) == 16
    assert feeder.reason(NEW, ASK, 1, 999, 5) == 3
    feeder = Feeder()
    for level in range(1, 17):
        feeder.ok(NEW, BID, level, 1000 - level, 5)
    assert feeder.reason(NEW, ASK, 1, 1000, 5) == "accepted"


def test_check_order():
    # first failing check in the stated order gives the reason
    assert two_sided().reason(TRADE, BID, 9, 0, 0, iseq=50) == 5
    assert two_sided().reason(TRADE, BID, 9, 0, 0) == 4
    assert two_sided().reason(CHANGE, BID, 9, 0, 0) == 4
    assert two_sided().reason(CHANGE, BID, 9, 90, 1) == 1
    assert two_sided().reason(NEW, BID, 1, 200, 1) == 3
    assert two_sided().reason(NEW, BID, 2, 200, 1) == 2


# ============================================================================
# Quarantine
# ============================================================================

def test_reject_changes_nothing_and_quarantines():
    feeder = two_sided()
    before = [list(side) for side in feeder.book.rows[1]]
    decision, events, reject = feeder.send(NEW, BID, 1, 110, 1, eom=1)
    assert decision.reason == 3
    assert feeder.book.rows[1] == before
    assert events == [Event(EVENT_STATUS, eom=1, instrument=1, iseq=5, status=1, reason=3)]
    assert (reject.reason, reject.instrument, reject.iseq, reject.cseq_low, reject.eom) == (3, 1, 6, 106, 1)

    decision, events, reject = feeder.send(CHANGE, BID, 1, 100, 1)
    assert decision.result == "dropped" and events == [] and reject is None
    decision, events, _ = feeder.send(CHANGE, BID, 1, 100, 1, eom=1)
    assert decision.result == "dropped" and events == [Event(EVENT_CLOSE, eom=1)]
    assert feeder.book.highest_dropped[1] == 8
    assert feeder.book.snapshot(1).status == 1


def test_highest_dropped_keeps_maximum():
    feeder = two_sided()
    feeder.send(NEW, BID, 1, 110, 1)
    for iseq in (9, 12, 10):
        feeder.send(CHANGE, BID, 1, 100, 1, iseq=iseq)
    assert feeder.book.highest_dropped[1] == 12


# ============================================================================
# Host resync
# ============================================================================

def quarantined_with_drops(drops):
    feeder = two_sided()
    feeder.send(NEW, BID, 1, 110, 1)
    for iseq in drops:
        feeder.send(CHANGE, BID, 1, 100, 1, iseq=iseq)
    return feeder


def test_resync_refused_then_accepted_and_published():
    feeder = quarantined_with_drops([7, 8, 9])
    reply, events = feeder.book.resync(1, [(100, 1)], [(105, 2)], 8)
    assert not reply.accepted and reply.dropped_valid and reply.highest_dropped == 9
    assert events == []

    reply, events = feeder.book.resync(1, [(100, 1), (99, 2)], [(105, 3)], 9)
    assert reply.accepted
    assert events == [
        Event(EVENT_STATUS, instrument=1, iseq=9, status=2),
        Event(EVENT_UPDATE, action=NEW, side=BID, level=0, instrument=1, price=100, size=1, iseq=9),
        Event(EVENT_UPDATE, action=NEW, side=BID, level=1, instrument=1, price=99, size=2, iseq=9),
        Event(EVENT_UPDATE, eom=1, action=NEW, side=ASK, level=0, instrument=1, price=105, size=3, iseq=9),
    ]
    assert feeder.book.snapshot(1).status == 0


def test_resync_drops_at_or_below_s():
    feeder = quarantined_with_drops([7])
    feeder.book.resync(1, [(100, 1)], [], 9)
    assert feeder.reason(CHANGE, BID, 1, 100, 2, iseq=8) == "dropped"
    decision, events, _ = feeder.send(CHANGE, BID, 1, 100, 2, iseq=9, eom=1)
    assert decision.result == "dropped" and events == [Event(EVENT_CLOSE, eom=1)]
    assert feeder.book.rejected_count == 1
    assert feeder.reason(CHANGE, BID, 1, 100, 2, iseq=10) == "accepted"
    # the drop rule ends with the first accepted record
    assert feeder.reason(CHANGE, BID, 1, 100, 2, iseq=9) == 5


def test_resync_of_empty_book_closes_on_status():
    feeder = quarantined_with_drops([])
    reply, events = feeder.book.resync(1, [], [], 6)
    assert reply.accepted and events == [Event(EVENT_STATUS, eom=1, instrument=1, iseq=6, status=2)]


def check_sequence_wrap():
    """Gap check, refusal and drop rule across the 32-bit wrap."""
    feeder = Feeder()
    feeder.book.resync(1, [(100, 1)], [], 0xFFFFFFFD)
    feeder.iseq = 0xFFFFFFFD
    assert feeder.reason(CHANGE, BID, 1, 100, 2, iseq=0xFFFFFFFE) == "accepted"
    assert feeder.reason(DELETE, ASK, 1, 0, 0, iseq=0xFFFFFFFF) == 1
    for iseq in (0xFFFFFFFF, 0, 1, 2):
        assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=iseq) == "dropped"
    assert feeder.book.highest_dropped[1] == 2
    assert not feeder.book.resync(1, [(100, 1)], [], 1)[0].accepted
    assert feeder.book.resync(1, [(100, 1)], [], 2)[0].accepted
    assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=3) == "accepted"

    feeder = Feeder()
    feeder.book.resync(1, [(100, 1)], [], 0xFFFFFFFF)
    assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=0xFFFFFFFE) == "dropped"
    assert feeder.reason(CHANGE, BID, 1, 100, 1, iseq=0) == "accepted"
    assert feeder.reason(CHANGE, BID, 1, 100, 2, iseq=1) == "accepted"


def test_sequence_wrap():
    check_sequence_wrap()


def test_seq_diff():
    assert seq_diff(0, 0xFFFFFFFF) == 1 and seq_diff(0xFFFFFFFF, 2) == -3
    assert seq_diff(0x80000000, 0) == -0x80000000 and seq_diff(0x7FFFFFFF, 0) == 0x7FFFFFFF


# ============================================================================
# Resets and start of day
# ============================================================================

def test_reset_quarantines_every_instrument():
    feeder = two_sided()
    before = [list(side) for side in feeder.book.rows[1]]
    events = feeder.book.reset()
    assert events == [Event(EVENT_STATUS, eom=1, status=3, reason=7)]
    assert all(feeder.book.quarantined) and set(feeder.book.reason) == {7}
    assert feeder.book.rows[1] == before and feeder.book.last_iseq[1] == 5
    assert feeder.reason(CHANGE, BID, 1, 100, 1) == "dropped"


def test_start_of_day_clears():
    feeder = two_sided()
    feeder.book.reset()
    assert feeder.book.start_of_day() == [Event(EVENT_STATUS, eom=1, status=4)]
    assert not any(feeder.book.quarantined) and feeder.book.last_iseq[1] == 0
    assert feeder.row(BID) == [] and feeder.row(ASK) == []
    assert feeder.reason(NEW, BID, 1, 100, 1, iseq=1) == "accepted"


# ============================================================================
# Packed types
# ============================================================================

def test_packed_widths():
    assert struct_width(EVENT_T_FIELDS) == 122
    assert struct_width(REJECT_T_FIELDS) == 160
    event = Event(EVENT_STATUS, eom=1, status=3, reason=7)
    assert event_t(event) == (1 << 120) | (1 << 119) | (3 << 4) | 7
    entry = Reject(channel=2, reason=5, instrument=9, action=1, side=1, eom=1, level=15,
                   price=0, size=0, iseq=0, cseq_low=0xABCD)
    assert reject_t(entry) == (0x020509 << 136) | (0b01_1_1_1111 << 128) | 0xABCD
