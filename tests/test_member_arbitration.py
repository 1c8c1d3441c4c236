# ============================================================================
# test_member_arbitration.py : per-feed A/B arbitration across path skew
# ============================================================================

import inspect
import os
import subprocess
import sys

import pytest

from mdp import member as member_module
from mdp.capture import write_pcap
from mdp.frames import default_ports, feed_frame
from mdp.member import GOOD, QUARANTINED, UNKNOWN, RecoveringMember, decode_pair

# entry builders shared with the member tests
from test_member import (all_quarantined, payload, resync, snapshot_entry, start_of_day,
                         update)
from test_member_restart import encode

MASK = 0xFFFFFFFF

T = 10_000
W = 40_800
FRAME = 672

BID, ASK = 0, 1
NEW, CHANGE = 0, 1

APPLIED = ("new", "gap", "join", "lost_restart")
VERDICTS = ("new", "duplicate", "gap", "lost_restart", "held", "before_restart", "join")


# ============================================================================
# Member fed in capture-time order
# ============================================================================

class Run:
    """Member of channel 0 and the snapshot pair, fed in capture-time order.

    Each datagram is scheduled on A, B or both at the capture times of the
    test's choice, and run() offers everything due in time order, the copy
    scheduled first going first at equal times.
    """

    def __init__(self, **options):
        self.member = RecoveringMember(**options)
        self.pending = []
        self.offered = []
        self.count = 0

    def datagram(self, pair, sequence, groups, a=None, b=None, first="A"):
        times = {"A": a, "B": b}
        for feed in (first, "B" if first == "A" else "A"):
            if times[feed] is not None:
                self.pending.append((times[feed], self.count, pair, feed,
                                     payload(sequence, *groups)))
                self.count += 1

    def channel(self, sequence, groups, a=None, b=None, first="A"):
        self.datagram(0, sequence, groups, a, b, first)

    def snapshot(self, sequence, groups, a=None, b=None, first="A"):
        self.datagram(3, sequence, groups, a, b, first)

    def run(self, until=None):
        self.pending.sort(key=lambda item: item[:2])
        while self.pending and (until is None or self.pending[0][0] <= until):
            time_ns, _, pair, feed, data = self.pending.pop(0)
            assert not self.offered or time_ns >= self.offered[-1][0], "offered out of order"
            if pair == 3:
                verdict = self.member.snapshot_datagram(time_ns, data, feed)
            else:
                verdict = self.member.channel_datagram(pair, time_ns, data, feed)
            self.offered.append((time_ns, pair, feed, data.sequence, verdict))

    def wait(self, time_ns):
        """Offer everything due, then bring the member's clock to time_ns."""
        self.run(time_ns)
        self.member.advance(time_ns)

    def verdict(self, pair, feed, sequence, nth=0):
        found = [item[4] for item in self.offered if item[1:4] == (pair, feed, sequence & MASK)]
        return found[nth]

    def verdicts(self, pair, feed, numbers):
        return [self.verdict(pair, feed, number) for number in numbers]

    def arbiter(self, pair=0):
        return self.member.arbiter(pair)

    def state(self, instrument, channel=0):
        return self.member.state(channel, instrument)

    def states(self, instruments=(0, 7, 8, 255)):
        return [self.state(number) for number in instruments]

    def book(self, instrument, channel=0):
        bids, asks, iseq = self.member.book(channel, instrument)
        return [tuple(level) for level in bids], [tuple(level) for level in asks], iseq


def other(feed):
    return "B" if feed == "A" else "A"


def traffic(run, first, count, start, lag=0, lead="A", spacing=FRAME, lost=(), base=1,
            pair=0):
    """Datagrams first to first + count - 1 on both feeds, lead's copy lag ahead.

    Datagram first + index carries update base + index of instrument 7 on bid
    level 1, whose size is its sequence. Lost is a set of (feed, number).
    """
    for index in range(count):
        number = (first + index) & MASK
        iseq = base + index
        groups = [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)]
        times = {lead: start + index * spacing, other(lead): start + index * spacing + lag}
        for feed in "AB":
            if (feed, number) in lost:
                times[feed] = None
        run.datagram(pair, number, groups, a=times["A"], b=times["B"], first=lead)


def seven(iseq):
    """Book of instrument 7 after update iseq of traffic()."""
    return [(1000, iseq)], [], iseq


def applied(arbiter):
    """Numbers applied in order, offered or released."""
    return [item["sequence"] for item in arbiter.decisions if item.get("verdict") in APPLIED]


def applied_verdicts(arbiter):
    return [(item["sequence"], item["verdict"]) for item in arbiter.decisions
            if item.get("verdict") in APPLIED]


def releases(arbiter):
    return [(item["time_ns"], item["feed"], item["sequence"], item["expected"], item["verdict"])
            for item in arbiter.decisions if item.get("released")]


def downs(arbiter, since=0):
    return [(item["time_ns"], item["feed"]) for item in arbiter.decisions
            if item.get("event") == "down" and item["time_ns"] >= since]


def numbers(first, last):
    return [number & MASK for number in range(first, last + 1)]


def recovered(member, instrument, channel=0, since=0):
    """Times at which the instrument became known again, from since on."""
    return [item["recovered_ns"] for item in member.recoveries
            if (item["channel"], item["instrument"]) == (channel, instrument)
            and item["recovered_ns"] is not None and item["recovered_ns"] >= since]


P_BOOK = ([(1000, 5)], [(1010, 6)])
Q_AFTER = ([(900, 4), (890, 1)], [(910, 2)])


def neutral(instrument=0):
    """Snapshot entry of channel 1, which this member never takes, so it changes no book."""
    return [snapshot_entry(1, instrument, 0)]


# ============================================================================
# Arbitration table, both feeds down and the join
# ============================================================================

@pytest.mark.parametrize("first", ["A", "B"])
def test_join_when_both_feeds_are_down(first):
    """Functional Specification, section 10.2, row "both feeds down".

    Both feeds are down before the member's first datagram of the pair. The
    first datagram, on either feed, is a join: it is applied and e becomes
    its number plus one. Its feed is up with L at its number, and the other
    feed is up with no L, so that it has passed no number.
    """
    run = Run()
    arbiter = run.arbiter()
    assert arbiter.expected is None
    assert arbiter.up == {"A": False, "B": False}
    assert arbiter.last == {"A": None, "B": None}

    times = {first: 5_000, other(first): 7_000}
    run.channel(4_000, [update(7, 12), update(8, 3)], a=times["A"], b=times["B"])
    run.run(6_000)
    assert run.verdict(0, first, 4_000) == "join"
    assert arbiter.expected == 4_001
    assert arbiter.up == {"A": True, "B": True}
    assert arbiter.last == {first: 4_000, other(first): None}
    assert downs(arbiter) == []
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 2

    run.run()
    assert run.verdict(0, other(first), 4_000) == "duplicate"
    assert arbiter.up == {"A": True, "B": True}
    assert arbiter.last == {"A": 4_000, "B": 4_000}
    assert arbiter.lag_ns == (2_000 if first == "A" else -2_000)
    assert applied(arbiter) == [4_000]
    assert (arbiter.counts["join"], arbiter.counts["duplicate"]) == (1, 1)
    assert [(item["time_ns"], item["feed"], item["sequence"], item["verdict"])
            for item in arbiter.decisions] == [(5_000, first, 4_000, "join"),
                                                (7_000, other(first), 4_000, "duplicate")]
    assert arbiter.decisions[1]["expected"] == 4_001
    assert run.member.held(0) == 2


@pytest.mark.parametrize("below, verdict", [(1, "duplicate"), (8, "duplicate"),
                                            (9, "lost_restart"), (1_000, "lost_restart"),
                                            (1 << 30, "lost_restart")])
def test_going_back_on_a_feed_that_is_up(below, verdict):
    """Functional Specification, section 10.2, rows "f up, n more than 8 below
    L_f" and "n below e".

    Both feeds are up at 129. A datagram 8 or fewer below L_A is a copy and
    changes nothing. One further below is a lost restart: a gap, the datagram
    applied, e and L_A from it, and B, whose L is more than 8 above it,
    behind the restart, so B's next datagram of the old numbering is
    discarded.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=1_000)
    traffic(run, 101, 29, 10_000, lag=1_000)
    run.run()
    arbiter = run.arbiter()
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(29))
    assert (arbiter.last, arbiter.expected) == ({"A": 129, "B": 129}, 130)

    number = (129 - below) & MASK
    run.channel(number, [update(8, 1)], a=100_000)
    run.run()
    assert run.verdict(0, "A", number, nth=-1) == verdict
    if verdict == "duplicate":
        assert run.states() == [GOOD] * 4
        assert (run.book(7), run.book(8)) == (seven(29), ([], [], 0))
        assert (arbiter.expected, arbiter.last) == (130, {"A": 129, "B": 129})
        assert arbiter.behind == {"A": False, "B": False}
        return

    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1
    assert (arbiter.expected, arbiter.last["A"]) == ((number + 1) & MASK, number)
    assert arbiter.behind == {"A": False, "B": True}
    assert arbiter.counts["lost_restart"] == 1
    assert (100_000, "lost_restart", number, 130) in arbiter.log

    run.channel(130, [update(7, 30, BID, 1, 1000, 30, CHANGE)], b=101_000)
    run.run()
    assert run.verdict(0, "B", 130) == "before_restart"
    assert applied(arbiter)[-1] == number
    assert (run.state(7), run.member.held(0)) == (UNKNOWN, 1)


def test_copies_from_a_feed_far_behind():
    """Functional Specification, section 10.2, row "n below e otherwise".

    B is the earlier feed and A lags it by 8,164 ns, twelve datagrams at line
    rate and within T. Every copy from A is a copy however far below e it is,
    because it is within 8 of L_A, and no instrument becomes unknown.
    """
    run = Run()
    run.channel(100, [start_of_day()], b=0, a=8_164, first="B")
    traffic(run, 101, 30, 20_000, lag=8_164, lead="B")
    run.run(20_000 + 24 * FRAME)
    arbiter = run.arbiter()
    assert run.states() == [GOOD] * 4
    assert (arbiter.expected, arbiter.last["A"]) == (126, 112)
    run.run()

    assert run.verdicts(0, "A", numbers(100, 130)) == ["duplicate"] * 31
    assert run.verdicts(0, "B", numbers(101, 130)) == ["new"] * 30
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(30)
    assert applied(arbiter) == numbers(100, 130)
    assert arbiter.counts["lost_restart"] == arbiter.counts["gap"] == 0
    assert arbiter.lag_ns == -8_164
    assert downs(arbiter) == []


def test_held_until_t_then_a_gap_and_the_silent_feed_down():
    """Functional Specification, section 10.2, row "n above e otherwise".

    B is up and silent after 101, and 102 is lost on both feeds. A's 103 is
    held. When T has passed since it arrived the gap is declared, B, which
    did not deliver 103 within T, goes down and loses L_B, and 103 is applied
    as after a gap. B is up again with its next datagram.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=2_000)
    run.channel(101, [update(7, 1, BID, 1, 1000, 1)], a=10_000, b=12_000)
    run.channel(103, [update(7, 3, BID, 1, 1000, 3, CHANGE)], a=50_000)
    run.run()
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 103) == "held"
    assert (arbiter.held, arbiter.expected) == ([103], 102)
    assert (50_000, "held", 103, 102) in arbiter.log

    run.wait(50_000 + T - 1)
    assert arbiter.held == [103]
    assert arbiter.up == {"A": True, "B": True}
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(50_000 + T)
    assert arbiter.held == []
    assert releases(arbiter) == [(50_000 + T, "A", 103, 102, "gap")]
    assert downs(arbiter) == [(50_000 + T, "B")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": False}, {"A": 103, "B": None})
    assert arbiter.expected == 104
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1

    run.channel(104, [update(8, 1)], a=61_000, b=63_000)
    run.run()
    assert run.verdicts(0, "A", [104]) + run.verdicts(0, "B", [104]) == ["new", "duplicate"]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 104, "B": 104})
    assert applied_verdicts(arbiter) == [(100, "join"), (101, "new"), (103, "gap"), (104, "new")]


@pytest.mark.parametrize("copy_ns, taken", [(None, False), (20_000 + T, True),
                                             (20_000 + T + 1, False)],
                         ids=["none", "T", "T+1ns"])
def test_gap_waits_t_for_a_down_feed(copy_ns, taken):
    """Functional Specification, section 10.2, rows "n above e, the other feed
    up and past e" and "held".

    B delivers nothing after the join, so it goes down T after A's 100. A
    loses 102, and A's 103 then comes while B is down. A down feed has passed
    no number, so 103 is held, and B still has T to deliver 102. B's copy
    exactly T after A's 103 is in time: B is up again with it and nothing is
    lost. With no copy, or one 1 ns later, the gap is declared T after 103
    arrived, and the late copy is discarded.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0)
    run.channel(101, [update(7, 1, BID, 1, 1000, 1)], a=1_000)
    run.channel(102, [update(7, 2, BID, 1, 1000, 2, CHANGE)], b=copy_ns)
    run.channel(103, [update(7, 3, BID, 1, 1000, 3, CHANGE)], a=20_000)
    run.wait(20_000 - 1)
    arbiter = run.arbiter()
    assert downs(arbiter) == [(T, "B")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": False}, {"A": 101, "B": None})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(20_000 + T - 1)
    assert run.verdicts(0, "A", [100, 101, 103]) == ["join", "new", "held"]
    assert (20_000, "held", 103, 102) in arbiter.log
    assert (arbiter.held, arbiter.expected, arbiter.counts["held"]) == ([103], 102, 1)
    assert releases(arbiter) == []
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(20_000 + T)
    if taken:
        assert run.verdict(0, "B", 102) == "new"
        assert releases(arbiter) == [(20_000 + T, "A", 103, 103, "new")]
        # B delivered nothing numbered 103 or above in the T after A's 103,
        # so it goes down again at that deadline, after its copy was taken
        assert downs(arbiter) == [(T, "B"), (20_000 + T, "B")]
        assert (arbiter.up, arbiter.last) == ({"A": True, "B": False}, {"A": 103, "B": None})
        assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(3))
        assert arbiter.counts["gap"] == 0
        return

    assert releases(arbiter) == [(20_000 + T, "A", 103, 102, "gap")]
    assert (arbiter.held, arbiter.expected) == ([], 104)
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1
    run.run()
    assert applied_verdicts(arbiter) == [(100, "join"), (101, "new"), (103, "gap")]
    if copy_ns is not None:
        assert run.verdict(0, "B", 102) == "duplicate"
        assert run.states() == [UNKNOWN] * 4
        assert run.member.held(0) == 1


def test_gap_when_the_other_feed_passes_the_missing_number():
    """Functional Specification, section 10.2, rows "n above e, the other
    feed past e" and "held".

    B lags A by 2 us. 10 is lost on both feeds, 11 and 12 on A only. A's 13
    is held. B's 11 passes 10, which both feeds have now passed, so the gap
    is declared at once and 11 is applied as after a gap. The rules start
    again with 12, which A has passed and B has not, so 13 stays held until
    B's 12 arrives, and nothing is declared lost that B delivers.
    """
    run = Run()
    run.channel(8, [start_of_day()], a=0, b=2_000)
    traffic(run, 9, 5, 6_048, lag=2_000,
            lost={("A", 10), ("B", 10), ("A", 11), ("A", 12)})
    run.run(9_392 - 1)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 13) == "held"
    assert (arbiter.held, arbiter.expected) == ([13], 10)
    assert run.states() == [GOOD] * 4

    run.run(9_392)
    assert arbiter.expected == 12
    assert arbiter.held == [13]
    assert run.states() == [UNKNOWN] * 4

    run.run()
    assert applied_verdicts(arbiter) == [(8, "join"), (9, "new"), (11, "gap"), (12, "new"),
                                         (13, "new")]
    assert run.verdicts(0, "B", [12, 13]) == ["new", "duplicate"]
    assert releases(arbiter) == [(10_064, "A", 13, 13, "new")]
    assert (arbiter.expected, arbiter.counts["gap"]) == (14, 1)


def test_gap_when_both_copies_of_a_held_number_arrive():
    """Functional Specification, section 10.2, row "n above e, the other feed
    past e". B is the earlier feed, and 102 is lost on both. B's 103 is held
    until A's 103 passes 102, and 103 is then applied once as after a gap."""
    run = Run()
    run.channel(100, [start_of_day()], b=0, a=3_000, first="B")
    traffic(run, 101, 3, 10_000, lag=3_000, lead="B", lost={("A", 102), ("B", 102)})
    run.run(11_344 + 3_000 - 1)
    arbiter = run.arbiter()
    assert run.verdict(0, "B", 103) == "held"
    assert (arbiter.held, run.states()) == ([103], [GOOD] * 4)

    run.run()
    assert applied_verdicts(arbiter) == [(100, "join"), (101, "new"), (103, "gap")]
    assert (arbiter.held, arbiter.expected) == ([], 104)
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1


def test_copy_of_a_held_number():
    """Functional Specification, sections 10.2 and 10.4, a copy of a held
    number.

    B lags A by 3 us. 102 and 103 are lost on A and 103 on B as well, so A's
    104 to 106 are held. B's 102 is applied, and B's 104 is a copy of a held
    number: B has then passed 103, which both feeds have passed, so the gap
    is declared at once, and 104 is applied as after a gap, followed by 105
    and 106. The window of the gap has the time of A's 104.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=3_000)
    run.snapshot(900, neutral(), a=1_000, b=1_000)
    traffic(run, 101, 6, 20_000, lag=3_000, lost={("A", 102), ("A", 103), ("B", 103)})
    run.run(25_016 - 1)
    arbiter = run.arbiter()
    assert (arbiter.held, arbiter.expected) == ([104, 105, 106], 103)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    run.run(25_016)
    assert run.verdict(0, "B", 104) == "duplicate"
    assert releases(arbiter) == [(25_016, "A", 104, 103, "gap"), (25_016, "A", 105, 105, "new"),
                                 (25_016, "A", 106, 106, "new")]
    assert [item.get("released", False) for item in arbiter.decisions[-4:]] == \
        [False, True, True, True]
    assert (arbiter.held, arbiter.expected, arbiter.counts["gap"]) == ([], 107, 1)
    assert applied(arbiter) == [100, 101, 102, 104, 105, 106]
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 3

    run.run()
    assert run.verdicts(0, "B", [105, 106]) == ["duplicate", "duplicate"]
    run.snapshot(901, [snapshot_entry(0, 7, 6, [(1000, 6)])], a=22_016 + W, b=22_016 + W)
    run.run()
    assert run.state(7) == UNKNOWN
    run.snapshot(902, [snapshot_entry(0, 7, 6, [(1000, 6)])], a=22_017 + W, b=22_017 + W)
    run.run()
    assert (run.state(7), run.book(7), run.member.held(0)) == (GOOD, seven(6), 0)


def test_a_feed_goes_down_only_by_failing_to_deliver():
    """Functional Specification, section 10.2, the feed state.

    B delivers 201 within T of A and stays up. A's 202 is never delivered on
    B, so B goes down T after A delivered it, and loses L_B. A feed that
    sends nothing while the other sends nothing never goes down.
    """
    run = Run()
    run.channel(200, [start_of_day()], a=0, b=9_999)
    run.channel(201, [update(7, 1, BID, 1, 1000, 1)], a=20_000, b=29_999)
    run.channel(202, [update(7, 2, BID, 1, 1000, 2, CHANGE)], a=40_000)
    run.wait(40_000 + T - 1)
    arbiter = run.arbiter()
    assert downs(arbiter) == []
    assert arbiter.up == {"A": True, "B": True}

    run.wait(40_000 + T)
    assert downs(arbiter) == [(40_000 + T, "B")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": False}, {"A": 202, "B": None})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    # a long silence on both feeds marks neither down
    run.channel(203, [update(7, 3, BID, 1, 1000, 3, CHANGE)], a=1_000_000, b=1_005_000)
    run.run()
    run.wait(10_000_000)
    assert downs(arbiter) == [(40_000 + T, "B")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 203, "B": 203})
    assert run.book(7) == seven(3)


def at(lead, time_ns, lag):
    """Capture times of one datagram with lead's copy lag ahead of the other."""
    return {lead.lower(): time_ns, other(lead).lower(): time_ns + lag, "first": lead}


# ============================================================================
# A datagram lost on one feed, skew up to T
# ============================================================================

def single_loss(lag, lead, lost_on, origin=1_000):
    """Start of day at origin, then origin + 1 to origin + 40 at line rate.

    Datagram origin + 20 is lost on the earlier (lead) or the later feed.
    Returns the run, the lost number and its capture time on the lead feed.
    """
    run = Run()
    run.channel(origin, [start_of_day()], **at(lead, 0, lag))
    lost = (lead if lost_on == "earlier" else other(lead), (origin + 20) & MASK)
    traffic(run, origin + 1, 40, 20_000, lag=lag, lead=lead, lost={lost})
    return run, lost[1], 20_000 + 19 * FRAME


def check_single_loss(run, lag, lead, lost_on, number, lost_ns, origin=1_000):
    arbiter = run.arbiter()
    later = other(lead)
    hold = len([index for index in range(1, 40) if index * FRAME < lag]) \
        if lost_on == "earlier" else 0

    # while the later copy is on its way
    if hold:
        run.run(lost_ns + FRAME)
        assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(19))
        assert run.verdict(0, lead, number + 1) == "held"
        assert arbiter.held == [(number + 1) & MASK]

    run.run()
    assert run.states() == [GOOD] * 4
    assert (run.book(7), run.book(8)) == (seven(40), ([], [], 0))
    assert applied(arbiter) == numbers(origin, origin + 40)
    assert (arbiter.counts["gap"], arbiter.counts["lost_restart"]) == (0, 0)
    assert run.member.arbitration_hold[0] == hold
    assert arbiter.counts["held"] == hold
    assert arbiter.lag_ns == (lag if lead == "A" else -lag)
    assert arbiter.up == {"A": True, "B": True}
    assert arbiter.last == {"A": (origin + 40) & MASK, "B": (origin + 40) & MASK}
    if lost_on == "earlier":
        assert run.verdict(0, later, number) == "new"
        assert releases(arbiter) == [(lost_ns + lag, lead, (number + index) & MASK,
                                      (number + index) & MASK, "new")
                                     for index in range(1, hold + 1)]
        assert downs(arbiter, 1) == []
    else:
        assert run.verdict(0, lead, number) == "new"
        assert run.verdict(0, later, number + 1) == "duplicate"
        assert releases(arbiter) == []

        # the later feed delivered within the T before the lost number, so a
        # single loss never takes it down, however late its next datagram
        assert downs(arbiter, 1) == []


@pytest.mark.parametrize("lost_on", ["earlier", "later"])
@pytest.mark.parametrize("lead", ["A", "B"])
@pytest.mark.parametrize("lag", [0, 1_000, 5_400, T - 1, T],
                         ids=["0", "1us", "5.4us", "T-1ns", "T"])
def test_datagram_lost_on_one_feed(lag, lead, lost_on):
    """Functional Specification, section 10.2, the skew table, s up to T.

    A datagram lost on one feed is taken from the other at skews of 0, 1 us,
    5.4 us (eight datagrams held), just under T and exactly T, whichever
    feed is the earlier and whichever loses it. No instrument becomes
    unknown, every datagram is applied once and in order, and the hold is
    the number of datagrams that the earlier feed delivers before the later
    copy arrives. At a skew of exactly T the later feed delivers nothing in
    the T before each of the first numbers, and each of its copies arrives
    exactly T after the earlier one, which is in time.
    """
    run, number, lost_ns = single_loss(lag, lead, lost_on)
    check_single_loss(run, lag, lead, lost_on, number, lost_ns)


@pytest.mark.parametrize("lead", ["A", "B"])
def test_datagram_lost_on_one_feed_across_the_wrap(lead):
    """Functional Specification, sections 2.3 and 10.2: 0 lost on the earlier
    feed after 0xFFFFFFFF, at 5.4 us, with every comparison signed."""
    run, number, lost_ns = single_loss(5_400, lead, "earlier", origin=0xFFFFFFEC)
    assert number == 0
    check_single_loss(run, 5_400, lead, "earlier", number, lost_ns, origin=0xFFFFFFEC)


# ============================================================================
# Released fault of the capture-order arbitration
# ============================================================================

@pytest.mark.parametrize("lag", [700, 1_000, 5_400])
def test_released_fault_single_feed_loss_above_one_frame(lag):
    """Functional Specification, section 10.2, the skew table.

    B lags A by more than one shortest frame (672 ns). A loses 1020, so A's
    1021 arrives before B's 1020. Judging each datagram only against the
    merged expected number shows a gap here and makes the whole channel
    unknown. The per-feed arbitration holds 1021 and takes 1020 from B.
    """
    run, number, lost_ns = single_loss(lag, "A", "earlier")
    run.run()
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(40)
    assert run.verdict(0, "A", number + 1) == "held"
    assert run.verdict(0, "B", number) == "new"


@pytest.mark.parametrize("lag", [5_400, 9_400])
def test_released_fault_copies_eight_or_more_late(lag):
    """Functional Specification, section 10.2, row "n below e".

    B lags A by 5.4 us or 9.4 us, so each B copy arrives nine or fourteen
    datagrams below e, with nothing lost. A copy is discarded however late it
    comes within T, and is never a lost restart.
    """
    run = Run()
    run.channel(1_000, [start_of_day()], a=0, b=lag)
    traffic(run, 1_001, 40, 20_000, lag=lag)
    run.run()
    arbiter = run.arbiter()
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(40)
    assert run.verdicts(0, "B", numbers(1_000, 1_040)) == ["duplicate"] * 41
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (0, 0)
    assert applied(arbiter) == numbers(1_000, 1_040)


def test_restart_datagram_lost_on_one_feed():
    """Functional Specification, sections 10.1 and 10.2.

    The restart datagram of a channel reset (102) is lost on A, and B lags by
    5.4 us. A's 103 (a resync of 7) and 104 are held until B's 102 arrives,
    and all three are applied in order with no gap: every good instrument is
    quarantined and 7 is resynced.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=5_400)
    run.channel(101, [update(7, 1, BID, 1, 1000, 1)], a=10_000, b=15_400)
    run.channel(102, [all_quarantined()], b=25_400)
    run.channel(103, [resync(7, 9, [(950, 4)])], a=20_672, b=26_072)
    run.channel(104, [update(7, 10, ASK, 1, 960, 1)], a=21_344, b=26_744)
    run.run(25_399)
    arbiter = run.arbiter()
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))
    assert run.verdicts(0, "A", [103, 104]) == ["held", "held"]
    assert arbiter.held == [103, 104]

    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, ([(950, 4)], [(960, 1)], 10))
    assert run.states((0, 8, 255)) == [QUARANTINED] * 3
    assert arbiter.restarts == 1
    assert applied_verdicts(arbiter) == [(number, "join" if number == 100 else "new")
                                         for number in range(100, 105)]


# ============================================================================
# Copies at exactly T
# ============================================================================

def exact_deadline(offset):
    """B delivered nothing in the T before A's 101, and its copies of 101 to
    103 arrive T + offset after A's. 103 is lost on A."""
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=2_000)
    for number, a_ns in ((101, 100_000), (102, 108_000), (103, 116_000), (104, 124_000)):
        iseq = number - 100
        run.channel(number, [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)],
                    a=None if number == 103 else a_ns,
                    b=None if number == 104 else a_ns + T + offset)
    return run


def exact_hold(offset):
    """B lags A by 12 us, and the member joined on B's 500, so B delivers
    within the T before each of A's numbers and stays up. 503 is lost on A,
    and B's copy arrives T + offset after A's 504 was held."""
    run = Run()
    run.channel(500, [start_of_day()], b=0)
    for number, a_ns in ((501, 2_000), (502, 4_000), (503, 6_000), (504, 8_000)):
        iseq = number - 500
        run.channel(number, [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)],
                    a=None if number == 503 else a_ns,
                    b=a_ns + 12_000 + (offset if number == 503 else 0))
    run.channel(505, [update(7, 5, BID, 1, 1000, 5, CHANGE)], a=21_000)
    return run


def exact_up_again(offset):
    """B never delivers before its copy of 101, which arrives T + offset after
    A's while B is down. 102 is lost on A."""
    run = Run()
    run.channel(100, [start_of_day()], a=0)
    for number, a_ns in ((101, 50_000), (102, 61_000), (103, 62_000)):
        iseq = number - 100
        run.channel(number, [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)],
                    a=None if number == 102 else a_ns,
                    b=a_ns + (T + offset if number == 101 else 10_000))
    return run


# edge: time of the deadline, expiry or copy; held: A's held datagram and its
# release when the copy is in time; last: the update of 7 applied last;
# later: L of the later feed at the end
EXACT = {
    "deadline": {"build": exact_deadline, "edge": 110_000, "held": (124_000, 104, 126_000),
                 "last": 4, "later": 103},
    "hold": {"build": exact_hold, "edge": 18_000, "held": (8_000, 504, 18_000), "last": 5,
             "later": 504},
    "up_again": {"build": exact_up_again, "edge": 60_000, "held": (62_000, 103, 71_000),
                 "last": 3, "later": 103},
}


@pytest.mark.parametrize("offset", [0, 1])
@pytest.mark.parametrize("boundary", ["deadline", "hold", "up_again"])
def test_copy_exactly_t_after_is_in_time(boundary, offset):
    """Functional Specification, section 10.2.

    A copy that arrives exactly T after the first is in time, because a
    deadline or hold expiry at a datagram's own time is taken after that
    datagram. At offset 0 the later feed is not taken down by a number that
    it delivers exactly T late, a held datagram is released by a copy that
    arrives exactly T after it, and a down feed comes up with a copy exactly
    T late, so that a later loss on A is taken from B. One nanosecond later
    each is too late: the later feed goes down at the deadline, its copy of
    101 does not bring it up again, and the held datagram's expiry declares
    the gap. A down feed still has T to deliver a number that A lost, so in
    the first and last cases B's copy of that number, 2 us and 9 us after
    A's held datagram, is taken and brings B up again, and nothing is lost.
    """
    case = EXACT[boundary]
    run = case["build"](offset)
    arbiter = run.arbiter()
    held_ns, held, release_ns = case["held"]
    run.run(case["edge"] + offset)
    if boundary == "deadline":
        assert downs(arbiter) == ([] if offset == 0 else [(case["edge"], "B")])
        assert arbiter.up == {"A": True, "B": offset == 0}
    elif boundary == "hold":
        assert downs(arbiter) == []
        assert arbiter.up == {"A": True, "B": True}
        assert arbiter.held == []
        assert run.verdict(0, "B", held - 1) == ("new" if offset == 0 else "duplicate")
    else:
        assert run.verdict(0, "B", 101) == "duplicate"
        assert downs(arbiter) == [(T, "B")]
        assert (arbiter.up["B"], arbiter.last["B"]) == ((True, 101) if offset == 0
                                                         else (False, None))

    if offset == 1 and boundary != "hold":
        release_ns += offset if boundary == "deadline" else 0
        run.run(release_ns - 1)
        assert (held_ns, "held", held, held - 1) in arbiter.log
        assert arbiter.held == [held]
        assert (arbiter.up["B"], arbiter.last["B"]) == (False, None)
        assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(held - 102))
        if boundary == "deadline":
            assert run.verdicts(0, "B", [101, 102]) == ["duplicate", "duplicate"]

    run.wait(200_000)
    if offset == 0 or boundary != "hold":
        assert (held_ns, "held", held, held - 1) in arbiter.log
        assert releases(arbiter) == [(release_ns, "A", held, held, "new")]
        assert run.verdict(0, "B", held - 1) == "new"
        assert (arbiter.up["B"], arbiter.last["B"]) == (True, case["later"])
        assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(case["last"]))
        assert arbiter.counts["gap"] == 0
        return

    gaps = [(item["time_ns"], item["sequence"], item.get("released", False))
            for item in arbiter.decisions if item.get("verdict") == "gap"]
    assert gaps == [(case["edge"], held, True)]
    assert run.states() == [UNKNOWN] * 4


# ============================================================================
# Skew above T
# ============================================================================

def test_skew_above_t_declares_the_gap_t_after_the_next_datagram():
    """Functional Specification, sections 10.2 and 10.4, the skew table, s
    above T.

    B lags A by 12 us. The member's capture of A starts after A's 500 went
    by, so B's 500 is the join and A is up with no L. B delivers within the
    T before each of A's numbers and stays up. 502 is lost on A, and B's
    copy arrives 11 us after A's 503. A's 503 is held, the gap is declared
    T after it arrived, and B's late 502 is a copy. Every instrument is
    unknown until a snapshot that passes the window of the gap, which has
    the time of A's 503.
    """
    run = Run()
    run.channel(500, [start_of_day()], b=0)
    run.snapshot(900, neutral(), a=300, b=300)
    run.channel(501, [update(7, 1, BID, 1, 1000, 1)], a=1_000, b=13_000)
    run.channel(502, [update(7, 2, BID, 1, 1000, 2, CHANGE)], b=26_000)
    run.channel(503, [update(7, 3, BID, 1, 1000, 3, CHANGE)], a=15_000, b=27_000)
    run.wait(25_000 - 1)
    arbiter = run.arbiter()
    assert run.verdicts(0, "B", [500, 501]) == ["join", "duplicate"]
    assert run.verdict(0, "A", 503) == "held"
    assert (arbiter.held, arbiter.expected) == ([503], 502)
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 503, "B": 501})
    assert arbiter.lag_ns == 12_000
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(25_000)
    assert releases(arbiter) == [(25_000, "A", 503, 502, "gap")]
    assert downs(arbiter) == []
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1

    run.run(27_000)
    assert run.verdicts(0, "B", [502, 503]) == ["duplicate", "duplicate"]
    assert applied_verdicts(arbiter) == [(500, "join"), (501, "new"), (503, "gap")]

    # the window runs from A's 503
    run.snapshot(901, [snapshot_entry(0, 7, 3, [(1000, 3)])], a=15_000 + W, b=15_000 + W)
    run.run()
    assert run.state(7) == UNKNOWN
    run.snapshot(902, [snapshot_entry(0, 7, 3, [(1000, 3)])], a=15_001 + W, b=15_001 + W)
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, seven(3))
    assert run.state(8) == UNKNOWN


def test_skew_above_t_at_line_rate():
    """Functional Specification, section 10.2, the skew table, s above T.

    B lags A by 12 us at line rate. B's copy of the join arrives more than T
    after A's, so B goes down T after the join, and every later copy is
    more than T late, so B stays down, while its copies still measure the
    lag. A loses 1020. B, being down, has passed no number, so A's 1021 to
    1035 are held, and the gap is declared T after A's 1021 arrived, before
    B's copy of 1020 comes 1.3 us later. 1020 is never applied, B's copy of
    it is discarded, and the whole channel is unknown.
    """
    run, number, lost_ns = single_loss(12_000, "A", "earlier")
    run.run(lost_ns + FRAME + T - 1)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", number + 1) == "held"
    assert arbiter.held == numbers(number + 1, number + 15)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(19))

    run.run()
    gaps = [item for item in arbiter.decisions if item.get("verdict") == "gap"]
    assert [(item["time_ns"], item["sequence"], item.get("released", False))
            for item in gaps] == [(lost_ns + FRAME + T, number + 1, True)]
    assert releases(arbiter)[1:] == [(lost_ns + FRAME + T, "A", sequence, sequence, "new")
                                     for sequence in numbers(number + 2, number + 15)]
    assert downs(arbiter) == [(T, "B")]
    assert (arbiter.up, arbiter.last["B"]) == ({"A": True, "B": False}, None)
    assert (arbiter.held, run.member.arbitration_hold[0]) == ([], 15)
    assert arbiter.counts["held"] == 15
    assert run.verdicts(0, "B", numbers(1_000, 1_040)) == ["duplicate"] * 41
    assert arbiter.lag_ns == 12_000
    assert applied(arbiter) == [item for item in numbers(1_000, 1_040) if item != number]
    assert arbiter.counts["lost_restart"] == 0
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 20


def test_down_feed_lagging_beyond_t_stays_down_until_its_lag_is_below_t():
    """Functional Specification, section 10.2, the feed state.

    B lags A by 12 us at line rate, so B goes down T after the join and
    every copy it delivers is more than T late: each is discarded, B stays
    down, and the copies still measure its lag. After an 8 us pause B's
    path shortens to a lag of 5 us. B's 1021 arrives 5 us after A's, in
    time, so B is up again, and a loss on A of 1030 is then taken from B.
    """
    run = Run()
    run.channel(1_000, [start_of_day()], a=0, b=12_000)
    traffic(run, 1_001, 20, 20_000, lag=12_000)
    resume = 20_000 + 19 * FRAME + 8_000 + FRAME
    traffic(run, 1_021, 20, resume, lag=5_000, base=21, lost={("A", 1_030)})
    run.run(resume + 5_000 - 1)
    arbiter = run.arbiter()
    assert downs(arbiter) == [(T, "B")]
    assert (arbiter.up["B"], arbiter.last["B"]) == (False, None)
    assert run.verdicts(0, "B", numbers(1_000, 1_020)) == ["duplicate"] * 21
    assert arbiter.lag_ns == 12_000
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(28))

    run.run(resume + 5_000)
    assert run.verdict(0, "B", 1_021) == "duplicate"
    assert (arbiter.up["B"], arbiter.last["B"]) == (True, 1_021)
    assert arbiter.lag_ns == 5_000

    run.run()
    assert run.verdict(0, "B", 1_030) == "new"
    assert releases(arbiter) == [(resume + 9 * FRAME + 5_000, "A", number, number, "new")
                                 for number in range(1_031, 1_038)]
    assert applied(arbiter) == numbers(1_000, 1_040)
    assert arbiter.counts["gap"] == 0
    assert downs(arbiter) == [(T, "B")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 1_040, "B": 1_040})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(40))


def test_allowance_is_a_member_setting():
    """Functional Specification, section 10.2: with T set to 15 us the same
    12 us skew loses nothing, and 17 datagrams are held."""
    run = Run(t_ns=15_000)
    run.channel(1_000, [start_of_day()], a=0, b=12_000)
    traffic(run, 1_001, 40, 20_000, lag=12_000, lost={("A", 1_020)})
    run.run()
    arbiter = run.arbiter()
    assert arbiter.t_ns == 15_000
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(40)
    assert run.member.arbitration_hold[0] == 17
    assert downs(arbiter) == []


# ============================================================================
# A feed down and back, both feeds silent
# ============================================================================

def test_feed_down_and_back():
    """Functional Specification, section 10.2, the feed state.

    B's path fails after 301. A's 302 comes 18 us after B's 301, so B has
    delivered nothing in the T before it, and B goes down T after A's 302.
    While B is down, 303, lost on both feeds, is held for T after A's 304,
    because a down feed still has T to deliver it, and the gap is then
    declared. B is up again with its first datagram in time, 2 us after A's
    copy, and a later loss on A is taken from B.
    """
    run = Run()
    run.channel(300, [start_of_day()], a=0, b=2_000)
    run.channel(301, [update(7, 1, BID, 1, 1000, 1)], a=10_000, b=12_000)
    run.channel(302, [update(7, 2, BID, 1, 1000, 2, CHANGE)], a=30_000)
    run.wait(40_000 - 1)
    arbiter = run.arbiter()
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 302, "B": 301})

    run.wait(40_000)
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": False}, {"A": 302, "B": None})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    # 303 lost on both while B is down
    run.channel(304, [update(8, 1)], a=50_000)
    run.channel(305, [resync(7, 50, [(900, 1)])], a=60_000, b=62_000)
    run.channel(306, [update(7, 51, BID, 2, 890, 1)], b=72_000)
    run.channel(307, [update(7, 52, BID, 2, 890, 5, CHANGE)], a=71_000, b=73_000)
    run.run(60_000 - 1)
    assert run.verdict(0, "A", 304) == "held"
    assert (arbiter.held, arbiter.expected) == ([304], 303)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    # the expiry at 60 us comes after A's 305 of that time, so 305 follows the gap
    run.wait(60_000)
    assert releases(arbiter)[0] == (60_000, "A", 304, 303, "gap")
    assert [(item["verdict"], item.get("released", False)) for item in arbiter.decisions
            if item.get("sequence") == 305 and item["feed"] == "A"] in \
        ([("new", False)], [("held", False), ("new", True)])
    assert run.states((0, 8, 255)) == [UNKNOWN] * 3
    assert (run.state(7), run.book(7)) == (GOOD, ([(900, 1)], [], 50))

    run.run()
    summary = [(item["time_ns"], item["feed"], item.get("sequence"),
                "down" if item.get("event") == "down"
                else item["verdict"] + (" released" if item.get("released") else ""))
               for item in arbiter.decisions if item["time_ns"] >= 30_000
               and (item["feed"], item.get("sequence")) != ("A", 305)]
    assert summary == [(30_000, "A", 302, "new"), (40_000, "B", None, "down"),
                       (50_000, "A", 304, "held"), (60_000, "A", 304, "gap released"),
                       (62_000, "B", 305, "duplicate"), (71_000, "A", 307, "held"),
                       (72_000, "B", 306, "new"), (72_000, "A", 307, "new released"),
                       (73_000, "B", 307, "duplicate")]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 307, "B": 307})
    assert (run.state(7), run.book(7)) == (GOOD, ([(900, 1), (890, 5)], [], 52))
    assert run.state(8) == UNKNOWN


def test_silence_on_both_feeds_marks_neither_down():
    """Functional Specification, section 10.2, the feed state.

    Both paths fail for a second. Silence never makes a feed down, so both
    feeds are never down after the join and the datagram after the outage is
    no join. 404 to 409 are lost on both feeds, and A's 410 is held until B's
    410 passes 404, which shows the gap.
    """
    run = Run()
    run.channel(400, [start_of_day()], a=0, b=1_000)
    traffic(run, 401, 3, 5_000, lag=1_000)
    run.wait(1_000_000_000)
    arbiter = run.arbiter()
    assert downs(arbiter) == []
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 403, "B": 403})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(3))

    run.channel(410, [update(8, 5)], a=1_000_000_001, b=1_000_001_001)
    run.run(1_000_000_001)
    assert run.verdict(0, "A", 410) == "held"
    run.run()
    assert [verdict for _, verdict in applied_verdicts(arbiter)] == \
        ["join", "new", "new", "new", "gap"]
    assert applied(arbiter)[-1] == 410
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1


def test_single_losses_before_a_quiet_spell():
    """Functional Specification, section 10.2, the feed state.

    B leads A by 4.4 us. After a quiet spell 19 to 21 come on both feeds,
    then 22 and 23 are lost on A, and the channel is quiet for 23 us. A
    delivered 21 within the T before B's 22 and 23, so it lags or lost
    single datagrams and does not go down. 24 is lost on B, so B's 25 is
    held until A's 24 arrives 1.4 us later, and nothing is lost.
    """
    run = Run()
    run.channel(18, [start_of_day()], b=0, a=4_400, first="B")
    schedule = {19: (929_300, 933_700), 20: (930_000, 934_400), 21: (930_700, 935_100),
                22: (936_700, None), 23: (937_400, None), 24: (None, 961_800),
                25: (960_400, 964_800)}
    for number, (b_ns, a_ns) in schedule.items():
        iseq = number - 18
        run.channel(number, [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)],
                    a=a_ns, b=b_ns, first="B")
    run.wait(960_400)
    arbiter = run.arbiter()
    assert downs(arbiter) == []
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {"A": 21, "B": 25})
    assert run.verdict(0, "B", 25) == "held"
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(5))

    run.run()
    assert run.verdicts(0, "A", [24, 25]) == ["new", "duplicate"]
    assert releases(arbiter) == [(961_800, "B", 25, 25, "new")]
    assert applied(arbiter) == numbers(18, 25)
    assert arbiter.counts["gap"] == 0
    assert downs(arbiter) == []
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(7))


# ============================================================================
# Join on either feed
# ============================================================================

@pytest.mark.parametrize("lead", ["A", "B"])
def test_join_on_the_later_feed(lead):
    """Functional Specification, section 10.2, rows "both feeds down" and
    "held".

    A member starts capturing at 13 us while the lead feed is 3 us ahead, so
    its first datagram is the later feed's 700, a join, and the lead's first
    is 705. 705 to 708 are held until the later feed's 704 arrives, and no
    datagram is lost.
    """
    run = Run()
    later = other(lead)
    for number in range(700, 721):
        groups = [start_of_day()] if number == 700 else \
            [update(7, number - 700, BID, 1, 1000, number - 700, NEW if number == 701 else CHANGE)]
        lead_ns = 10_000 + (number - 700) * FRAME
        times = {lead: lead_ns if lead_ns >= 13_000 else None, later: lead_ns + 3_000}
        run.channel(number, groups, a=times["A"], b=times["B"], first=lead)
    run.run(13_360)
    arbiter = run.arbiter()
    assert run.verdict(0, later, 700) == "join"
    assert run.verdict(0, lead, 705) == "held"
    assert (arbiter.held, arbiter.expected) == ([705], 701)
    assert arbiter.up == {"A": True, "B": True}

    run.run()
    assert applied(arbiter) == list(range(700, 721))
    assert run.member.arbitration_hold[0] == 4
    assert releases(arbiter) == [(15_688, lead, number, number, "new")
                                 for number in range(705, 709)]
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(20)
    assert arbiter.counts["gap"] == 0
    assert arbiter.lag_ns == (3_000 if lead == "A" else -3_000)


@pytest.mark.parametrize("lead", ["A", "B"])
def test_loss_just_after_a_join_waits_for_the_other_feed(lead):
    """Functional Specification, section 10.2, the join.

    The member joins on the lead feed's 100, and the other feed, 3 us
    behind, is up with no L. The lead feed loses 101 at once, so its 102 to
    105 are held until the other feed's 101 arrives, and nothing is lost.
    """
    run = Run()
    later = other(lead)
    run.channel(100, [start_of_day()], **at(lead, 0, 3_000))
    traffic(run, 101, 10, FRAME, lag=3_000, lead=lead, lost={(lead, 101)})
    run.run(2 * FRAME)
    arbiter = run.arbiter()
    assert run.verdicts(0, lead, [100, 102]) == ["join", "held"]
    assert (arbiter.up, arbiter.last) == ({"A": True, "B": True}, {lead: 102, later: None})
    assert (arbiter.held, arbiter.expected) == ([102], 101)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, ([], [], 0))

    run.run()
    assert run.verdicts(0, later, [100, 101]) == ["duplicate", "new"]
    assert releases(arbiter) == [(3_000 + FRAME, lead, number, number, "new")
                                 for number in range(102, 106)]
    assert applied(arbiter) == numbers(100, 110)
    assert (arbiter.counts["gap"], run.member.arbitration_hold[0]) == (0, 4)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(10))
    assert downs(arbiter) == []
    assert arbiter.lag_ns == (3_000 if lead == "A" else -3_000)


def test_loss_just_after_a_join_with_the_other_feed_silent():
    """Functional Specification, section 10.2, the join and the feed state.

    The member joins on A's 100, B is up with no L and never delivers. A
    loses 102, so its 103 is held. B goes down T after A's 100, and a down
    feed has passed no number, so the gap is declared only T after A's 103
    arrived.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0)
    run.channel(101, [update(7, 1, BID, 1, 1000, 1)], a=1_000)
    run.channel(103, [update(7, 3, BID, 1, 1000, 3, CHANGE)], a=2_000)
    run.wait(T - 1)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 103) == "held"
    assert (arbiter.held, arbiter.up) == ([103], {"A": True, "B": True})
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(2_000 + T - 1)
    assert downs(arbiter) == [(T, "B")]
    assert (arbiter.held, arbiter.up) == ([103], {"A": True, "B": False})
    assert releases(arbiter) == []
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(1))

    run.wait(2_000 + T)
    assert releases(arbiter) == [(2_000 + T, "A", 103, 102, "gap")]
    assert (arbiter.held, arbiter.expected) == ([], 104)
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1


# ============================================================================
# Transmit reset resend on one feed
# ============================================================================

@pytest.mark.parametrize("cut", ["A", "B"])
def test_transmit_reset_resend(cut):
    """Functional Specification, sections 6.4 and 10.2.

    B lags A by 3 us, and A lost 605, which B fills. A transmit reset cuts
    610 on one port, and both ports send 603 to 610 again, so the other port
    sends 603 to 610 twice. Every resent datagram is a copy, L does not go
    back, and nothing is lost or applied twice.
    """
    run = Run()
    run.channel(600, [start_of_day()], a=0, b=3_000)
    traffic(run, 601, 10, 20_000, lag=3_000, lost={("A", 605), (cut, 610)})
    traffic(run, 603, 8, 27_000, lag=3_000, base=3)
    traffic(run, 611, 2, 27_000 + 8 * FRAME, lag=3_000, base=11)
    run.run(27_000 + 3 * FRAME)
    arbiter = run.arbiter()
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(10 if cut == "B" else 9))
    assert arbiter.last["A"] == (610 if cut == "B" else 609)
    assert arbiter.expected == (611 if cut == "B" else 610)

    run.run()
    for feed, start in (("A", 27_000), ("B", 30_000)):
        resent = [item[4] for item in run.offered
                  if item[1:3] == (0, feed) and item[0] >= start and item[3] <= 610]
        assert resent == ["duplicate"] * 8
    assert applied(arbiter) == list(range(600, 613))
    assert run.member.arbitration_hold[0] == 4
    assert (arbiter.counts["gap"], arbiter.counts["lost_restart"]) == (0, 0)
    assert run.states() == [GOOD] * 4
    assert run.book(7) == seven(12)
    assert arbiter.last == {"A": 612, "B": 612}


# ============================================================================
# Power reset with one feed lagging
# ============================================================================

RESTART_NS = 34_000
NEW_DAY = ([(500, 2)], [], 2)


def power_reset(lead, lag, outage=()):
    """Start of day at 980 and 981 to 1000 at line rate, then a power reset.

    The lead feed is lag ahead. The restart datagrams 0 to 16 start 1.2 us
    after the lead's 1000, followed by a start of day (17) and updates of 7
    (18, 19). Outage lists old numbers lost on the later feed.
    """
    run = Run()
    run.channel(980, [start_of_day()], **at(lead, 0, lag))
    traffic(run, 981, 20, 20_000, lag=lag, lead=lead,
            lost={(other(lead), number) for number in outage})
    new_day = {17: [start_of_day()], 18: [update(7, 1, BID, 1, 500, 1)],
               19: [update(7, 2, BID, 1, 500, 2, CHANGE)]}
    for number in range(20):
        run.channel(number, new_day.get(number, [all_quarantined()]),
                    **at(lead, RESTART_NS + number * FRAME, lag))
    return run


@pytest.mark.parametrize("lag", [5_400, 9_000])
@pytest.mark.parametrize("lead", ["A", "B"])
def test_power_reset_seen_first_on_either_feed(lead, lag):
    """Functional Specification, sections 5.3, 6.4 and 10.2, rows "f behind a
    restart".

    The lead feed's restart datagram 0 is more than 8 below its L, a lost
    restart. The later feed's L is more than 8 above 0, so it is behind the
    restart, and its datagrams from before the restart are discarded however
    late they come, until its own 0, which is more than 8 below its L and
    is then judged as a copy. Nothing from before the restart is applied
    after it, and the new day's books are right.
    """
    run = power_reset(lead, lag)
    later = other(lead)
    old_last = max(number for number in range(981, 1_001)
                   if 20_000 + (number - 981) * FRAME + lag <= RESTART_NS)
    run.run(RESTART_NS - 1)
    arbiter = run.arbiter()
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(20))
    assert arbiter.behind == {"A": False, "B": False}
    assert arbiter.last == {lead: 1_000, later: old_last}

    run.run(RESTART_NS)
    assert run.verdict(0, lead, 0) == "lost_restart"
    assert run.states() == [UNKNOWN] * 4
    assert arbiter.expected == 1
    assert arbiter.behind == {lead: False, later: True}
    assert arbiter.last == {lead: 0, later: old_last}

    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, NEW_DAY)
    assert run.verdicts(0, later, range(old_last + 1, 1_001)) == \
        ["before_restart"] * (1_000 - old_last)
    assert run.verdicts(0, later, range(20)) == ["duplicate"] * 20
    assert run.verdicts(0, lead, range(1, 20)) == ["new"] * 19
    assert applied(arbiter) == list(range(980, 1_001)) + list(range(20))
    assert arbiter.counts["before_restart"] == 1_000 - old_last
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": False}, {"A": 19, "B": 19})
    assert arbiter.restarts == 17
    assert (run.state(7), run.book(7)) == (GOOD, NEW_DAY)
    assert (run.state(8), run.book(8)) == (GOOD, ([], [], 0))
    assert arbiter.lag_ns == (lag if lead == "A" else -lag)


def test_power_reset_with_the_lagging_feed_down():
    """Functional Specification, section 10.2, a down feed behind a restart.

    B lags A by 9 us and loses 981 to 988, so it goes down T after A's 981.
    A's restart datagram 0 arrives while B is down, which marks B behind the
    restart with L_B = 1000, the e expected before it less one. B then
    delivers 989 to 1000 from before the restart, the first of them 11 below
    L_B. None of them may be applied, and the new day must be taken.
    """
    run = power_reset("A", 9_000, outage=range(981, 989))
    run.wait(30_000)
    arbiter = run.arbiter()
    assert downs(arbiter, 1) == [(30_000, "B")]

    run.run(RESTART_NS)
    assert run.verdict(0, "A", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": True}, {"A": 0, "B": 1_000})

    run.run()
    assert run.verdicts(0, "B", range(989, 1_001)) == ["before_restart"] * 12
    assert applied(arbiter) == list(range(980, 1_001)) + list(range(20))
    assert (run.state(7), run.book(7)) == (GOOD, NEW_DAY)


def test_power_reset_on_the_snapshot_pair_with_a_lagging_feed():
    """Functional Specification, sections 5.5 and 10.2.

    SB lags SA by 9 us, and SA loses snapshots 3008 to 3010. SA's restart
    mark 0 is a lost restart on pair 3, which changes no book. SB is behind
    the restart, so its snapshots 3002 to 3010 from before it are discarded
    and 28 to 30 stay unknown, until SA's snapshot 17 of the new numbering.
    """
    run = Run()
    run.channel(800, [update(200, 1)], a=0, b=1_000)
    for index in range(11):
        time_ns = 100_000 + index * 1_000
        run.snapshot(3_000 + index, [snapshot_entry(0, 20 + index, 1, [(100 + index, 1)])],
                     a=None if index >= 8 else time_ns, b=time_ns + 9_000)
    for number in range(18):
        groups = [snapshot_entry(0, 28, 2, [(300, 2)])] if number == 17 else [all_quarantined()]
        run.snapshot(number, groups, a=110_500 + number * FRAME,
                     b=110_500 + number * FRAME + 9_000)
    run.run(110_500)
    arbiter = run.arbiter(3)
    assert run.verdict(3, "A", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last["B"]) == ({"A": False, "B": True}, 3_001)

    run.run(110_500 + 17 * FRAME - 1)
    assert run.verdicts(3, "B", range(3_002, 3_011)) == ["before_restart"] * 9
    assert run.states(range(20, 28)) == [GOOD] * 8
    assert run.states(range(28, 31)) == [UNKNOWN] * 3
    assert run.book(25) == ([(105, 1)], [], 1)

    run.run()
    assert run.verdict(3, "B", 0) == "duplicate"
    assert arbiter.behind == {"A": False, "B": False}
    assert (run.state(28), run.book(28)) == (GOOD, ([(300, 2)], [], 2))
    assert run.states((29, 30)) == [UNKNOWN] * 2


def new_day_groups(number):
    """Entries of new datagram number after a power reset: restart datagrams
    0 to 16, a start of day at 17 and updates of 7 at price 500 from 18."""
    if number < 17:
        return [all_quarantined()]
    if number == 17:
        return [start_of_day()]
    iseq = number - 17
    return [update(7, iseq, BID, 1, 500, iseq, NEW if iseq == 1 else CHANGE)]


def old_day_groups(number, start):
    """Start of day at start, then updates of 7 at price 1000."""
    if number == start:
        return [start_of_day()]
    iseq = number - start
    return [update(7, iseq, BID, 1, 1000, iseq, NEW if iseq == 1 else CHANGE)]


def microsecond_days(start, last, count, lag, lost_on_a=()):
    """Old day from a start of day at start (at 0) to last, then new datagrams
    0 to count - 1 after a power reset, all 1 us apart, with B lag behind A.
    Lost_on_a lists new numbers lost on A."""
    run = Run()
    for number in range(start, last + 1):
        a_ns = (number - start) * 1_000
        run.channel(number, old_day_groups(number, start), a=a_ns, b=a_ns + lag)
    for number in range(count):
        a_ns = (last - start + 1 + number) * 1_000
        run.channel(number, new_day_groups(number), a=None if number in lost_on_a else a_ns,
                    b=a_ns + lag)
    return run


def test_power_reset_with_the_twin_down_and_lagging_beyond_t():
    """Functional Specification, section 10.2, a feed behind a restart.

    A sends one datagram a microsecond and B lags by 25.5 us, so B is down
    from T after the join, its copies more than T late. A's restart datagram
    0 arrives while B is down, which marks B behind the restart with
    L_B = 1000, the e expected before it less one. B's late datagrams 976
    to 1000 from before the restart lie far above the numbers delivered
    since it, so they are discarded. B's own 0 is not more than 8 above
    L_A, so B has reached the restart, and its datagrams are copies. Every
    new datagram is applied once and no old one after the restart.
    """
    lag = 25_500
    run = microsecond_days(960, 1_000, 60, lag)
    run.run(41_000)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": True}, {"A": 0, "B": 1_000})
    assert (arbiter.up, arbiter.expected) == ({"A": True, "B": False}, 1)
    assert run.states() == [UNKNOWN] * 4

    # B's capture ends while A still delivers
    run.run(110_000)
    assert run.verdicts(0, "B", range(960, 976)) == ["duplicate"] * 16
    assert run.verdicts(0, "B", range(976, 1_001)) == ["before_restart"] * 25
    assert run.verdicts(0, "B", range(44)) == ["duplicate"] * 44
    assert applied(arbiter) == list(range(960, 1_001)) + list(range(60))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (1, 0)
    assert arbiter.counts["before_restart"] == 25
    assert arbiter.behind == {"A": False, "B": False}
    assert (arbiter.up["A"], downs(arbiter)) == (True, [(T, "B")])
    assert arbiter.lag_ns == lag
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 42)], [], 42))
    assert (run.state(8), run.book(8)) == (GOOD, ([], [], 0))


def test_feed_that_missed_a_power_reset_changes_over():
    """Functional Specification, section 10.2, a feed behind a restart.

    e is 21 with L_A = L_B = 20, datagrams leave 1 us apart and B lags by
    5.5 us. After a power reset the new datagrams 0 to 11 are lost on A
    only. B's 0 is a lost restart, and A, whose L is more than 8 above it,
    is behind the restart. A's 12 is only 8 below L_A, but it is not more
    than 8 above L_B in the new numbering, so A has reached the restart. A's
    12 to 16 are held until B's 11, and A is used again from then on.
    """
    lag = 5_500
    run = microsecond_days(10, 20, 41, lag, lost_on_a=range(12))
    run.run(11_000 + lag)
    arbiter = run.arbiter()
    assert run.verdict(0, "B", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": True, "B": False}, {"A": 20, "B": 0})
    assert run.states() == [UNKNOWN] * 4

    run.run(23_000)
    assert run.verdict(0, "A", 12, nth=-1) == "held"
    assert (arbiter.behind, arbiter.last["A"], arbiter.held) == ({"A": False, "B": False}, 12,
                                                                [12])

    run.run()
    assert [run.verdict(0, "A", number, nth=-1) for number in range(13, 41)] == \
        ["held"] * 4 + ["new"] * 24
    assert releases(arbiter) == [(27_500, "A", number, number, "new") for number in range(12, 17)]
    assert [run.verdict(0, "B", number, nth=-1) for number in range(12, 41)] == \
        ["duplicate"] * 29
    assert applied(arbiter) == list(range(10, 21)) + list(range(41))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (1, 0)
    assert arbiter.counts["before_restart"] == 0
    assert (arbiter.up, downs(arbiter)) == ({"A": True, "B": True}, [])
    assert arbiter.last == {"A": 40, "B": 40}
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 23)], [], 23))


def test_down_feed_returns_after_the_new_numbering_passed_its_l():
    """Functional Specification, section 10.2, a feed behind a restart.

    B's path fails after 33 and B goes down. A's restart datagram 0 is a
    lost restart, which marks B behind the restart with L_B = 39, the e
    expected before it less one. B comes back 2.5 us behind A with the new
    35, 4 below L_B, which is not more than 8 above L_A, so B has reached
    the restart and is up again with that copy. It then fills a loss on A
    with no gap.
    """
    lag = 2_500
    run = Run()
    old_times = {30: 0, 31: 10_000, 32: 11_000, 33: 12_000, 34: 13_000, 35: 14_000, 36: 15_000,
                 37: 16_000, 38: 30_000, 39: 31_000}
    for number, a_ns in old_times.items():
        run.channel(number, old_day_groups(number, 30), a=a_ns,
                    b=a_ns + lag if number <= 33 else None)
    for number in range(51):
        a_ns = 100_000 + number * 1_000
        run.channel(number, new_day_groups(number), a=None if number == 45 else a_ns,
                    b=a_ns + lag if number >= 35 else None)
    run.run(100_000)
    arbiter = run.arbiter()
    assert downs(arbiter) == [(40_000, "B")]
    assert run.verdict(0, "A", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": True}, {"A": 0, "B": 39})

    run.run(135_000 + lag)
    assert run.verdict(0, "B", 35) == "duplicate"
    assert (arbiter.behind, arbiter.up) == ({"A": False, "B": False}, {"A": True, "B": True})
    assert arbiter.last["B"] == 35

    run.run()
    assert run.verdicts(0, "A", [46, 47]) == ["held", "held"]
    assert run.verdict(0, "B", 45) == "new"
    assert releases(arbiter) == [(145_000 + lag, "A", 46, 46, "new"),
                                 (145_000 + lag, "A", 47, 47, "new")]
    assert applied(arbiter) == list(range(30, 40)) + list(range(51))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (1, 0)
    assert downs(arbiter) == [(40_000, "B")]
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 33)], [], 33))


def test_feed_behind_a_restart_goes_down_by_what_it_delivers():
    """Functional Specification, section 10.2, the feed state.

    B lags A by 5.4 us and is behind A's power reset with its own L of the
    old day, 993 and then 1000 with its late datagrams from before the
    restart. B's path fails at the power reset, so after those it delivers
    nothing. A feed goes down by what it delivers
    around the other feed's numbers and not by its L, so B goes down T after
    A's 22, the first number that B delivered nothing in the T before. B
    keeps its L while down. A then loses 40, and B, being down, has passed
    no number, so A's 41 to 49 are held. B's copy of 41 is in time and of
    the new numbering, so B is up again with it, and as a copy of a held
    number it shows that B has passed 40 as well. Both feeds have then
    passed 40, so the gap is declared at once. A later loss on A is taken
    from B, and a resync of 7 in 45 makes it good again.
    """
    lag = 5_400
    run = Run()
    run.channel(980, [start_of_day()], a=0, b=lag)
    for number in range(981, 1_001):
        run.channel(number, old_day_groups(number, 980), a=20_000 + (number - 981) * FRAME,
                    b=20_000 + (number - 981) * FRAME + lag)
    for number in range(61):
        groups = [resync(7, 28, [(500, 28)])] if number == 45 else new_day_groups(number)
        a_ns = RESTART_NS + number * FRAME
        run.channel(number, groups, a=None if number in (40, 50) else a_ns,
                    b=a_ns + lag if number >= 41 else None)
    run.run(RESTART_NS)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": True}, {"A": 0, "B": 993})

    down_ns = RESTART_NS + 22 * FRAME + T
    run.wait(down_ns - 1)
    assert downs(arbiter) == []
    run.wait(down_ns)
    assert downs(arbiter) == [(down_ns, "B")]
    assert (arbiter.up["B"], arbiter.behind["B"], arbiter.last["B"]) == (False, True, 1_000)

    shown_ns = RESTART_NS + 41 * FRAME + lag
    run.run(shown_ns - 1)
    assert run.verdicts(0, "A", range(41, 50)) == ["held"] * 9
    assert (arbiter.held, arbiter.expected) == (list(range(41, 50)), 40)
    assert (arbiter.up["B"], arbiter.behind["B"]) == (False, True)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, ([(500, 22)], [], 22))

    run.run(shown_ns)
    assert run.verdict(0, "B", 41) == "duplicate"
    assert (arbiter.up["B"], arbiter.behind["B"], arbiter.last["B"]) == (True, False, 41)
    assert releases(arbiter) == [(shown_ns, "A", 41, 40, "gap")] + \
        [(shown_ns, "A", number, number, "new") for number in range(42, 50)]
    assert run.states((0, 8, 255)) == [UNKNOWN] * 3
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 32)], [], 32))

    run.run()
    assert run.verdict(0, "B", 50) == "new"
    assert releases(arbiter)[9:] == [(RESTART_NS + 50 * FRAME + lag, "A", number, number, "new")
                                     for number in range(51, 59)]
    assert applied(arbiter) == list(range(980, 1_001)) + list(range(40)) + list(range(41, 61))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (1, 1)
    assert downs(arbiter) == [(down_ns, "B")]
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 43)], [], 43))
    assert run.state(8) == UNKNOWN


# The start-of-day case is a listed miss: the rules take the later feed's
# start of day from before the second power reset in the new numbering and
# show the books good for up to the later feed's lag (README known issues).
@pytest.mark.parametrize("old_cycle", ["updates", pytest.param("start_of_day", marks=pytest.mark.xfail(
    strict=True, reason="an old start of day taken in an overlapping numbering shows books good"))])
def test_overlapping_power_cycles(old_cycle):
    """Functional Specification, section 10.2, two power cycles that overlap.

    Datagrams leave 700 ns apart and B lags A by 9.85 us, within T. A power
    reset is followed by a second one six datagrams after its restart
    datagrams 0 to 16, while B is still delivering those. A's second 0 is a
    lost restart, and B, whose L is not more than 8 above it, is not behind,
    so B's datagrams 9 to 22 of the first cycle are taken in the new
    numbering, and A's new datagrams under the same numbers are discarded as
    copies until B's own 0 shows the reset. No book may be good from the second power reset until
    then, whether the first cycle's 17 to 22 carry updates of quarantined
    instruments or a start of day and updates of 7. The new day's books are
    right afterwards.
    """
    lag = 9_850
    run = Run()
    run.channel(4_990, [start_of_day()], a=0, b=lag)
    traffic(run, 4_991, 10, 700, lag=lag, spacing=700)
    first_ns = 100_000
    for number in range(23):
        if number < 17:
            groups = [all_quarantined()]
        elif old_cycle == "updates":
            groups = [update(100 + number, 1)]
        else:
            groups = old_day_groups(number, 17)
        run.channel(number, groups, a=first_ns + number * 700, b=first_ns + number * 700 + lag)
    second_ns = first_ns + 23 * 700
    for number in range(40):
        if number < 18:
            groups = new_day_groups(number)
        else:
            groups = [update(8, number - 17, ASK, 1, 2000, number - 17,
                             NEW if number == 18 else CHANGE)]
        run.channel(number, groups, a=second_ns + number * 700,
                    b=second_ns + number * 700 + lag)

    watched = (7, 8, 9) + tuple(range(117, 123))
    good = []
    while run.pending and run.pending[0][0] < second_ns + lag:
        run.run(run.pending[0][0])
        time_ns = run.offered[-1][0]
        if time_ns >= second_ns:
            good += [(time_ns, number) for number in watched if run.state(number) == GOOD]
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 0, nth=-1) == "lost_restart"
    assert run.verdicts(0, "B", range(9, 23)) == ["held"] * 8 + ["new"] * 6
    assert [run.verdict(0, "A", number, nth=-1) for number in range(9, 15)] == \
        ["duplicate"] * 6
    assert good == []

    run.run()
    assert run.verdict(0, "B", 0, nth=-1) == "lost_restart"
    assert arbiter.counts["lost_restart"] == 3

    # A, 14 datagrams ahead of L_B, is behind B's restart while the channel is busy
    assert arbiter.behind == {"A": True, "B": False}
    assert (run.state(8), run.book(8)) == (GOOD, ([], [(2000, 22)], 22))
    assert [(run.state(number), run.book(number)) for number in (7, 9, 117)] == \
        [(GOOD, ([], [], 0))] * 3


# ============================================================================
# Review findings A1 to A5
# ============================================================================

def test_review_a1_snapshot_held_by_the_arbitration_after_a_gap():
    """Design review A1, Functional Specification, sections 10.2 and 10.4.

    T is 10 us, SB lags SA by 9 us and channel B by 1 us. Snapshot datagram
    901 is lost on SA, so SA's 902, a snapshot of 7 at S = 500 captured
    before channel datagram 102, is held until SB's 901 arrives 8.24 us
    later. 102, a resync that lowers 7 to 400, is lost on both channel
    feeds, and the gap is declared at 4 us. The snapshot is judged when it
    leaves the hold, after the gap, and is discarded, so 7 stays unknown
    until a snapshot captured after the gap.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=1_000)
    run.channel(101, [resync(7, 500, *P_BOOK)], a=10_000, b=11_000)
    run.snapshot(900, neutral(0), a=20_000, b=29_000)
    tau = 200_000
    run.snapshot(901, neutral(1), b=tau + 8_240)
    run.snapshot(902, [snapshot_entry(0, 7, 500, *P_BOOK)], a=tau, b=tau + 9_000)
    run.channel(103, [update(7, 401, BID, 2, 890, 1)], a=tau + 3_000, b=tau + 4_000)
    run.run(tau + 3_999)
    assert (run.state(7), run.book(7)) == (GOOD, P_BOOK + (500,))
    assert run.verdict(3, "A", 902) == "held"
    assert run.arbiter(3).held == [902]

    run.run(tau + 8_240 - 1)
    assert run.states() == [UNKNOWN] * 4
    assert run.arbiter(3).held == [902]

    run.run(tau + 8_240)
    assert run.state(7) == UNKNOWN
    assert run.member.held(0) == 1
    assert releases(run.arbiter(3)) == [(tau + 8_240, "A", 902, 902, "new")]

    run.snapshot(903, [snapshot_entry(0, 7, 401, *Q_AFTER)], a=tau + 3_001 + W,
                 b=tau + 12_001 + W)
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, Q_AFTER + (401,))
    assert run.verdict(3, "B", 902) == "duplicate"


@pytest.mark.parametrize("arrival", ["before_the_join", "after_the_join",
                                     "snapshot_pair_first", "on_a_feed_of_unmeasured_lag"])
def test_review_a2_join_after_a_lowering_resync(arrival):
    """Design review A2, Functional Specification, sections 10.2 and 10.4.

    Channel datagram 102 lowers 7 from 500 to 400 by a resync, and the member
    joins on 103, which holds 7's update 401. A snapshot of 7 at S = 500,
    captured before 102, arrives just before or 5 us after the join, or
    after a join of the snapshot pair long before. The join counts as a gap
    for W, so the snapshot is discarded, and 7 is good only with a snapshot
    taken after the resync.

    In the last case SA has delivered nothing since the member joined pair 3
    and SB lags it by up to T, so the old snapshot reaches the member on SB
    45 us after the join, W + 4.2 us. SB's lag has not been measured and is
    taken as T, which puts the snapshot inside W.
    """
    run = Run()
    tau = 200_000
    unmeasured = arrival == "on_a_feed_of_unmeasured_lag"
    if arrival == "snapshot_pair_first":
        run.snapshot(899, neutral(), a=tau - 100_000, b=tau - 98_000)
    if unmeasured:
        run.snapshot(899, neutral(), b=tau - 50_000)
    run.channel(103, [update(7, 401, BID, 2, 890, 1)], a=tau, b=tau + 1_000)
    stale_ns = {"before_the_join": tau - 2_000,
                "on_a_feed_of_unmeasured_lag": tau + 45_000}.get(arrival, tau + 5_000)
    stale = {"b": stale_ns} if unmeasured else {"a": stale_ns, "b": stale_ns + 2_000}
    run.snapshot(900, [snapshot_entry(0, 7, 500, *P_BOOK)], **stale)
    run.run()
    assert run.state(7) == UNKNOWN
    assert run.member.held(0) == 1

    fresh = tau + W + T + 1
    run.snapshot(901, [snapshot_entry(0, 7, 401, *Q_AFTER)],
                 **({"b": fresh} if unmeasured else {"a": fresh, "b": fresh + 2_000}))
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, Q_AFTER + (401,))
    assert run.member.held(0) == 0


def test_review_a2_join_after_a_channel_restart():
    """Design review A2, Functional Specification, section 10.4.

    A channel reset quarantines 7 just before the member joins on the
    datagram after the restart datagram. A snapshot of 7 as good, captured
    before the reset, arrives 5 us after the join and is discarded, so 7
    never shows good while the publisher holds it quarantined.
    """
    run = Run()
    tau = 200_000
    run.channel(103, [resync(9, 3, [(700, 1)])], a=tau, b=tau + 1_000)
    run.snapshot(900, [snapshot_entry(0, 7, 500, *P_BOOK)], a=tau + 5_000, b=tau + 7_000)
    run.run()
    assert run.state(7) == UNKNOWN
    assert (run.state(9), run.book(9)) == (GOOD, ([(700, 1)], [], 3))

    run.snapshot(901, [snapshot_entry(0, 7, 500, *P_BOOK, code=1)], a=tau + W + T + 1,
                 b=tau + W + T + 2_001)
    run.run()
    assert (run.state(7), run.book(7)) == (QUARANTINED, P_BOOK + (500,))


def test_review_a3_lag_above_t_with_one_snapshot_feed_silent():
    """Design review A3, Functional Specification, sections 10.2 and 10.4.

    Every B feed lags its A by 25 us, above T. SA falls silent after 901 and
    snapshots come from SB alone. 102, a resync lowering 7 from 500 to 400,
    is lost on both channel feeds, and A's 103 shows the gap at 300 us. A
    snapshot of 7 captured before 102 leaves the pins 28.8 us after the gap
    and reaches the member on SB at 353.8 us, past W. Timed by its capture
    less SB's measured lag it is inside W, so it is discarded.
    """
    lag = 25_000
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=lag)
    run.channel(101, [resync(7, 500, *P_BOOK)], a=5_000, b=5_000 + lag)
    run.snapshot(900, neutral(0), a=20_000, b=20_000 + lag)
    run.snapshot(901, neutral(1), a=60_000, b=60_000 + lag)
    run.snapshot(902, neutral(2), b=125_000 + lag)
    tau = 300_000
    run.channel(103, [update(7, 401, BID, 2, 890, 1)], a=tau, b=tau + lag)
    run.snapshot(903, [snapshot_entry(0, 7, 500, *P_BOOK)], b=tau + 28_800 + lag)
    run.run()
    arbiter = run.arbiter(3)
    assert run.state(7) == UNKNOWN
    assert run.verdict(3, "B", 903) == "new"
    assert (arbiter.lag_ns, arbiter.up["A"]) == (lag, False)

    run.snapshot(904, [snapshot_entry(0, 7, 401, *Q_AFTER)], b=tau + W + 1 + lag)
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, Q_AFTER + (401,))


def test_review_a4_quiet_spell_then_a_loss_on_one_feed():
    """Design review A4, Functional Specification, section 10.2.

    Channel 0 has been quiet for 1 ms and B lags A by 5 us. 1000 to 1002
    leave 2 us apart and A loses 1001. B delivered nothing for 1 ms but is
    not down, so A's 1002 is held until B's 1001 arrives 3 us later, and
    nothing becomes unknown.
    """
    run = Run()
    run.channel(998, [start_of_day()], a=0, b=5_000)
    run.channel(999, [update(7, 1, BID, 1, 1000, 1)], a=10_000, b=15_000)
    start = 1_015_000
    run.wait(start - 1)
    arbiter = run.arbiter()
    assert (arbiter.up, downs(arbiter)) == ({"A": True, "B": True}, [])

    traffic(run, 1_000, 3, start, lag=5_000, spacing=2_000, base=2, lost={("A", 1_001)})
    run.run(start + 4_000)
    assert run.verdict(0, "A", 1_002) == "held"
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    run.run()
    assert releases(arbiter) == [(start + 7_000, "A", 1_002, 1_002, "new")]
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(4))
    assert arbiter.counts["gap"] == 0
    assert downs(arbiter) == []


def test_review_a5_feed_down_across_more_than_2_31_numbers():
    """Design review A5, Functional Specification, section 10.2.

    B's path fails after 101, and B goes down T after A's 102, which comes
    more than T after B's 101. A's numbers then advance by 3 x 2^30, each
    step a gap declared T after it because B is down, to a start of day.
    B's first datagram on return is more than 2^31 from its last number,
    but a down feed has lost its L, so it is a copy in time, which brings B
    up and is no power reset, and B then fills a loss on A.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=1_000)
    run.channel(101, [update(7, 1, BID, 1, 1000, 1)], a=10_000, b=11_000)
    run.channel(102, [update(8, 1)], a=30_000)
    run.wait(40_000)
    arbiter = run.arbiter()
    assert downs(arbiter) == [(40_000, "B")]
    assert (arbiter.up["B"], arbiter.last["B"]) == (False, None)

    for step in (1, 2):
        run.channel(102 + step * (1 << 30), [update(8, 2)], a=40_000 + step * 10_000)
    top = (102 + 3 * (1 << 30)) & MASK
    run.channel(top, [start_of_day()], a=70_000)
    traffic(run, top + 1, 4, 80_000, lag=2_000, spacing=10_000, lost={("A", top + 3)})
    run.run()
    assert run.verdict(0, "B", top + 1) == "duplicate"
    assert run.verdict(0, "B", top + 3) == "new"
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(4))
    assert (arbiter.counts["gap"], arbiter.counts["lost_restart"]) == (3, 0)
    assert arbiter.last == {"A": (top + 4) & MASK, "B": (top + 4) & MASK}
    assert (arbiter.up, downs(arbiter)) == ({"A": True, "B": True}, [(40_000, "B")])


OLD_DAY = seven(3)


DOWN_NS = 20_000 + FRAME + T


def outage(b_down_first):
    """Start of day at 5000 and 5001 to 5003 from 20 us, then both paths fail.

    With b_down_first, B loses 5002 and 5003 and goes down first: it
    delivered nothing in the T before A's 5002 and delivers nothing from
    5002 on. Every pair then takes a power reset whose datagrams 0 to 19
    are lost on both feeds.
    """
    run = Run()
    run.channel(5_000, [start_of_day()], a=0, b=1_000)
    run.snapshot(900, neutral(), a=2_000, b=2_000)
    lost = {("B", 5_002), ("B", 5_003)} if b_down_first else set()
    traffic(run, 5_001, 3, 20_000, lag=1_000, lost=lost)
    run.wait(500_000)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, OLD_DAY)
    assert run.arbiter().up == {"A": True, "B": not b_down_first}
    assert downs(run.arbiter()) == ([(DOWN_NS, "B")] if b_down_first else [])
    return run


RETURN_NS = 1_000_000


@pytest.mark.parametrize("lead", ["A", "B"])
def test_review_a5_both_feeds_out_across_a_power_reset(lead):
    """Design review A5, Functional Specification, section 10.2.

    Both paths fail, so neither feed is down, and every pair takes a power
    reset whose first twenty datagrams are lost. The first datagram back,
    20 on either feed, is more than 8 below that feed's L, a lost restart,
    and the other feed is behind the restart until its own 20. No old book
    stays good, and a snapshot after the window loads 7.
    """
    run = outage(b_down_first=False)
    traffic(run, 20, 2, RETURN_NS, lag=1_000, lead=lead, base=3)
    run.snapshot(40, neutral(), **at(lead, RETURN_NS + 500, 1_000))
    run.run(RETURN_NS)
    arbiter = run.arbiter()
    assert run.verdict(0, lead, 20) == "lost_restart"
    assert arbiter.behind == {lead: False, other(lead): True}
    assert run.states() == [UNKNOWN] * 4

    run.run()
    assert run.verdict(0, other(lead), 20) == "duplicate"
    assert run.verdict(3, lead, 40) == "lost_restart"
    assert arbiter.behind == {"A": False, "B": False}
    assert applied(arbiter)[-2:] == [20, 21]
    assert run.state(7) == UNKNOWN

    run.snapshot(41, [snapshot_entry(0, 7, 4, [(1000, 4)])],
                 **at(lead, RETURN_NS + W + T + 1, 1_000))
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, seven(4))


def test_review_a5_power_reset_after_one_feed_went_down():
    """Design review A5, Functional Specification, section 10.2.

    B goes down, then A's path fails as well, and a power reset follows. A
    returns first with 20, a lost restart, which marks the down B behind the
    restart with L_B = 5003, the e expected before it less one. B's own 20
    is not more than 8 above L_A, so B has reached the restart, and its
    datagram is a copy in time, which brings B up. B then fills a loss on A
    with no gap.
    """
    run = outage(b_down_first=True)
    traffic(run, 20, 4, RETURN_NS, lag=1_000, base=3, lost={("A", 22)})
    run.run(RETURN_NS)
    arbiter = run.arbiter()
    assert run.verdict(0, "A", 20) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({"A": False, "B": True}, {"A": 20, "B": 5_003})

    run.run()
    assert run.verdicts(0, "B", [20, 21, 22, 23]) == ["duplicate", "duplicate", "new",
                                                      "duplicate"]
    assert run.verdict(0, "A", 23) == "held"
    assert (arbiter.behind, arbiter.up) == ({"A": False, "B": False}, {"A": True, "B": True})
    assert applied(arbiter) == [5_000, 5_001, 5_002, 5_003, 20, 21, 22, 23]
    assert (arbiter.counts["gap"], arbiter.counts["lost_restart"]) == (0, 1)


def test_review_a5_power_reset_with_the_down_feed_back_first():
    """Design review A5, Functional Specification, section 10.2, both feeds
    down.

    B goes down, A's path fails as well, and a power reset follows. B comes
    back first with the new day: its start of day (17) and updates of 7.
    A is silent but up with its L of the old day. B's datagrams are numbers
    that A passed long before, so they are copies, B stays down and 7 keeps
    the old day's book for now. A delivered nothing in the T before B's 17
    and delivers nothing after it, so A goes down T after B's 17. Both feeds
    are then down, and B's next datagram joins the pair again, which makes
    every instrument unknown and opens a window. 7 is recovered with the
    new day's book by a snapshot after the window.
    """
    run = outage(b_down_first=True)
    new_day = [(17, [start_of_day()])] + [
        (17 + iseq, [update(7, iseq, BID, 1, 500, iseq, NEW if iseq == 1 else CHANGE)])
        for iseq in range(1, 6)]
    for index, (number, groups) in enumerate(new_day):
        run.channel(number, groups, b=RETURN_NS + index * 4_000)
    run.run(RETURN_NS + 8_000)
    arbiter = run.arbiter()
    assert run.verdicts(0, "B", [17, 18, 19]) == ["duplicate"] * 3
    assert (arbiter.up, arbiter.expected) == ({"A": True, "B": False}, 5_004)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, OLD_DAY)

    run.wait(RETURN_NS + T)
    assert downs(arbiter, RETURN_NS) == [(RETURN_NS + T, "A")]
    assert arbiter.up == {"A": False, "B": False}
    assert arbiter.last["A"] is None

    run.run()
    assert run.verdicts(0, "B", [20, 21, 22]) == ["join", "new", "new"]
    assert (arbiter.expected, arbiter.last["B"]) == (23, 22)
    assert arbiter.up == {"A": True, "B": True}
    assert applied(arbiter) == [5_000, 5_001, 5_002, 5_003, 20, 21, 22]
    assert run.states() == [UNKNOWN] * 4
    assert not (run.state(7) == GOOD and run.book(7) == OLD_DAY)
    assert run.member.held(0) == 3

    run.snapshot(41, [snapshot_entry(0, 7, 4, [(500, 4)])],
                 b=RETURN_NS + 3 * 4_000 + W + T + 1)
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 5)], [], 5))
    assert run.member.held(0) == 0
    assert run.state(8) == UNKNOWN


# ============================================================================
# Snapshot window and recovery under the hold
# ============================================================================

@pytest.mark.parametrize("offset, loaded", [(0, False), (1, True)])
def test_held_snapshot_judged_by_its_capture_time(offset, loaded):
    """Functional Specification, sections 10.2, 10.4 and 10.6.

    Channel datagram 802 shows a gap at 100 us. SA's snapshot 902 of 7,
    captured W + offset after it, is held while SB's 901 is 3.3 us on its
    way. When it leaves the hold it is judged by its own capture time, so it
    is discarded at offset 0 and loaded at offset 1, and 7 recovers at the
    release time.
    """
    run = Run()
    run.channel(800, [update(200, 1)], a=0, b=1_000)
    run.snapshot(900, neutral(), a=20_000, b=24_000)
    run.channel(802, [update(201, 1)], a=100_000, b=101_000)
    captured = 100_000 + W + offset
    release = captured - FRAME + 4_000
    run.snapshot(901, neutral(1), b=release)
    run.snapshot(902, [snapshot_entry(0, 7, 5, [(1000, 5)])], a=captured, b=captured + 4_000)
    run.run(captured)
    assert run.state(7) == UNKNOWN
    assert run.verdict(3, "A", 902) == "held"
    assert run.arbiter(3).held == [902]

    run.run()
    assert releases(run.arbiter(3)) == [(release, "A", 902, 902, "new")]
    run.member.finish(300_000)
    if loaded:
        assert (run.state(7), run.book(7)) == (GOOD, ([(1000, 5)], [], 5))
        assert recovered(run.member, 7) == [release]
    else:
        assert run.state(7) == UNKNOWN
        assert recovered(run.member, 7) == []


@pytest.mark.parametrize("offset, loaded", [(0, False), (1, True)])
def test_later_snapshot_feed_timed_by_its_measured_lag(offset, loaded):
    """Functional Specification, sections 10.2 and 10.4.

    SB lags SA by 6 us, measured on snapshot datagram 900. Snapshot 901 of 7
    is lost on SA and taken from SB W + 6 us + offset after a gap, which is
    W + offset after it less the lag.
    """
    run = Run()
    run.channel(800, [update(200, 1)], a=0, b=1_000)
    run.snapshot(900, neutral(), a=20_000, b=26_000)
    run.channel(802, [update(201, 1)], a=100_000, b=101_000)
    run.snapshot(901, [snapshot_entry(0, 7, 5, [(1000, 5)])], b=100_000 + W + 6_000 + offset)
    run.run()
    assert run.state(7) == (GOOD if loaded else UNKNOWN)
    assert run.verdict(3, "B", 901) == "new"
    assert run.arbiter(3).lag_ns == 6_000


@pytest.mark.parametrize("offset, loaded", [(0, False), (1, True)])
def test_gap_at_t_timed_by_the_held_datagram_less_the_lag(offset, loaded):
    """Functional Specification, sections 10.2 and 10.4.

    Channel B lags A by 4 us, A's path fails after 800 and 801 is lost on
    both feeds. B's 802 is held, and the gap is declared T later, when A
    goes down. The window runs from B's 802 less the lag, not from the
    declaration.
    """
    run = Run()
    run.channel(800, [update(200, 1)], a=0, b=4_000)
    run.snapshot(900, neutral(), a=20_000, b=20_000)
    run.channel(802, [update(201, 1)], b=103_000)
    run.wait(113_000)
    arbiter = run.arbiter()
    assert releases(arbiter) == [(113_000, "B", 802, 801, "gap")]
    assert downs(arbiter) == [(113_000, "A")]
    assert arbiter.lag_ns == 4_000

    run.snapshot(901, [snapshot_entry(0, 7, 5, [(1000, 5)])], a=99_000 + W + offset,
                 b=99_000 + W + offset)
    run.run()
    assert run.state(7) == (GOOD if loaded else UNKNOWN)


@pytest.mark.parametrize("offset, loaded", [(0, False), (1, True)])
@pytest.mark.parametrize("snapshot_feeds", ["A", "AB"])
def test_unmeasured_lag(snapshot_feeds, offset, loaded):
    """Functional Specification, sections 10.2 and 10.4.

    Channel B never delivers and is down. A's 803 at 100 us is held, and the
    gap that it shows is declared T later with the time of A's 803. A
    channel feed of unmeasured lag is not corrected. A snapshot feed of
    unmeasured lag (SB silent since the join) is taken as lagging by T, so a
    snapshot on SA alone must arrive more than W + T after the gap, and one
    on both feeds with a lag of 0 more than W.
    """
    run = Run()
    run.channel(800, [update(200, 1)], a=0)
    run.channel(801, [update(201, 1)], a=1_000)
    run.channel(803, [update(202, 1)], a=100_000)
    both = snapshot_feeds == "AB"
    run.snapshot(900, neutral(), a=20_000, b=20_000 if both else None)
    arrival = 100_000 + W + offset + (0 if both else T)
    run.snapshot(901, [snapshot_entry(0, 7, 5, [(1000, 5)])], a=arrival,
                 b=arrival if both else None)
    run.run()
    assert run.verdict(0, "A", 803) == "held"
    assert releases(run.arbiter()) == [(100_000 + T, "A", 803, 802, "gap")]
    assert run.state(7) == (GOOD if loaded else UNKNOWN)
    assert run.arbiter(3).lag_ns == (0 if both else None)


def test_copy_opens_no_window():
    """Functional Specification, section 10.4.

    The restart datagram 102 opens a window at 100 us. Its copy resent on B
    after a transmit reset, 30 us later, is discarded and opens none, so a
    snapshot captured W + 1 ns after the restart is loaded.
    """
    run = Run()
    run.channel(100, [start_of_day()], a=0, b=1_000)
    run.channel(101, [update(9, 5)], a=10_000, b=11_000)
    run.snapshot(900, neutral(), a=20_000, b=20_000)
    run.channel(102, [all_quarantined()], a=100_000, b=101_000)
    run.channel(102, [all_quarantined()], b=130_000)
    run.snapshot(901, [snapshot_entry(0, 9, 5, [(700, 1)], code=1)], a=100_001 + W,
                 b=100_001 + W)
    run.run()
    assert run.verdict(0, "B", 102, nth=1) == "duplicate"
    assert (run.state(9), run.book(9)) == (QUARANTINED, ([(700, 1)], [], 5))
    assert run.states((0, 7, 8)) == [QUARANTINED] * 3


@pytest.mark.parametrize("channel_first", [True, False])
def test_expiries_in_time_order_across_pairs(channel_first):
    """Functional Specification, sections 10.2 and 10.4.

    Both B paths fail. A channel datagram and a snapshot of 7 are each held
    on A, and one advance passes both expiries. When the channel's gap is
    declared first, the snapshot leaves the hold after it and is discarded.
    When the snapshot leaves first, 7 is loaded and the gap then makes it
    unknown again.
    """
    run = Run()
    run.channel(800, [start_of_day()], a=0, b=1_000)
    run.channel(801, [update(7, 5)], a=10_000, b=11_000)
    run.snapshot(900, neutral(), a=20_000, b=20_000)
    channel_ns, snapshot_ns = (200_000, 201_000) if channel_first else (201_000, 200_000)
    run.channel(803, [update(8, 1)], a=channel_ns)
    run.snapshot(902, [snapshot_entry(0, 7, 5, [(1000, 5)])], a=snapshot_ns)
    run.run()
    assert run.state(7) == UNKNOWN
    assert (run.verdict(0, "A", 803), run.verdict(3, "A", 902)) == ("held", "held")
    assert (run.arbiter(0).held, run.arbiter(3).held) == ([803], [902])

    run.wait(220_000)
    assert releases(run.arbiter(0)) == [(channel_ns + T, "A", 803, 802, "gap")]
    assert releases(run.arbiter(3)) == [(snapshot_ns + T, "A", 902, 901, "gap")]
    assert run.state(7) == UNKNOWN
    run.member.finish(220_000)
    assert recovered(run.member, 7, since=10_000) == ([] if channel_first
                                                      else [snapshot_ns + T])


# ============================================================================
# Interface
# ============================================================================

def test_defaults_and_verdict_names():
    """Functional Specification, sections 6.4 and 10.6: T defaults to 10 us,
    W to 40.8 us and the resend depth is 8."""
    assert (member_module.T_NS, member_module.W_NS) == (10_000, 40_800)
    assert (member_module.RESEND_DEPTH, member_module.SNAPSHOT_PAIR) == (8, 3)
    names = ("NEW", "DUPLICATE", "GAP", "LOST_RESTART", "HELD", "BEFORE_RESTART", "JOIN")
    assert tuple(getattr(member_module, name) for name in names) == VERDICTS
    assert inspect.signature(RecoveringMember).parameters["t_ns"].default == 10_000
    assert inspect.signature(decode_pair).parameters["t_ns"].default == 10_000
    member = RecoveringMember()
    assert [member.arbiter(pair).t_ns for pair in (0, 1, 2, 3)] == [10_000] * 4
    assert member.arbiter(3).pair == 3
    assert set(member.arbiter(0).counts) == set(VERDICTS)
    assert [member.arbitration_hold[pair] for pair in (0, 1, 2, 3)] == [0] * 4


def captures(directory, lag=12_000, lost=110):
    """Captures of pairs 0 and 3 with B 12 us behind A and 110 lost on A."""
    ports = default_ports()
    frames = {name: [] for name in ("A0", "B0", "A3", "B3")}
    channel = [(1_000, 100, [start_of_day()])] + [
        (20_000 + index * FRAME, 101 + index,
         [update(7, 1 + index, BID, 1, 1000, 1 + index, NEW if index == 0 else CHANGE)])
        for index in range(20)]
    for time_ns, sequence, groups in channel:
        data = encode(sequence, *groups)
        if sequence != lost:
            frames["A0"].append((time_ns, feed_frame(data, ports["A0"], preamble=False)))
        frames["B0"].append((time_ns + lag, feed_frame(data, ports["B0"], preamble=False)))
    mark = encode(900, *neutral())
    for name in ("A3", "B3"):
        frames[name].append((2_000, feed_frame(mark, ports[name], preamble=False)))
    paths = []
    for name in ("A0", "B0", "A3", "B3"):
        path = directory / ("capture_%s.pcap" % name)
        write_pcap(path, frames[name])
        paths.append(str(path))
    return paths


@pytest.mark.parametrize("t_ns, state", [(None, UNKNOWN), (15_000, GOOD)])
def test_decode_pair_takes_the_allowance(tmp_path, t_ns, state):
    """Functional Specification, section 10.2: a 12 us skew at line rate loses
    the datagram under the default T and keeps it under T = 15 us."""
    options = {} if t_ns is None else {"t_ns": t_ns}
    member = decode_pair(*captures(tmp_path), channel=0, **options)
    assert member.state(0, 7) == state
    if state == GOOD:
        bids, asks, iseq = member.book(0, 7)
        assert ([tuple(level) for level in bids], list(asks), iseq) == seven(20)


def test_command_line_takes_the_allowance(tmp_path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(member_module.__file__)))
    command = [sys.executable, "-m", "mdp.member", "--channel", "0", "--t-ns", "15000"]
    result = subprocess.run(command + captures(tmp_path), cwd=root, capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stderr
    assert result.stdout
