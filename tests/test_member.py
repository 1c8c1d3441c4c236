# ============================================================================
# test_member.py : member recovery procedure
# ============================================================================

import inspect
import os
import subprocess
import sys

import pytest

from mdp import model, stimulus
from mdp.capture import write_pcap
from mdp.decoder import decode_payload
from mdp.encoder import Datagram
from mdp.frames import default_ports, feed_frame
from mdp.member import (GOOD, QUARANTINED, RESEND_DEPTH, UNKNOWN, PairArbiter,
                        RecoveringMember, decode_pair)
from mdp.record import Record
from mdp.templates import by_name, default_templates

TEMPLATES = by_name(default_templates())
MASK = 0xFFFFFFFF

W = 20_000
T = 10_000
CYCLE = 600_000

# The snapshot pair is fed on A alone, so its lag is never measured and every
# snapshot is timed T early. USABLE after a window event is the first capture
# time at which a snapshot is used.
USABLE = W + T + 1

BID, ASK = 0, 1
NEW, CHANGE, DELETE = 0, 1, 2
STATUS_QUARANTINED, STATUS_RESYNCED, STATUS_ALL_QUARANTINED, STATUS_START_OF_DAY = 1, 2, 3, 4


# ============================================================================
# Entries and datagrams
# ============================================================================

def update(instrument, iseq, side=BID, level=1, price=1000, size=10, action=NEW):
    return [("BookUpdate", {"Action": action, "Side": side, "Instrument": instrument,
                            "Level": level, "Price": price, "Size": size,
                            "InstrumentSeq": iseq & MASK})]


def trade(instrument, iseq, side, level, price, size):
    return [("Trade", {"Instrument": instrument, "Side": side, "Level": level, "Price": price,
                       "Size": size, "InstrumentSeq": iseq & MASK})]


def status(instrument, code, reason, iseq):
    return [("InstrumentStatus", {"Instrument": instrument, "Status": code, "Reason": reason,
                                  "InstrumentSeq": iseq & MASK})]


def quarantined(instrument, iseq, reason=5):
    return status(instrument, STATUS_QUARANTINED, reason, iseq)


def all_quarantined():
    return status(0, STATUS_ALL_QUARANTINED, 7, 0)


def start_of_day():
    return status(0, STATUS_START_OF_DAY, 0, 0)


def resync(instrument, iseq, bids=(), asks=()):
    """Resynced status and one new per occupied level, bids first."""
    entries = status(instrument, STATUS_RESYNCED, 0, iseq)
    for side, levels in ((BID, bids), (ASK, asks)):
        for level, (price, size) in enumerate(levels, 1):
            entries += update(instrument, iseq, side, level, price, size)
    return entries


def snapshot_entry(channel, instrument, iseq, bids=(), asks=(), code=0):
    return [("Snapshot", {"Channel": channel, "Instrument": instrument, "Status": code,
                          "InstrumentSeq": iseq & MASK, "ChannelSeq": 0,
                          "BidLevels": [{"Price": price, "Size": size} for price, size in bids],
                          "AskLevels": [{"Price": price, "Size": size} for price, size in asks]})]


def payload(sequence, *groups):
    """Decoded payload of the entries, coded by the project's encoder."""
    datagram = Datagram(sequence & MASK)
    for group in groups:
        for name, values in group:
            datagram.add(TEMPLATES[name], values)
    return decode_payload(datagram.close())


# ============================================================================
# Member on one channel pair and the snapshot pair
# ============================================================================

class Feeds:
    """A member fed by hand, each datagram at a time of the test's choice."""

    def __init__(self, channel=0, sequence=100, snapshot_sequence=500, w_ns=W, **options):
        self.member = RecoveringMember(w_ns=w_ns, **options)
        self.channel = channel
        self.sequence = sequence
        self.snapshot_sequence = snapshot_sequence

    def send(self, time_ns, *groups, sequence=None, feeds="A"):
        if sequence is not None:
            self.sequence = sequence
        data = payload(self.sequence, *groups)
        for feed in feeds:
            self.member.channel_datagram(self.channel, time_ns, data, feed)
        self.sequence = (self.sequence + 1) & MASK
        return data

    def lose(self, count=1):
        self.sequence = (self.sequence + count) & MASK

    def snapshot(self, time_ns, instrument, iseq, bids=(), asks=(), code=0, sequence=None,
                 feeds="A"):
        if sequence is not None:
            self.snapshot_sequence = sequence
        data = payload(self.snapshot_sequence,
                       snapshot_entry(self.channel, instrument, iseq, bids, asks, code))
        for feed in feeds:
            self.member.snapshot_datagram(time_ns, data, feed)
        self.snapshot_sequence = (self.snapshot_sequence + 1) & MASK
        return data

    def state(self, instrument):
        return self.member.state(self.channel, instrument)

    def book(self, instrument):
        bids, asks, iseq = self.member.book(self.channel, instrument)
        return [tuple(level) for level in bids], [tuple(level) for level in asks], iseq

    def held(self):
        return self.member.held(self.channel)


def known_base(time_ns=1_000, sequence=100):
    """Member whose first datagram is a start of day, so every instrument is good."""
    feeds = Feeds(sequence=sequence)
    feeds.send(time_ns, start_of_day())
    return feeds


def snapshot_base(instrument=7, iseq=100, bids=((1000, 5),), asks=((1010, 6),), code=0):
    """Member that joined at 1 us and loaded one snapshot after the window."""
    feeds = Feeds()
    feeds.send(1_000, update(200, 1))
    feeds.snapshot(1_000 + USABLE + 1_000, instrument, iseq, bids, asks, code)
    return feeds


# ============================================================================
# Entry rules of a known instrument
# ============================================================================

BASE_BOOK = ([(1001, 2), (1000, 1)], [(1010, 3)], 3)
RESYNC_BOOK = ([(950, 4)], [])


def good_instrument(base="entry"):
    """Instrument 7 good with BASE_BOOK at N = 3.

    N is set by applied entries after a start of day ("entry"), by a snapshot
    ("snapshot") or by an update applied after a snapshot at 2 ("snapshot_update").
    """
    if base == "entry":
        feeds = known_base()
        feeds.send(2_000, update(7, 1, BID, 1, 1000, 1), update(7, 2, ASK, 1, 1010, 3))
        feeds.send(3_000, update(7, 3, BID, 1, 1001, 2))
    elif base == "snapshot":
        feeds = Feeds()
        feeds.send(1_000, update(200, 1))
        feeds.snapshot(1_000 + USABLE, 7, 3, BASE_BOOK[0], BASE_BOOK[1])
    else:
        feeds = Feeds()
        feeds.send(1_000, update(200, 1))
        feeds.snapshot(1_000 + USABLE, 7, 2, [(1000, 1)], [(1010, 3)])
        feeds.send(35_000, update(7, 3, BID, 1, 1001, 2))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, BASE_BOOK)
    return feeds


def quarantined_instrument(base="entry"):
    """Instrument 7 quarantined with BASE_BOOK at N = 3.

    N is set by a quarantined status after applied entries ("entry"), by a
    quarantined snapshot ("snapshot") or by a quarantined status applied after
    a good snapshot at 3 ("snapshot_status").
    """
    if base == "snapshot":
        feeds = Feeds()
        feeds.send(1_000, update(200, 1))
        feeds.snapshot(1_000 + USABLE, 7, 3, BASE_BOOK[0], BASE_BOOK[1], code=1)
    else:
        feeds = good_instrument("snapshot" if base == "snapshot_status" else "entry")
        feeds.send(40_000, quarantined(7, 3))
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, BASE_BOOK)
    return feeds


@pytest.mark.parametrize("base, entries, state, book", [
    ("entry", update(7, 3, BID, 1, 990, 9), GOOD, BASE_BOOK),
    ("entry", update(7, 2, BID, 1, 990, 9), GOOD, BASE_BOOK),
    ("entry", update(7, 4, BID, 2, 1000, 7, CHANGE), GOOD,
     ([(1001, 2), (1000, 7)], [(1010, 3)], 4)),
    ("entry", update(7, 4, BID, 1, 0, 0, DELETE), GOOD, ([(1000, 1)], [(1010, 3)], 4)),
    ("entry", trade(7, 4, ASK, 1, 1010, 1), GOOD, ([(1001, 2), (1000, 1)], [(1010, 2)], 4)),
    ("entry", trade(7, 4, BID, 1, 1001, 2), GOOD, ([(1000, 1)], [(1010, 3)], 4)),
    ("entry", update(7, 5, BID, 1, 990, 9), UNKNOWN, None),
    ("entry", trade(7, 6, ASK, 1, 1010, 1), UNKNOWN, None),
    ("entry", quarantined(7, 3), QUARANTINED, BASE_BOOK),
    ("entry", quarantined(7, 9), QUARANTINED, BASE_BOOK[:2] + (9,)),
    ("entry", quarantined(7, 2), GOOD, BASE_BOOK),
    ("entry", resync(7, 3, [(950, 4)]), GOOD, RESYNC_BOOK + (3,)),
    ("entry", resync(7, 60, [(950, 4)], [(960, 5), (961, 6)]), GOOD,
     ([(950, 4)], [(960, 5), (961, 6)], 60)),
    ("entry", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
    ("entry", resync(7, 40), GOOD, ([], [], 40)),
    ("entry", all_quarantined(), QUARANTINED, BASE_BOOK),
    ("entry", start_of_day(), GOOD, ([], [], 0)),
    ("snapshot", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
    ("snapshot", resync(7, 3, [(950, 4)]), GOOD, RESYNC_BOOK + (3,)),
    ("snapshot_update", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
], ids=["update_at_n", "update_below_n", "change_n_plus_1", "delete_n_plus_1", "trade_partial",
        "trade_whole_level", "update_break", "trade_break", "quarantined_at_n",
        "quarantined_above_n", "quarantined_below_n", "resync_at_n", "resync_above_n",
        "resync_below_n", "resync_empty", "all_quarantined", "start_of_day",
        "resync_below_snapshot_n", "resync_at_snapshot_n", "resync_below_n_after_snapshot"])
def test_entry_rules_of_a_good_instrument(base, entries, state, book):
    """Entry rules of a good instrument (Functional Specification, section
    10.1). A complete resync batch is applied whatever its q, also below an N
    that a snapshot set (resync_below_snapshot_n)."""
    feeds = good_instrument(base)
    feeds.send(50_000, entries)
    assert feeds.state(7) == state
    if book is not None:
        assert feeds.book(7) == book
    if base != "entry":
        assert feeds.state(8) == UNKNOWN
    else:
        assert feeds.state(8) == (QUARANTINED if entries == all_quarantined() else GOOD)


@pytest.mark.parametrize("base, entries, state, book", [
    ("entry", update(7, 3, BID, 1, 990, 9), QUARANTINED, BASE_BOOK),
    ("entry", update(7, 4, BID, 1, 990, 9), UNKNOWN, None),
    ("entry", quarantined(7, 2), QUARANTINED, BASE_BOOK),
    ("entry", quarantined(7, 3, reason=9), QUARANTINED, BASE_BOOK),
    ("entry", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
    ("entry", resync(7, 3, [(950, 4)]), GOOD, RESYNC_BOOK + (3,)),
    ("entry", all_quarantined(), QUARANTINED, BASE_BOOK),
    ("entry", start_of_day(), GOOD, ([], [], 0)),
    ("snapshot", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
    ("snapshot", resync(7, 3, [(950, 4)]), GOOD, RESYNC_BOOK + (3,)),
    ("snapshot_status", resync(7, 2, [(950, 4)]), GOOD, RESYNC_BOOK + (2,)),
], ids=["update_at_n", "update_n_plus_1", "quarantined_below_n", "quarantined_at_n",
        "resync_below_n", "resync_at_n", "all_quarantined", "start_of_day",
        "resync_below_snapshot_n", "resync_at_snapshot_n", "resync_below_n_after_snapshot"])
def test_entry_rules_of_a_quarantined_instrument(base, entries, state, book):
    """Entry rules of a quarantined instrument (Functional Specification,
    section 10.1). A complete resync batch is applied whatever its q, also
    below an N that a quarantined snapshot set (resync_below_snapshot_n)."""
    feeds = quarantined_instrument(base)
    feeds.send(50_000, entries)
    assert feeds.state(7) == state
    if book is not None:
        assert feeds.book(7) == book


def test_resync_batch_is_not_held_to_one_step():
    feeds = good_instrument()
    feeds.send(4_000, quarantined(7, 3))
    feeds.send(5_000, resync(7, 9, [(980, 1), (970, 2)], [(990, 3)]))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(980, 1), (970, 2)], [(990, 3)], 9))
    feeds.send(6_000, update(7, 10, ASK, 2, 995, 4))
    assert feeds.book(7) == ([(980, 1), (970, 2)], [(990, 3), (995, 4)], 10)


# ============================================================================
# Late join
# ============================================================================

def test_late_join():
    feeds = Feeds()
    feeds.send(1_000, update(7, 11, BID, 1, 1000, 5), update(7, 12, ASK, 1, 1010, 6),
               update(8, 4, BID, 1, 500, 1))
    feeds.send(2_000, update(7, 13, BID, 1, 1001, 2))
    assert [feeds.state(number) for number in (0, 7, 8, 255)] == [UNKNOWN] * 4
    assert feeds.held() == 4

    # Snapshot captured after sequence 12. The join datagram arrived more than
    # W before it, so the snapshot holds its entries (section 10.4) and only
    # the held 13 is applied on top.
    feeds.snapshot(1_000 + USABLE + 500, 7, 12, [(1000, 5)], [(1010, 6)])
    assert feeds.state(7) == GOOD
    assert feeds.book(7) == ([(1001, 2), (1000, 5)], [(1010, 6)], 13)
    assert feeds.held() == 1
    assert feeds.member.largest_hold[0] == 4

    feeds.send(40_000, update(7, 14, ASK, 2, 1011, 3), update(8, 5, BID, 1, 501, 1))
    assert feeds.book(7) == ([(1001, 2), (1000, 5)], [(1010, 6), (1011, 3)], 14)
    assert (feeds.state(8), feeds.held()) == (UNKNOWN, 2)

    # both held entries of instrument 8 are at or below its snapshot
    feeds.snapshot(41_000, 8, 5, [(501, 1), (500, 1)])
    assert (feeds.state(8), feeds.book(8)) == (GOOD, ([(501, 1), (500, 1)], [], 5))
    assert feeds.held() == 0
    assert feeds.state(9) == UNKNOWN


def test_late_join_on_a_quarantined_snapshot():
    feeds = Feeds()
    feeds.send(1_000, update(7, 41), quarantined(7, 41, reason=2))
    feeds.snapshot(1_000 + USABLE, 7, 41, [(1000, 10)], code=1)
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, ([(1000, 10)], [], 41))


# ============================================================================
# Packet sequence and A/B arbitration
# ============================================================================

def offer_all(arbiter, items):
    return [arbiter.offer(time, payload(sequence, update(7, 1)), feed)
            for time, sequence, feed in items]


def test_resend_depth():
    assert RESEND_DEPTH == 8


@pytest.mark.parametrize("below, verdict", [
    (1, "duplicate"), (2, "duplicate"), (8, "duplicate"),
    (9, "lost_restart"), (100, "lost_restart"), (40_000, "lost_restart")])
def test_copy_window_and_lost_restart(below, verdict):
    """Functional Specification, section 10.2: a datagram up to 8 below the
    highest number L_B taken from its own feed is a copy, and one further
    below on a feed that is up is a lost restart."""
    arbiter = PairArbiter(0)
    offer_all(arbiter, [(1_000 * index + offset, 40_000 + index, feed)
                        for index in range(20) for feed, offset in (("A", 0), ("B", 10))])
    expected = 40_020
    sequence = 40_019 - below
    assert arbiter.offer(50_000, payload(sequence, update(7, 1)), "B") == verdict
    assert (50_000, verdict, sequence, expected) in arbiter.log
    following = (sequence + 1) if verdict == "lost_restart" else expected
    assert arbiter.offer(51_000, payload(following, update(7, 1)), "B") == "new"


def test_arbitration_of_a_and_b():
    """Functional Specification, section 10.2. The first datagram is a join.
    9 is lost on both feeds, so A's 10 is held until B's 10 passes 9, which
    declares the gap, and B's copy and its late 9 are discarded."""
    arbiter = PairArbiter(1)
    verdicts = offer_all(arbiter, [
        (1_000, 5, "A"), (1_008, 5, "B"),
        (2_000, 6, "A"),
        (3_008, 7, "B"),
        (4_000, 8, "B"), (4_008, 8, "A"),
        (5_000, 10, "A"), (5_008, 10, "B"),
        (6_000, 9, "B")])
    assert verdicts == ["join", "duplicate", "new", "new", "new", "duplicate",
                        "held", "duplicate", "duplicate"]
    assert (5_008, "gap", 10, 9) in arbiter.log


def test_packet_sequence_wraps():
    """Functional Specification, sections 2.3 and 10.2. The numbers run on
    across the wrap, and B's MASK after A's 0 is a copy. B delivered nothing
    from T before A's 0 and nothing from 0 upward within T after it, so it
    is down by 15 us. A down feed has passed no number, so A's 3 is held and
    the loss of 2 is declared a gap when T has passed since 3 arrived."""
    member = RecoveringMember(w_ns=W)
    arbiter = member.arbiter(0)
    verdicts = [member.channel_datagram(0, time, payload(sequence, update(7, 1)), feed)
                for time, sequence, feed in [(1_000, MASK - 1, "A"), (2_000, MASK, "A"),
                                             (3_000, 0, "A"), (3_010, MASK, "B"),
                                             (4_000, 1, "A"), (15_000, 3, "A")]]
    assert verdicts == ["join", "new", "new", "duplicate", "new", "held"]
    assert arbiter.up == {"A": True, "B": False}
    assert (arbiter.held, arbiter.expected) == ([3], 2)

    member.advance(15_000 + T - 1)
    assert arbiter.held == [3]
    assert arbiter.counts["gap"] == 0

    member.advance(15_000 + T)
    assert (15_000 + T, "gap", 3, 2) in arbiter.log
    assert (arbiter.held, arbiter.expected) == ([], 4)


@pytest.mark.parametrize("first", [300, MASK - 1], ids=["channel_reset", "after_wrap"])
def test_restart_datagram_and_its_late_copy(first):
    """A channel reset's restart datagram takes the pair's next number (302,
    or 0 once the count has wrapped), is new and is a restart by its content,
    so every good instrument becomes quarantined. Its copies on B and from a
    resend are copies by number and change no book, also the one that
    arrives on B after the host's resync (Functional Specification, sections
    6.4, 10.2 and 10.5)."""
    feeds = Feeds(channel=2)
    arbiter = feeds.member.arbiter(2)

    def offer(time_ns, number, *groups, feed="A"):
        data = payload(number & MASK, *groups)
        return data, feeds.member.channel_datagram(2, time_ns, data, feed)

    def books():
        return feeds.state(7), feeds.book(7), feeds.state(8)

    assert offer(1_000, first, start_of_day())[1] == "join"
    assert offer(2_000, first + 1, update(7, 1, BID, 1, 1000, 5))[1] == "new"
    quarantined = (QUARANTINED, ([(1000, 5)], [], 1), QUARANTINED)

    # restart on A, its copy on B and a resend on A
    restart, verdict = offer(3_000, first + 2, all_quarantined())
    assert restart.sequence == (first + 2) & MASK
    assert books() == quarantined
    assert verdict == "new"
    for time_ns, feed in ((3_008, "B"), (3_100, "A")):
        verdict = feeds.member.channel_datagram(2, time_ns, restart, feed)
        assert books() == quarantined
        assert verdict == "duplicate"

    # the host's resync of 7 and an update with its copy
    assert offer(4_000, first + 3, resync(7, 5, [(900, 1)]))[1] == "new"
    update_six, verdict = offer(5_000, first + 4, update(7, 6, ASK, 1, 910, 1))
    assert verdict == "new"
    assert feeds.member.channel_datagram(2, 5_100, update_six, "A") == "duplicate"
    resynced = (GOOD, ([(900, 1)], [(910, 1)], 6), QUARANTINED)
    assert books() == resynced

    # a late copy of the restart, behind the resync
    verdict = feeds.member.channel_datagram(2, 5_200, restart, "B")
    assert books() == resynced
    assert verdict == "duplicate"
    assert arbiter.restarts == 1
    assert [item[1] for item in arbiter.log] == ["join"] + ["duplicate"] * 4


def test_datagrams_on_one_feed_only():
    feeds = known_base()
    feeds.send(2_000, update(7, 1, BID, 1, 1000, 1), feeds="AB")
    feeds.send(3_000, update(7, 2, BID, 1, 1001, 1), feeds="A")
    feeds.send(4_000, update(7, 3, BID, 1, 1002, 1), feeds="B")
    feeds.send(5_000, update(7, 4, BID, 1, 1003, 1), feeds="BA")
    assert feeds.state(7) == GOOD
    assert feeds.book(7) == ([(1003, 1), (1002, 1), (1001, 1), (1000, 1)], [], 4)
    assert feeds.state(8) == GOOD


@pytest.mark.parametrize("first", [100, MASK - 1], ids=["channel_reset", "after_wrap"])
def test_resends_are_copies(first):
    """Resends of a restart datagram, a resync and an update after a transmit
    reset are copies, and the restart of the channel reset takes the pair's
    next number (102, or 0 once the count has wrapped). B's copy of the
    resent restart arrives behind A's resync, and no copy changes a book
    (Functional Specification, sections 6.4, 10.2 and 10.5)."""
    feeds = known_base(sequence=first)
    feeds.send(2_000, update(7, 1))
    restart = feeds.send(3_000, all_quarantined())
    assert restart.sequence == (first + 2) & MASK
    assert (feeds.state(7), feeds.book(7), feeds.state(8)) == \
        (QUARANTINED, ([(1000, 10)], [], 1), QUARANTINED)

    # a transmit reset sends the restart and the resync again
    feeds.member.channel_datagram(0, 3_100, restart, "A")
    assert (feeds.state(7), feeds.state(8)) == (QUARANTINED, QUARANTINED)
    batch = feeds.send(4_000, resync(7, 5, [(900, 1)]))
    resynced = (GOOD, ([(900, 1)], [], 5), QUARANTINED)
    for time_ns, data, feed in ((4_050, restart, "B"), (4_100, batch, "A"), (4_108, batch, "B")):
        feeds.member.channel_datagram(0, time_ns, data, feed)
        assert (feeds.state(7), feeds.book(7), feeds.state(8)) == resynced
    update_six = feeds.send(5_000, update(7, 6, ASK, 1, 910, 1))
    feeds.member.channel_datagram(0, 5_100, update_six, "B")
    feeds.member.channel_datagram(0, 5_200, batch, "B")
    assert (feeds.state(7), feeds.book(7), feeds.state(8)) == \
        (GOOD, ([(900, 1)], [(910, 1)], 6), QUARANTINED)
    assert [item[1] for item in feeds.member.log if item[1] in ("gap", "lost_restart")] == []
    assert feeds.member.arbiter(0).restarts == 1


# ============================================================================
# Lost restart datagrams
# ============================================================================

def test_channel_restart_lost_on_both_feeds():
    """The restart datagram of a channel reset takes the pair's next number,
    so its loss on both feeds is an ordinary gap. The gap makes the channel
    unknown, and each complete resync batch after it makes its instrument
    good at once. Both feeds deliver from 40,001 on, so A's 40,004 is held
    until B's copy passes 40,003, and the gap is declared then (Functional
    Specification, sections 10.1, 10.2 and 10.3)."""
    feeds = known_base(1_000, sequence=40_000)
    feeds.send(2_000, update(7, 1, BID, 1, 1000, 1), update(9, 1, ASK, 1, 2000, 1), feeds="AB")
    feeds.send(3_000, update(7, 2, BID, 2, 990, 1), feeds="AB")
    assert (feeds.state(7), feeds.state(9)) == (GOOD, GOOD)

    # the restart datagram at 40,003 is lost on A and B
    feeds.lose()
    restart_time = 4_000
    data = feeds.send(restart_time, resync(7, 2, [(1000, 1), (990, 1)]))
    arbiter = feeds.member.arbiter(0)
    assert (arbiter.held, arbiter.counts["gap"]) == ([40_004], 0)
    assert [feeds.state(number) for number in (7, 9, 11)] == [GOOD] * 3
    assert feeds.member.channel_datagram(0, restart_time + 8, data, "B") == "duplicate"
    assert arbiter.up == {"A": True, "B": True}
    assert (restart_time + 8, "gap", 40_004, 40_003) in arbiter.log
    assert [item[1] for item in feeds.member.log if item[1] in ("gap", "lost_restart")] == ["gap"]
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1000, 1), (990, 1)], [], 2))
    assert [feeds.state(number) for number in (9, 11)] == [UNKNOWN] * 2
    assert feeds.held() == 0
    feeds.send(restart_time + 1_000, resync(9, 1, [], [(2000, 1)]))
    feeds.send(restart_time + 2_000, update(7, 3, ASK, 1, 1010, 4))
    assert feeds.held() == 0

    # snapshots of known instruments are not applied
    feeds.snapshot(restart_time + W, 7, 2, [(1000, 1), (990, 1)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1000, 1), (990, 1)], [(1010, 4)], 3))
    feeds.snapshot(restart_time + W + 3_000, 9, 1, [], [(2000, 1)])
    assert (feeds.state(9), feeds.book(9)) == (GOOD, ([], [(2000, 1)], 1))
    assert feeds.state(11) == UNKNOWN


def test_channel_restart_lost_verdicts():
    arbiter = PairArbiter(0)
    restart_lost = offer_all(arbiter, [(1_000, 40_000, "A"), (2_000, 40_001, "A"),
                                       (3_000, 1, "A"), (3_008, 1, "B"), (4_000, 2, "A")])
    assert restart_lost == ["join", "new", "lost_restart", "duplicate", "new"]
    assert (3_000, "lost_restart", 1, 40_002) in arbiter.log


def test_snapshot_restart_mark_lost_on_both_feeds():
    feeds = Feeds()
    feeds.send(1_000, update(5, 20), update(7, 5), update(8, 3))
    feeds.snapshot(1_000 + USABLE, 5, 20, [(1000, 10)], sequence=2_999)
    assert feeds.state(5) == GOOD

    # the restart mark at sequence 0 is lost on A and B
    feeds.snapshot(1_000 + USABLE + 3_000, 7, 5, [(1000, 10)], sequence=1)
    feeds.snapshot(1_000 + USABLE + 6_000, 8, 3, [], [(1200, 2)])
    assert [feeds.state(number) for number in (5, 7, 8)] == [GOOD] * 3
    assert feeds.book(8) == ([], [(1200, 2)], 3)

    arbiter = PairArbiter(3)
    verdicts = [arbiter.offer(time, payload(sequence, snapshot_entry(0, 7, 5)), "A")
                for time, sequence in ((1_000, 2_999), (4_000, 1), (7_000, 2))]
    assert verdicts == ["join", "lost_restart", "new"]


def test_lost_snapshot_pair_datagrams_change_no_book():
    """Snapshots 501 to 899 are lost on both snapshot feeds after SB, which
    never delivers, went down T after the snapshot pair's join. A down feed
    has passed no number, so 900 is held, and when T has passed since it
    arrived it is a gap that loses only the snapshots it carried. 900 itself
    is then loaded (Functional Specification, sections 10.2 and 10.4)."""
    feeds = snapshot_base()
    arbiter = feeds.member.arbiter(3)
    join_time = 1_000 + USABLE + 1_000
    arrival = join_time + T + 1_000
    feeds.snapshot(arrival, 8, 3, sequence=900)
    assert arbiter.up == {"A": True, "B": False}
    assert (arbiter.held, arbiter.counts["gap"]) == ([900], 0)
    assert (feeds.state(7), feeds.state(8)) == (GOOD, UNKNOWN)

    feeds.member.advance(arrival + T - 1)
    assert (arbiter.held, feeds.state(8)) == ([900], UNKNOWN)
    feeds.member.advance(arrival + T)
    assert (arrival + T, "gap", 900, 501) in arbiter.log
    assert (feeds.state(7), feeds.state(8)) == (GOOD, GOOD)
    feeds.send(arrival + T + 1_000, update(7, 101, ASK, 2, 1020, 1))
    assert feeds.book(7) == ([(1000, 5)], [(1010, 6), (1020, 1)], 101)


# ============================================================================
# One-step rule and quarantine after a snapshot
# ============================================================================

def test_quarantined_status_at_the_snapshot_sequence():
    feeds = snapshot_base(7, 100)
    assert feeds.state(7) == GOOD
    feeds.send(40_000, quarantined(7, 100, reason=1))
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, ([(1000, 5)], [(1010, 6)], 100))


def test_held_quarantined_status_at_the_snapshot_sequence():
    """A held quarantined status at q = S is applied after the snapshot is
    loaded (Functional Specification, sections 10.1 and 10.4)."""
    feeds = Feeds()
    feeds.send(1_000, update(200, 1))
    feeds.send(2_000, quarantined(7, 100, reason=3))

    # A good snapshot is captured before the status left the pins, so the
    # status arrives within W before the snapshot's time. One that arrived
    # earlier would be in a quarantined snapshot, and is discarded at the load.
    feeds.snapshot(1_000 + USABLE, 7, 100, [(1000, 5)], [(1010, 6)])
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, ([(1000, 5)], [(1010, 6)], 100))


def test_quarantined_snapshot_then_resync_above():
    feeds = snapshot_base(7, 100, code=1)
    assert (feeds.state(7), feeds.book(7)[2]) == (QUARANTINED, 100)
    feeds.send(40_000, resync(7, 160, [(800, 1)], [(810, 2)]))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(800, 1)], [(810, 2)], 160))
    feeds.send(41_000, update(7, 161, BID, 2, 790, 3))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(800, 1), (790, 3)], [(810, 2)], 161))


def test_one_step_break():
    feeds = snapshot_base(7, 100)
    feeds.send(40_000, update(7, 101, BID, 2, 990, 1))
    feeds.send(41_000, update(7, 102, BID, 3, 980, 1))
    assert (feeds.state(7), feeds.book(7)[2]) == (GOOD, 102)

    # 103 never arrives
    feeds.send(42_000, update(7, 104, BID, 5, 970, 1), update(8, 1))
    assert feeds.state(7) == UNKNOWN
    feeds.send(43_000, update(7, 105, BID, 6, 960, 1))
    assert feeds.held() == 4

    # the breaking entry is held, so a snapshot at 103 applies it
    feeds.snapshot(44_000, 7, 103, [(1000, 5), (990, 1), (980, 1), (975, 1)], [(1010, 6)])
    assert feeds.state(7) == GOOD
    assert feeds.book(7) == ([(1000, 5), (990, 1), (980, 1), (975, 1), (970, 1), (960, 1)],
                             [(1010, 6)], 105)


def test_one_step_break_by_a_trade():
    feeds = snapshot_base(7, 100)
    feeds.send(40_000, trade(7, 102, BID, 1, 1000, 1))
    assert feeds.state(7) == UNKNOWN


def test_break_inside_the_held_entries():
    """The held entries after a snapshot are applied in order, a break among
    them makes the instrument unknown again with the breaking entry held, and
    the next snapshot applies the rest (Functional Specification, sections
    10.3 and 10.4)."""
    # Instrument 7's entries come after the join datagram, and each snapshot
    # within W of them. An entry that arrived more than W before a snapshot
    # left the pins before its capture, and the snapshot would hold it.
    feeds = Feeds()
    feeds.send(1_000, update(8, 1))
    feeds.send(1_500, update(7, 101, BID, 2, 990, 1))
    feeds.send(2_000, update(7, 102, BID, 3, 980, 1))
    feeds.send(3_000, update(7, 104, BID, 4, 970, 1), update(7, 105, BID, 5, 960, 1))
    assert feeds.held() == 5

    feeds.snapshot(1_000 + USABLE, 7, 100, [(1000, 5)], [(1010, 6)])
    assert feeds.state(7) == UNKNOWN
    assert feeds.held() == 3

    feeds.snapshot(1_000 + USABLE + 1_000, 7, 104, [(1000, 5), (990, 1), (980, 1), (970, 1)],
                   [(1010, 6)])
    assert feeds.state(7) == GOOD
    assert feeds.book(7) == ([(1000, 5), (990, 1), (980, 1), (970, 1), (960, 1)],
                             [(1010, 6)], 105)
    assert feeds.held() == 1


@pytest.mark.parametrize("before", [W + 1, W], ids=["more_than_w", "exactly_w"])
def test_held_entries_older_than_w_discarded_at_the_load(before):
    """Held entries whose datagram arrived more than W before a snapshot's
    time left the pins before its capture, and are discarded when it is
    loaded. Others are applied on it (Functional Specification, section
    10.4).

    more_than_w: 7 at 41 is held, then a resync that lowers 7 to 40 is lost
    on both feeds, and the snapshot captured after it arrives before any
    later channel datagram. Applying 41 would continue the resync's book
    with an update that the publisher no longer has. exactly_w: no resync,
    and the snapshot was captured before 41.
    """
    feeds = Feeds()
    feeds.send(1_000, update(200, 1))
    held_time = 2_000
    feeds.send(held_time, update(7, 41, BID, 1, 1010, 3))
    assert (feeds.state(7), feeds.held()) == (UNKNOWN, 2)

    # the snapshot pair is fed on A alone, so its time is its arrival less T
    arrival = held_time + before + T
    if before > W:
        feeds.lose()
        feeds.snapshot(arrival, 7, 40, [(900, 1)])
        assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(900, 1)], [], 40))
    else:
        feeds.snapshot(arrival, 7, 40, [(1000, 5)])
        assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1010, 3), (1000, 5)], [], 41))
    assert feeds.held() == 1


# ============================================================================
# Snapshot window after a gap, restart, start of day or join
# ============================================================================

def test_snapshot_window_after_a_gap():
    """12 is lost on both feeds. B never delivers and is down, so 13 and 14
    are held, and when T has passed since 13 arrived the gap is declared and
    both are applied. The gap has the time of 13, and a snapshot is used only
    when its time is more than W after it (Functional Specification,
    sections 10.2, 10.3 and 10.4)."""
    feeds = known_base(1_000, sequence=10)
    feeds.send(2_000, update(7, 1))
    feeds.lose()
    gap_time = 100_000
    feeds.send(gap_time, update(7, 3, BID, 1, 1001, 1))
    feeds.send(gap_time + 1_000, update(7, 4, BID, 1, 1002, 1))
    assert feeds.member.arbiter(0).held == [13, 14]
    assert [feeds.state(number) for number in (7, 8)] == [GOOD] * 2

    feeds.member.advance(gap_time + T - 1)
    assert [feeds.state(number) for number in (7, 8)] == [GOOD] * 2
    feeds.member.advance(gap_time + T)
    assert [feeds.state(number) for number in (7, 8)] == [UNKNOWN] * 2
    assert feeds.held() == 2

    feeds.snapshot(gap_time + W // 2, 7, 2, [(1000, 10)])
    assert feeds.state(7) == UNKNOWN
    feeds.snapshot(gap_time + USABLE - 1, 7, 2, [(1000, 10)])
    assert feeds.state(7) == UNKNOWN

    # captured after 13 left the pins, so S is 3
    feeds.snapshot(gap_time + USABLE, 7, 3, [(1001, 1), (1000, 10)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1002, 1), (1001, 1), (1000, 10)], [],
                                                      4))


def test_gap_discards_held_entries():
    """A gap discards the entries held for unknown instruments. B never
    delivers and is down T after the join, so 12 is held and the gap is
    declared when T has passed since it arrived (Functional Specification,
    sections 10.2 and 10.3)."""
    feeds = Feeds(sequence=10)
    feeds.send(1_000, update(7, 1), update(7, 2, ASK, 1, 1010, 1))
    assert feeds.held() == 2
    feeds.lose()
    gap_time = 1_000 + T + 1_000
    feeds.send(gap_time, update(7, 3, BID, 2, 990, 1))
    assert feeds.member.arbiter(0).up == {"A": True, "B": False}
    assert (feeds.member.arbiter(0).counts["gap"], feeds.held()) == (0, 2)
    feeds.member.advance(gap_time + T)
    assert feeds.member.arbiter(0).counts["gap"] == 1
    assert feeds.held() == 1

    # 12 arrived more than W before the snapshot, which therefore holds 7 at
    # 3, and 13 within W before it
    feeds.send(gap_time + T + 1_000, update(7, 4, BID, 1, 1001, 1))
    assert feeds.held() == 2
    feeds.snapshot(gap_time + USABLE, 7, 3, [(1000, 10), (990, 1)], [(1010, 1)])
    assert feeds.book(7) == ([(1001, 1), (1000, 10), (990, 1)], [(1010, 1)], 4)


@pytest.mark.parametrize("reset", ["channel", "power"])
def test_snapshot_window_after_a_restart(reset):
    """A snapshot captured before a reset and sent within W after its restart
    datagrams is discarded. A channel reset's restart takes the pair's next
    number and quarantines every good instrument. After a power reset a
    member that expects 51 takes restart datagram 0 as a lost restart, which
    makes every instrument unknown, and 1 to 16 as new restarts (Functional
    Specification, sections 6.4, 10.2, 10.4 and 10.5)."""
    feeds = Feeds(sequence=50)
    feeds.send(1_000, update(7, 10), update(9, 1))
    feeds.snapshot(1_000 + USABLE, 9, 1, [(1000, 10)])
    assert (feeds.state(7), feeds.state(9), feeds.held()) == (UNKNOWN, GOOD, 1)

    # the channel reset's restart under the pair's next number, or the power
    # reset's 17 restart datagrams
    restart_time = 200_000
    if reset == "channel":
        feeds.send(restart_time, all_quarantined())
        assert (feeds.state(9), feeds.book(9)) == (QUARANTINED, ([(1000, 10)], [], 1))
        losses, restarts = [], 1
    else:
        for number in range(17):
            restart_time = 200_000 + 1_000 * number
            feeds.send(restart_time, all_quarantined(), sequence=number)
        assert feeds.state(9) == UNKNOWN
        losses, restarts = ["lost_restart"], 17
    assert (feeds.state(7), feeds.held()) == (UNKNOWN, 0)
    assert [item[1] for item in feeds.member.log if item[1] in ("gap", "lost_restart")] == losses
    assert feeds.member.arbiter(0).restarts == restarts

    # captured before the reset, sent after it
    feeds.snapshot(restart_time + W // 2, 7, 10, [(1000, 10)])
    assert feeds.state(7) == UNKNOWN
    feeds.snapshot(restart_time + USABLE, 7, 10, [(1000, 10)], code=1)
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, ([(1000, 10)], [], 10))


def test_snapshot_window_after_start_of_day():
    feeds = Feeds()
    feeds.send(1_000, update(7, 500))
    sod_time = 200_000
    feeds.send(sod_time, start_of_day())
    feeds.send(sod_time + 1_000, update(7, 1, BID, 1, 100, 1))
    feeds.send(sod_time + 2_000, update(7, 3, BID, 1, 101, 1))
    assert (feeds.state(7), feeds.held()) == (UNKNOWN, 1)

    # a snapshot of the previous day
    feeds.snapshot(sod_time + W // 2, 7, 500, [(1000, 10)])
    assert feeds.state(7) == UNKNOWN
    feeds.snapshot(sod_time + USABLE, 7, 2, [(100, 1)], [(110, 1)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(101, 1), (100, 1)], [(110, 1)], 3))


def test_snapshot_window_after_the_join():
    """A snapshot is used only when its time is more than W after the first
    datagram taken from the channel pair (Functional Specification, section
    10.4)."""
    feeds = Feeds()
    join_time = 5_000
    feeds.send(join_time, update(7, 10))
    feeds.send(join_time + W, update(7, 11, ASK, 1, 1010, 2))
    feeds.snapshot(join_time + USABLE - 1, 7, 9)
    assert feeds.state(7) == UNKNOWN

    # A usable snapshot comes more than W after the join datagram, so it
    # holds 7 at 10. The update at 11 arrived within W before it.
    feeds.snapshot(join_time + USABLE, 7, 10, [(1000, 10)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1000, 10)], [(1010, 2)], 11))


def test_channels_keep_their_own_windows():
    """A gap on channel 0 opens a snapshot window on channel 0 alone. Its
    held datagram is declared a gap when T has passed since it arrived,
    because channel 0's B never delivers and is down, and the window has the
    held datagram's time (Functional Specification, sections 10.2 and
    10.4)."""
    first = known_base(1_000, sequence=10)
    second = Feeds(channel=1, sequence=70)
    second.member = first.member
    second.send(1_000, start_of_day())

    # 7's held update arrives within W before the snapshot that loads 7
    gap_time = 100_000
    second.send(gap_time - 1_000, update(7, 1), update(7, 3, BID, 1, 1001, 1))
    assert (second.state(7), second.held()) == (UNKNOWN, 1)

    first.lose()
    first.send(gap_time, update(9, 1))
    assert first.state(7) == GOOD
    first.member.advance(gap_time + T)
    assert (first.state(7), second.state(8)) == (UNKNOWN, GOOD)

    # one snapshot pair carries both channels
    second.snapshot_sequence = first.snapshot_sequence
    second.snapshot(gap_time + T + 1_000, 7, 2, [(1000, 10)])
    first.snapshot_sequence = second.snapshot_sequence
    first.snapshot(gap_time + T + 2_000, 7, 2, [(1000, 10)])
    assert (second.state(7), second.book(7)) == (GOOD, ([(1001, 1), (1000, 10)], [], 3))
    assert first.state(7) == UNKNOWN


def test_snapshot_never_loaded_into_a_known_instrument():
    feeds = good_instrument()
    feeds.snapshot(1_000 + W, 7, 3, [(1, 1)], [(2, 2)])
    feeds.snapshot(1_000 + W + 1_000, 7, 50, [(1, 1)], [(2, 2)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, BASE_BOOK)

    feeds.send(100_000, quarantined(7, 3))
    feeds.snapshot(100_000 + W, 7, 3, [(1, 1)], [(2, 2)], code=0)
    feeds.snapshot(100_000 + W + 1_000, 7, 3, [(1, 1)], [(2, 2)], code=1)
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED, BASE_BOOK)


# ============================================================================
# Recovery time, resync, reject and start of day
# ============================================================================

def test_lost_snapshot_delays_recovery_by_a_cycle():
    """A snapshot inside the window of a gap is discarded and the next one
    of 7 is lost on both snapshot feeds, so 7 recovers one cycle later. B and
    SB never deliver and are down, so the channel's gap is declared when T
    has passed since 13 arrived, and snapshot 702, which follows the lost
    701, is held for T before it is loaded (Functional Specification,
    sections 10.2, 10.4 and 10.6)."""
    feeds = known_base(1_000, sequence=10)
    feeds.send(2_000, update(7, 1), update(8, 1))
    feeds.lose()
    gap_time = 100_000
    feeds.send(gap_time, update(9, 1))
    feeds.member.advance(gap_time + T)
    assert [feeds.state(number) for number in (7, 8)] == [UNKNOWN] * 2

    # inside the window, then lost on both feeds, then the next cycle
    feeds.snapshot(gap_time + T + 1_000, 7, 1, [(1000, 10)], sequence=700)
    assert feeds.state(7) == UNKNOWN
    recovery_time = gap_time + 1_000 + 2 * CYCLE
    feeds.snapshot(recovery_time, 7, 1, [(1000, 10)], sequence=702)
    assert (feeds.member.arbiter(3).held, feeds.state(7)) == ([702], UNKNOWN)
    feeds.member.advance(recovery_time + T)
    assert feeds.state(7) == GOOD
    end_time = gap_time + 3 * CYCLE
    feeds.member.finish(end_time)

    # unknown from the gap, whether timed by 13 or by its declaration
    intervals = {item["instrument"]: item for item in feeds.member.recoveries
                 if item["channel"] == 0 and gap_time <= item["unknown_ns"] <= gap_time + T}
    assert intervals[7]["recovered_ns"] == recovery_time + T
    assert intervals[8]["recovered_ns"] is None
    assert feeds.state(8) == UNKNOWN


def test_held_resync_after_a_quarantined_snapshot():
    """A complete resync batch of an unknown instrument is not held. It makes
    the instrument good at once, the update after it is applied, and the
    later quarantined snapshot is not loaded into the known instrument
    (Functional Specification, sections 10.1, 10.3 and 10.4)."""
    feeds = Feeds()
    feeds.send(1_000, update(200, 1))
    feeds.send(2_000, resync(7, 100, [(700, 1)], [(710, 1)]))
    assert (feeds.state(7), feeds.book(7), feeds.held()) == (GOOD, ([(700, 1)], [(710, 1)], 100),
                                                              1)
    feeds.send(3_000, update(7, 101, ASK, 2, 720, 2))
    assert feeds.held() == 1
    feeds.snapshot(1_000 + W, 7, 100, [(600, 1)], code=1)
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(700, 1)], [(710, 1), (720, 2)], 101))


def test_held_resync_below_the_snapshot_is_applied():
    """A resync batch that arrives while its instrument is unknown, below the
    S of the snapshot that follows, is applied at once and not held. The
    snapshot then finds the instrument known and is not loaded, so its ask
    level never reaches the book (Functional Specification, sections 10.1,
    10.3 and 10.4)."""
    feeds = Feeds()
    feeds.send(1_000, update(200, 1))
    feeds.send(2_000, resync(7, 100, [(700, 1)]))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(700, 1)], [], 100))
    feeds.send(3_000, update(7, 101, BID, 2, 690, 1))
    assert feeds.held() == 1
    feeds.snapshot(1_000 + W, 7, 101, [(700, 1), (690, 1)], [(750, 9)])
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(700, 1), (690, 1)], [], 101))


def test_reject_after_a_snapshot():
    feeds = snapshot_base(7, 100)
    feeds.send(40_000, update(7, 101, BID, 1, 1001, 1))
    feeds.send(41_000, quarantined(7, 101, reason=3))
    assert (feeds.state(7), feeds.book(7)) == (QUARANTINED,
                                               ([(1001, 1), (1000, 5)], [(1010, 6)], 101))
    feeds.send(42_000, resync(7, 130, [(1000, 5)]))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1000, 5)], [], 130))


def test_instrument_sequence_wraps():
    top = 1 << 32
    feeds = Feeds()
    feeds.send(1_000, update(7, top - 3, BID, 1, 1000, 1), update(7, top - 2, BID, 1, 1001, 1))
    feeds.send(2_000, update(7, top - 1, BID, 1, 1002, 1), update(7, 0, BID, 1, 1003, 1))
    feeds.send(3_000, update(7, 1, BID, 1, 1004, 1))
    feeds.snapshot(1_000 + USABLE, 7, top - 2, [(1001, 1), (1000, 1)])
    assert feeds.state(7) == GOOD
    assert feeds.book(7) == ([(1004, 1), (1003, 1), (1002, 1), (1001, 1), (1000, 1)], [], 1)

    feeds.send(40_000, update(7, top - 1, ASK, 1, 2000, 1))
    feeds.send(41_000, quarantined(7, top - 5))
    assert (feeds.state(7), feeds.book(7)[2]) == (GOOD, 1)
    feeds.send(42_000, update(7, 2, ASK, 1, 2000, 1))
    feeds.send(43_000, quarantined(7, 2))
    assert (feeds.state(7), feeds.book(7)) == (
        QUARANTINED, ([(1004, 1), (1003, 1), (1002, 1), (1001, 1), (1000, 1)], [(2000, 1)], 2))


def test_packet_sequence_wraps_without_a_gap():
    feeds = known_base(1_000, sequence=MASK - 1)
    feeds.send(2_000, update(7, 1))
    feeds.send(3_000, update(7, 2, BID, 1, 1001, 1))
    feeds.send(4_000, update(7, 3, BID, 1, 1002, 1))
    assert feeds.sequence == 2
    assert (feeds.state(7), feeds.book(7)[2], feeds.state(8)) == (GOOD, 3, GOOD)


def test_start_of_day_is_a_complete_base():
    feeds = Feeds()
    feeds.send(1_000, update(7, 30), update(8, 4), quarantined(9, 2))
    feeds.snapshot(1_000 + USABLE, 10, 6, [(500, 1)], code=1)
    assert (feeds.held(), feeds.state(10)) == (3, QUARANTINED)

    feeds.send(50_000, start_of_day())
    assert feeds.held() == 0
    for number in (0, 7, 8, 9, 10, 255):
        assert (feeds.state(number), feeds.book(number)) == (GOOD, ([], [], 0))
    feeds.send(51_000, update(7, 1, ASK, 1, 300, 2))
    assert feeds.book(7) == ([], [(300, 2)], 1)


def test_start_of_day_after_a_gap():
    """The datagram that shows a gap ends with a start of day, which is a
    complete base. 12 to 14 are lost on both feeds, so A's 15 is held and
    B's copy, which passes 12, declares the gap (Functional Specification,
    sections 10.1, 10.2 and 10.3)."""
    feeds = known_base(1_000, sequence=10)
    feeds.send(2_000, update(7, 1), feeds="AB")
    feeds.lose(3)
    data = feeds.send(5_000, update(7, 2), update(7, 3, ASK, 1, 1100, 1), start_of_day())
    arbiter = feeds.member.arbiter(0)
    assert (arbiter.held, arbiter.counts["gap"]) == ([15], 0)
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(1000, 10)], [], 1))
    assert feeds.member.channel_datagram(0, 5_008, data, "B") == "duplicate"
    assert arbiter.counts["gap"] == 1
    assert (feeds.held(), feeds.state(7), feeds.book(7)) == (0, GOOD, ([], [], 0))


# ============================================================================
# Window default
# ============================================================================

def test_default_window_is_the_specified_w():
    assert inspect.signature(RecoveringMember).parameters["w_ns"].default == 40_800
    assert inspect.signature(decode_pair).parameters["w_ns"].default == 40_800


# ============================================================================
# Observer
# ============================================================================

def test_observer_sees_state_changes():
    calls = []
    feeds = Feeds(observer=lambda channel, instrument, info: calls.append(
        (channel, instrument, dict(info))))
    feeds.send(1_000, update(7, 10))

    # usable more than W after the join datagram, so the snapshot holds 7 at 10
    feeds.snapshot(1_000 + USABLE, 7, 10, [(1000, 10)])
    feeds.send(40_000, update(7, 11, ASK, 1, 1100, 1))
    mine = [info for channel, instrument, info in calls if (channel, instrument) == (0, 7)]
    assert any(info["kind"] in ("snapshot", "state") and info["state"] == GOOD
               for info in mine)
    last = mine[-1]
    assert (last["kind"], last["iseq"], last["time_ns"], last["state"]) == \
        ("update", 11, 40_000, GOOD)
    for key in ("epoch", "pair_sequence"):
        assert key in last


# ============================================================================
# Late join on a model run
# ============================================================================

def model_run(seed, instruments=range(6), messages=120):
    """Channel 0 of a stimulus case, replayed through the model with snapshots.

    Returns the model and every datagram of pairs 0 and 3 as (time, pair, payload bytes).
    """
    case = stimulus.Case("member_join", "", seed)
    case.start_of_day(0)
    for index in range(messages):
        case.random_message(0, list(instruments), trade_share=0.2)
        if index == 40:
            case.inject(0, 3, stimulus.ZERO_SIZE, "new")
        if index == 70:
            case.resync(0, 3, expect=True)
        if index == 90:
            case.inject(0, 4, stimulus.SEQ_GAP, "skip")

    publisher = model.Publisher()
    seen = [0, 0, 0, 0]
    datagrams = []
    time_ns = 0
    for position, step in enumerate(case.steps):
        if step[0] == "record":
            fields = case.records[step[1]][step[2]]
            publisher.record(step[1], Record(**{key: fields[key]
                                                for key in stimulus.RECORD_FIELDS}))
        else:
            item = case.operations[step[1]]
            if item["op"] == "resync":
                publisher.operation(model.resync(0, item["instrument"],
                                                 [tuple(level) for level in item["bids"]],
                                                 [tuple(level) for level in item["asks"]],
                                                 item["seq"]))
            else:
                publisher.operation(model.Operation(item["op"], item["channel"]))
        if position % 7 == 6:
            publisher.operation(model.snapshot(0, (position // 7) % len(instruments)))
        time_ns += 1_000
        for pair in (0, 3):
            for data in publisher.payloads[pair][seen[pair]:]:
                datagrams.append((time_ns, pair, data))
            seen[pair] = len(publisher.payloads[pair])
    return publisher, datagrams


def check_books(member, publisher, instruments=range(6)):
    """Every known instrument equals the model's, and none is left unknown."""
    book = publisher.books[0]
    for number in instruments:
        state = member.state(0, number)
        assert state != UNKNOWN, number
        bids, asks, iseq = member.book(0, number)
        rows = [[level for level in row if level[1]] for row in book.rows[number]]
        assert ([tuple(level) for level in bids], [tuple(level) for level in asks]) == \
            (rows[0], rows[1]), number
        assert iseq == book.last_iseq[number], number
        assert (state == QUARANTINED) == book.quarantined[number], number


@pytest.mark.parametrize("seed, join", [(3, 30), (11, 90)])
def test_late_join_on_a_model_run(seed, join):
    publisher, datagrams = model_run(seed)
    start = [time for time, pair, _ in datagrams if pair == 0][join]
    member = RecoveringMember(w_ns=W)
    for time, pair, data in datagrams:
        if time < start:
            continue
        if pair == 0:
            member.channel_datagram(0, time, decode_payload(data), "A")
        else:
            member.snapshot_datagram(time, decode_payload(data), "A")
    check_books(member, publisher)


# ============================================================================
# Resync batches and resyncs below N on the model
# ============================================================================

class Engine:
    """Records and host operations of channel 0 through the model.

    Every datagram of pairs 0 and 3 is kept in order with a time 1 us after
    the one before.
    """

    def __init__(self):
        self.publisher = model.Publisher()
        self.cseq = 1
        self.iseq = {}
        self.datagrams = {0: [], 3: []}
        self.time_ns = 0
        self._collect()

    def _collect(self):
        for pair, kept in self.datagrams.items():
            for data in self.publisher.payloads[pair][len(kept):]:
                self.time_ns += 1_000
                kept.append((self.time_ns, data))

    def record(self, instrument, side, level, price, size, action=NEW, eom=0):
        iseq = (self.iseq.get(instrument, 0) + 1) & MASK
        decision = self.publisher.record(0, Record(action, side, eom, level - 1, instrument,
                                                   price, size, iseq, self.cseq))
        assert decision.result == "accepted"
        self.iseq[instrument] = iseq
        self.cseq += 1
        self._collect()

    def start_of_day(self):
        self.publisher.operation(model.start_of_day(0))
        self.iseq = {}
        self._collect()

    def resync(self, instrument, iseq, bids, asks):
        reply = self.publisher.operation(model.resync(0, instrument, bids, asks, iseq))
        assert reply.accepted
        self.iseq[instrument] = iseq & MASK
        self._collect()

    def snapshot(self, instrument):
        """Datagram of a snapshot taken now, for the test to deliver when it chooses."""
        state = self.publisher.operation(model.snapshot(0, instrument))
        self._collect()
        return state, self.datagrams[3][-1][1]

    def book(self, number):
        book = self.publisher.books[0]
        rows = [[tuple(level) for level in row if level[1]] for row in book.rows[number]]
        return rows[0], rows[1], book.last_iseq[number]


def offer_channel(member, datagrams, start=0):
    for time, data in datagrams[start:]:
        member.channel_datagram(0, time, decode_payload(data), "A")


def after_start_of_day(engine):
    """Index of the channel datagram that follows the start of day."""
    for index, (_, data) in enumerate(engine.datagrams[0]):
        if any(entry.name == "InstrumentStatus" and entry.values["Status"] == STATUS_START_OF_DAY
               for entry in decode_payload(data).entries):
            return index + 1
    raise AssertionError("no start of day on pair 0")


SPLIT_BIDS = [(990, 1), (989, 2), (988, 3)]
SPLIT_ASKS = [(1020 + index, index + 1) for index in range(8)]


def split_resync(open_entries, snapshot=None):
    """Resync of instrument 7 at 40 after an open message of open_entries entries.

    The resync's status and 11 levels join the open datagram, which the model
    closes at 64 entries. The engine message then ends with instrument 7 at
    41. A snapshot of instrument 7 is taken before or after the resync when
    snapshot says so.
    """
    engine = Engine()
    engine.start_of_day()
    engine.record(7, BID, 1, 1000, 5)
    engine.record(7, ASK, 1, 1010, 6, eom=1)
    taken = engine.snapshot(7) if snapshot == "before" else None
    for index in range(open_entries):
        engine.record(20 + index // 4, BID, 1 + index % 4, 500 - index % 4, 1)
    engine.resync(7, 40, SPLIT_BIDS, SPLIT_ASKS)
    if snapshot == "after":
        taken = engine.snapshot(7)
    engine.record(7, BID, 4, 980, 2, eom=1)

    # the model cuts the batch where the test means it to
    cut = 64 - open_entries - 1
    decoded = [decode_payload(data) for _, data in engine.datagrams[0]]
    first = next(index for index, datagram in enumerate(decoded)
                 if any(entry.name == "InstrumentStatus"
                        and entry.values["Status"] == STATUS_RESYNCED
                        for entry in datagram.entries))
    assert len(decoded[first].entries) == 64
    continuation = decoded[first + 1].entries
    if cut < 11:
        assert len(continuation) == 11 - cut
        assert all((entry.name, entry.values["Instrument"], entry.values["InstrumentSeq"])
                   == ("BookUpdate", 7, 40) for entry in continuation)
    else:
        assert [entry.values["InstrumentSeq"] for entry in continuation] == [41]
    return engine, taken


SPLITS = [52, 55, 60, 63]
SPLIT_IDS = ["cut_at_batch_end", "cut_after_8_levels", "cut_after_3_levels",
             "cut_after_status"]


@pytest.mark.parametrize("open_entries", SPLITS, ids=SPLIT_IDS)
def test_split_resync_batch_of_a_known_instrument(open_entries):
    engine, _ = split_resync(open_entries)
    member = RecoveringMember(w_ns=W)
    offer_channel(member, engine.datagrams[0])
    assert member.state(0, 7) == GOOD
    check_books(member, engine.publisher, [7] + list(range(20, 36)))


@pytest.mark.parametrize("snapshot", ["before", "after"])
@pytest.mark.parametrize("open_entries", SPLITS, ids=SPLIT_IDS)
def test_split_resync_batch_not_held_until_a_snapshot(open_entries, snapshot):
    """A member that joined after the start of day holds instrument 7's
    updates. The resync batch split by the 64th entry is complete at the first
    entry after it, makes 7 good at once and discards what was held for 7, and
    the update at 41 is applied. A snapshot from before or after the resync is
    not loaded into the known instrument (Functional Specification, sections
    10.1, 10.3 and 10.4)."""
    engine, (state, data) = split_resync(open_entries, snapshot)
    assert state.iseq == (2 if snapshot == "before" else 40)

    join = after_start_of_day(engine)
    member = RecoveringMember(w_ns=W)
    offer_channel(member, engine.datagrams[0], start=join)
    assert member.state(0, 7) == GOOD
    assert member.held(0) == open_entries
    check_books(member, engine.publisher, [7])
    join_time = engine.datagrams[0][join][0]
    member.snapshot_datagram(max(engine.time_ns, join_time + W), decode_payload(data), "A")
    assert member.state(0, 7) == GOOD
    check_books(member, engine.publisher, [7])


def wrap_run():
    """Instrument 77 at 4, resynced across the wrap to 0xFFFFFFFB and updated past it."""
    engine = Engine()
    engine.start_of_day()
    for level in range(1, 5):
        engine.record(77, BID, level, 1000 - level, level, eom=level == 4)
    taken = engine.snapshot(77)
    engine.resync(77, 0xFFFFFFFB, [(900, 1), (890, 2)], [(910, 3)])
    resync_index = len(engine.datagrams[0])
    for level in range(1, 6):
        engine.record(77, ASK, 1 + level, 910 + level, level, eom=level == 5)
    assert engine.book(77)[2] == 0
    return engine, taken, resync_index


def test_resync_across_the_wrap_on_a_known_instrument():
    engine, _, resync_index = wrap_run()
    member = RecoveringMember(w_ns=W)
    offer_channel(member, engine.datagrams[0][:resync_index])
    assert member.book(0, 77) == ([(900, 1), (890, 2)], [(910, 3)], 0xFFFFFFFB)
    assert member.state(0, 77) == GOOD
    offer_channel(member, engine.datagrams[0], start=resync_index)
    check_books(member, engine.publisher, [77])


@pytest.mark.parametrize("order", ["live", "held"])
def test_resync_across_the_wrap_after_a_snapshot(order):
    """A snapshot at S = 4 and a resync at 0xFFFFFFFB, which is below S by
    the signed comparison. The complete batch is applied whether it comes
    after the loaded snapshot ("live") or while 77 is unknown ("held"), and
    the updates across the wrap then follow (Functional Specification,
    sections 10.1 and 10.3)."""
    engine, (state, data), resync_index = wrap_run()
    assert state.iseq == 4
    resync_book = ([(900, 1), (890, 2)], [(910, 3)], 0xFFFFFFFB)

    # joined at the message that takes 77 to 4
    join = after_start_of_day(engine)
    member = RecoveringMember(w_ns=W)
    join_time = engine.datagrams[0][join][0]
    channel = engine.datagrams[0][:resync_index]
    resync_time, resync_data = channel[-1]
    if order == "held":
        offer_channel(member, channel[:-1], start=join)
        assert member.state(0, 77) == UNKNOWN
        member.channel_datagram(0, resync_time, decode_payload(resync_data), "A")
        assert (member.state(0, 77), member.book(0, 77)) == (GOOD, resync_book)
        member.snapshot_datagram(join_time + USABLE, decode_payload(data), "A")
    else:
        offer_channel(member, channel[:-1], start=join)
        member.snapshot_datagram(join_time + USABLE, decode_payload(data), "A")
        assert (member.state(0, 77), member.book(0, 77)) == \
            (GOOD, ([(999, 1), (998, 2), (997, 3), (996, 4)], [], 4))
        member.channel_datagram(0, join_time + USABLE + 1_000, decode_payload(resync_data), "A")
    assert (member.state(0, 77), member.book(0, 77)) == (GOOD, resync_book)

    # the updates across the wrap, delivered after the resync
    for offset, (_, data) in enumerate(engine.datagrams[0][resync_index:], 2):
        member.channel_datagram(0, join_time + USABLE + offset * 1_000, decode_payload(data),
                                "A")
    check_books(member, engine.publisher, [77])


def test_resync_below_a_stale_n_after_a_restart():
    """The datagram with 7 at 4 is lost on both feeds just before a channel
    reset. The restart datagram takes the pair's next number, so the loss
    shows as a gap and 7 becomes unknown instead of keeping a stale N. The
    resync at 2 is applied whatever the state (Functional Specification,
    sections 10.1, 10.2 and 10.3). B never delivers, so it is down T after
    the join. The restart datagram is held, with 7 still good at 3, and the
    gap is declared when T has passed since it arrived."""
    feeds = good_instrument()

    # the datagram with 7 at 4 is lost on both feeds just before a channel reset
    feeds.lose()
    restart_time = 1_000 + T + 1_000
    restart = feeds.send(restart_time, all_quarantined())
    assert restart.sequence == 104
    assert feeds.member.arbiter(0).held == [104]
    feeds.member.advance(restart_time + T - 1)
    assert (feeds.state(7), feeds.book(7), feeds.state(8)) == (GOOD, BASE_BOOK, GOOD)
    feeds.member.advance(restart_time + T)
    assert [item[1] for item in feeds.member.log if item[1] in ("gap", "lost_restart")] == ["gap"]
    assert [feeds.state(number) for number in (7, 8)] == [UNKNOWN] * 2

    feeds.send(restart_time + T + 1_000, resync(7, 2, [(900, 1)], [(910, 2)]))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(900, 1)], [(910, 2)], 2))
    feeds.send(restart_time + T + 2_000, update(7, 3, BID, 2, 890, 1))
    assert (feeds.state(7), feeds.book(7)) == (GOOD, ([(900, 1), (890, 1)], [(910, 2)], 3))
    assert feeds.state(8) == UNKNOWN


# ============================================================================
# Captures and command line
# ============================================================================

def write_captures(directory, datagrams, start, lost_on_both=(), lost_on_a=()):
    ports = default_ports()
    captures = {name: [] for name in ("A0", "B0", "A3", "B3")}
    channel_index = 0
    for time, pair, data in datagrams:
        if pair == 0:
            index, channel_index = channel_index, channel_index + 1
            if time < start or index in lost_on_both:
                continue
        elif time < start:
            continue
        for feed, skew in (("A", 0), ("B", 8)):
            if pair == 0 and feed == "A" and index in lost_on_a:
                continue
            name = "%s%d" % (feed, pair)
            captures[name].append((time + skew, feed_frame(data, ports[name], preamble=False)))
    paths = []
    for name in ("A0", "B0", "A3", "B3"):
        path = directory / ("capture_%s.pcap" % name)
        write_pcap(path, captures[name])
        paths.append(str(path))
    return paths


def test_decode_pair_from_captures(tmp_path):
    publisher, datagrams = model_run(5)
    start = [time for time, pair, _ in datagrams if pair == 0][20]
    paths = write_captures(tmp_path, datagrams, start, lost_on_both=(40,), lost_on_a=(50, 51))
    member = decode_pair(*paths, channel=0, w_ns=W)
    check_books(member, publisher)
    assert any(item["unknown_ns"] > start for item in member.recoveries)


def test_command_line(tmp_path):
    _, datagrams = model_run(5, messages=30)
    paths = write_captures(tmp_path, datagrams, 0)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    command = [sys.executable, "-m", "mdp.member", "--channel", "0", "--w-ns", str(W)]
    result = subprocess.run(command + paths, cwd=root, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert result.stdout

    cut = tmp_path / "cut.pcap"
    cut.write_bytes(open(paths[0], "rb").read()[:-7])
    result = subprocess.run(command + [str(cut)] + paths[1:], cwd=root, capture_output=True,
                            text=True)
    assert result.returncode == 1
    assert str(cut) in result.stderr + result.stdout
