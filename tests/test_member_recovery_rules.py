# ============================================================================
# test_member_recovery_rules.py : down-feed hold, restarts and snapshot loads
# ============================================================================

import pytest

from mdp.member import GOOD, UNKNOWN

from test_member import resync, snapshot_entry, start_of_day, update
from test_member_arbitration import (BID, CHANGE, FRAME, MASK, NEW, T, W, Run, applied, downs,
                                     neutral, new_day_groups, other, releases, seven)

CYCLE = 2_549_800
BOUND = CYCLE + W + 2 * T

OLD_BOOK = ([(1000, 5)], [(1010, 6)])
RESYNC_BOOK = ([(900, 4), (890, 1)], [(910, 2)])


# ============================================================================
# Helpers
# ============================================================================

class Watched(Run):
    """Run that calls check(run, time_ns) after every datagram it offers."""

    def __init__(self, check, **options):
        super().__init__(**options)
        self.check = check

    def run(self, until=None):
        self.pending.sort(key=lambda item: item[:2])
        while self.pending and (until is None or self.pending[0][0] <= until):
            super().run(self.pending[0][0])
            self.check(self, self.offered[-1][0])


def good_books(run, instruments):
    """(instrument, book) of every good instrument among those given."""
    return [(number, run.book(number)) for number in instruments if run.state(number) == GOOD]


def update_of_seven(iseq, price=1000):
    return [update(7, iseq, BID, 1, price, iseq, CHANGE)]


def old_book_after(iseq):
    """Publisher's book of 7 after update iseq on top of OLD_BOOK at 400."""
    return ([(1000, iseq)], OLD_BOOK[1], iseq)


# ============================================================================
# Sparse traffic, the down feed's copy within the skew
# ============================================================================

QUIET_NS = 1_000_000
NEXT_NS = QUIET_NS + 40_000


def sparse(lag, second_copy=True, check=None):
    """Start of day 1000 and update 1001, a quiet spell, then single datagrams.

    lag is B behind A (negative when B is earlier). 1002 is lost on the later
    feed, which then goes down. 1003 is lost on the earlier feed, and 1004
    follows it 1.5 us later. With second_copy the later feed's copy of 1003
    arrives at its skew, and without it the later feed delivers nothing from
    1002 on.
    """
    lead = "A" if lag > 0 else "B"
    later = other(lead)
    skew = abs(lag)
    run = Run() if check is None else Watched(check)
    schedule = [(1_000, [start_of_day()], 0, {}), (1_001, update_of_seven(1), 10_000, {}),
                (1_002, update_of_seven(2), QUIET_NS, {later}),
                (1_003, update_of_seven(3), NEXT_NS, {lead}),
                (1_004, update_of_seven(4), NEXT_NS + 1_500, set()),
                (1_005, update_of_seven(5), NEXT_NS + 100_000, set())]
    for number, groups, lead_ns, lost in schedule:
        times = {lead: lead_ns, later: lead_ns + skew}
        if not second_copy and number >= 1_003:
            lost = lost | {later}
        for feed in lost:
            times[feed] = None
        run.channel(number, groups, a=times["A"], b=times["B"], first=lead)
    return run, lead, later, skew


@pytest.mark.parametrize("lag", [7_700, -3_500, -7_900], ids=["B+7.7us", "B-3.5us", "B-7.9us"])
def test_sparse_traffic_copy_from_the_down_feed_is_taken(lag):
    """Functional Specification, section 10.2, the gap rule and the feed state.

    After a quiet spell of 1 ms the later feed loses 1002, and having
    delivered nothing in the T before it and nothing from it for T, it goes
    down although its path is whole. 40 us later the earlier feed loses
    1003, and its 1004 arrives 1.5 us after that. The later feed is down and
    has passed no number, so 1004 is held, and the later feed's copy of
    1003, at the skew of 7.7 us, 3.5 us or 7.9 us, is in time: it is taken,
    the later feed is up again, 1004 follows it, and no instrument is ever
    unknown.
    """
    unknown = []

    def check(run, time_ns):
        unknown.extend((time_ns, number) for number in (0, 7, 8, 255)
                       if run.state(number) == UNKNOWN)

    run, lead, later, skew = sparse(lag, check=check)
    run.wait(QUIET_NS + T - 1)
    arbiter = run.arbiter()
    assert downs(arbiter) == []
    run.wait(QUIET_NS + T)
    assert downs(arbiter) == [(QUIET_NS + T, later)]
    assert (arbiter.up[later], arbiter.last[later]) == (False, None)

    run.run(NEXT_NS + skew - 1)
    assert run.verdict(0, lead, 1_004) == "held"
    assert (arbiter.held, arbiter.expected) == ([1_004], 1_003)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    run.run(NEXT_NS + skew)
    assert run.verdict(0, later, 1_003) == "new"
    assert (arbiter.up[later], arbiter.last[later]) == (True, 1_003)
    assert releases(arbiter) == [(NEXT_NS + skew, lead, 1_004, 1_004, "new")]

    run.wait(NEXT_NS + 200_000)
    assert unknown == []
    assert applied(arbiter) == list(range(1_000, 1_006))
    assert (arbiter.counts["gap"], arbiter.counts["lost_restart"]) == (0, 0)
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(5))
    assert downs(arbiter) == [(QUIET_NS + T, later)]


@pytest.mark.parametrize("lag", [7_700, -3_500, -7_900], ids=["B+7.7us", "B-3.5us", "B-7.9us"])
def test_sparse_traffic_dead_feed_gap_exactly_t_after_the_held_datagram(lag):
    """Functional Specification, section 10.2, the gap rule.

    As above, but the down feed's path really has failed, and it delivers
    nothing after its 1001. 1004 is held for T from its arrival and the gap
    is declared exactly then, not 1 ns earlier, with every instrument
    unknown.
    """
    run, lead, later, skew = sparse(lag, second_copy=False)
    held_ns = NEXT_NS + 1_500
    run.wait(held_ns + T - 1)
    arbiter = run.arbiter()
    assert downs(arbiter) == [(QUIET_NS + T, later)]
    assert run.verdict(0, lead, 1_004) == "held"
    assert (arbiter.held, releases(arbiter)) == ([1_004], [])
    assert (run.states(), run.book(7)) == ([GOOD] * 4, seven(2))

    run.wait(held_ns + T)
    assert releases(arbiter) == [(held_ns + T, lead, 1_004, 1_003, "gap")]
    assert (arbiter.held, arbiter.expected) == ([], 1_005)
    assert run.states() == [UNKNOWN] * 4
    assert run.member.held(0) == 1


# ============================================================================
# Feed recovery model F1: a twin with no L at a restart
# ============================================================================

RESET_NS = 3_000


@pytest.mark.parametrize("lead, lag", [("A", 5_000), ("B", 5_000), ("A", 12_000)],
                         ids=["A-5us", "B-5us", "A-12us"])
def test_join_on_a_restart_datagram_with_the_old_start_of_day_to_come(lead, lag):
    """Feed recovery model F1a, Functional Specification, section 10.2.

    Start of day 1000 leaves the pins, a power reset follows, and restart
    datagram 0 leaves 3 us later, with 1 to 16 and the new day's start of
    day 17 after it. The later feed lags by 5 us, or by 12 us, above T. The
    member starts capturing between the two copies of 1000, so it joins on
    the lead's 0, a restart datagram, which marks the other feed behind the
    restart with L = 0. The other feed's old 1000 is discarded, not held
    and applied as a gap, and its own 0 is a copy, not a second lost
    restart, so no datagram is applied twice and no instrument is good
    before the new start of day.
    """
    later = other(lead)
    early_good = []

    def check(run, time_ns):
        if time_ns < RESET_NS + 17 * FRAME:
            early_good.extend(good_books(run, (0, 7, 8, 255)))

    run = Watched(check)
    run.channel(1_000, [start_of_day()], **{later.lower(): lag}, first=later)
    for number in range(20):
        lead_ns = RESET_NS + number * FRAME
        run.channel(number, new_day_groups(number), **{lead.lower(): lead_ns,
                                                        later.lower(): lead_ns + lag},
                    first=lead)
    run.run(RESET_NS)
    arbiter = run.arbiter()
    assert run.verdict(0, lead, 0) == "join"
    assert (arbiter.behind, arbiter.last) == ({lead: False, later: True}, {lead: 0, later: 0})

    run.run(lag)
    assert run.verdict(0, later, 1_000) == "before_restart"
    assert arbiter.held == []

    run.wait(RESET_NS + 20 * FRAME + lag + 2 * T)
    assert run.verdicts(0, later, range(20)) == ["duplicate"] * 20
    assert applied(arbiter) == list(range(20))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (0, 0)
    assert arbiter.behind == {"A": False, "B": False}
    assert early_good == []
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 2)], [], 2))
    assert (run.state(8), run.book(8)) == (GOOD, ([], [], 0))


@pytest.mark.parametrize("lead", ["A", "B"])
def test_lost_restart_while_the_twin_has_no_l(lead):
    """Feed recovery model F1b, Functional Specification, section 10.2.

    The member joins on the lead's start of day 1000, which makes every
    instrument good with an empty book and leaves the other feed up with no
    L. A power reset follows, and the lead's restart datagram 0 comes 3 us
    later, a lost restart. The other feed, 5 us behind, has no L, so it is
    marked behind the restart with L = 1000, the e expected before it less
    one. Its old 1000 is then discarded, not held, and its own 0 is a copy,
    not a second lost restart that would apply 0 to 16 again.
    """
    later = other(lead)
    lag = 5_000
    wrong_good = []

    def check(run, time_ns):
        if RESET_NS <= time_ns < RESET_NS + 17 * FRAME:
            wrong_good.extend(good_books(run, (0, 7, 8, 255)))

    run = Watched(check)
    run.channel(1_000, [start_of_day()], **{lead.lower(): 0, later.lower(): lag}, first=lead)
    for number in range(20):
        lead_ns = RESET_NS + number * FRAME
        run.channel(number, new_day_groups(number), **{lead.lower(): lead_ns,
                                                        later.lower(): lead_ns + lag},
                    first=lead)
    run.run(0)
    arbiter = run.arbiter()
    assert run.verdict(0, lead, 1_000) == "join"
    assert run.states() == [GOOD] * 4
    assert arbiter.last == {lead: 1_000, later: None}

    run.run(RESET_NS)
    assert run.verdict(0, lead, 0) == "lost_restart"
    assert (arbiter.behind, arbiter.last) == ({lead: False, later: True},
                                              {lead: 0, later: 1_000})
    assert run.states() == [UNKNOWN] * 4

    run.run(lag)
    assert run.verdict(0, later, 1_000) == "before_restart"
    assert arbiter.held == []

    run.wait(RESET_NS + 20 * FRAME + lag + 2 * T)
    assert run.verdicts(0, later, range(20)) == ["duplicate"] * 20
    assert applied(arbiter) == [1_000] + list(range(20))
    assert (arbiter.counts["lost_restart"], arbiter.counts["gap"]) == (1, 0)
    assert wrong_good == []
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 2)], [], 2))


# ============================================================================
# Feed recovery model F2: held entries at a snapshot load
# ============================================================================

JOIN_NS = 100_000


def lowered_seven(updates_ns, snapshot_ns, snapshot_iseq=400, book=RESYNC_BOOK,
                  join_ns=JOIN_NS):
    """7 at 400 with OLD_BOOK, then updates 401 on in datagrams 1000 on at
    updates_ns, a resync of 7 to 400 in the next datagram lost on both feeds,
    and a snapshot of 7 at snapshot_ns. B lags A by 1 us on the channel pair,
    and the snapshot pair's lag is measured as 0. The member joins on 999 at
    join_ns, which updates 8."""
    run = Run()
    run.snapshot(900, neutral(), a=join_ns - 50_000, b=join_ns - 50_000)
    run.channel(999, [update(8, 1)], a=join_ns, b=join_ns + 1_000)
    for index, time_ns in enumerate(updates_ns):
        run.channel(1_000 + index, [update(7, 401 + index, BID, 1, 1000, 401 + index, CHANGE)],
                    a=time_ns, b=time_ns + 1_000)
    run.snapshot(901, [snapshot_entry(0, 7, snapshot_iseq, *book)], a=snapshot_ns,
                 b=snapshot_ns)
    return run


def test_held_updates_before_a_lost_lowering_resync_are_discarded_at_the_load():
    """Feed recovery model F2, Functional Specification, section 10.4.

    Instrument 7 is at 400. Updates 401 to 410 come in datagrams 1000 to
    1009, the member joining on 1000, and a resync that lowers 7 to 400
    follows in 1010, which is lost on both feeds, and the channel is then
    quiet. The snapshot of 7 captured after the resync (S = 400) arrives 50
    us after the join's window. The held 401 to 410 arrived more than W
    before it, so they are discarded, and 7 is good with the snapshot's book
    at N = 400, not with the old updates on top of it.
    """
    updates_ns = [JOIN_NS + index * FRAME for index in range(10)]
    run = Run()
    run.snapshot(900, neutral(), a=JOIN_NS - 50_000, b=JOIN_NS - 50_000)
    for index, time_ns in enumerate(updates_ns):
        run.channel(1_000 + index, [update(7, 401 + index, BID, 1, 1000, 401 + index, CHANGE)],
                    a=time_ns, b=time_ns + 1_000)
    snapshot_ns = JOIN_NS + W + 50_000
    run.snapshot(901, [snapshot_entry(0, 7, 400, *RESYNC_BOOK)], a=snapshot_ns, b=snapshot_ns)
    run.run(snapshot_ns - 1)
    assert run.verdict(0, "A", 1_000) == "join"
    assert run.state(7) == UNKNOWN
    assert run.member.held(0) == 10

    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, RESYNC_BOOK + (400,))
    assert run.member.held(0) == 0
    assert run.states((0, 8, 255)) == [UNKNOWN] * 3


@pytest.mark.parametrize("offset, applied_on_load", [(-1, True), (0, True), (1, False)],
                         ids=["W-1ns", "W", "W+1ns"])
def test_held_entry_at_the_w_boundary_of_a_load(offset, applied_on_load):
    """Functional Specification, section 10.4, held entries at a load.

    The member joins on 999 at 100 us, and updates 401 to 410 of 7 follow
    from 150 us. A snapshot of 7 at S = 409 arrives W + offset after the
    datagram of 410. Only an entry that arrived more than W before the
    snapshot is discarded, so 410 is applied on the snapshot when it arrived
    W - 1 ns or exactly W before it, and discarded 1 ns earlier.
    """
    updates_ns = [JOIN_NS + 50_000 + index * FRAME for index in range(10)]
    snapshot_ns = updates_ns[-1] + W + offset
    run = lowered_seven(updates_ns, snapshot_ns, snapshot_iseq=409,
                        book=([(1000, 409)], OLD_BOOK[1]))
    run.run(snapshot_ns - 1)
    assert run.state(7) == UNKNOWN
    assert run.member.held(0) == 11

    run.run()
    assert run.state(7) == GOOD
    assert run.book(7) == (old_book_after(410) if applied_on_load else old_book_after(409))
    assert (run.member.held(0), run.state(8)) == (1, UNKNOWN)


# ============================================================================
# Behind test at exactly 2^31
# ============================================================================

@pytest.mark.parametrize("top", [(1 << 31) - 1, 1 << 31], ids=["2^31-1", "2^31"])
def test_twin_exactly_2_31_above_a_lost_restart_is_behind(top):
    """Feed recovery model F3b, Functional Specification, section 10.2.

    Both feeds have delivered up to top, B 5 us behind A, when A's restart
    datagram 0 of a power reset arrives. 0 is more than 8 below L_A, a lost
    restart, and B is behind the restart when 0 is more than 8 below L_B,
    the same signed test. At L_B = 2^31 the signed difference 0 - L_B is
    -2^31, so B is behind. B's own 0 is then a copy and not a second lost
    restart, and nothing is applied twice.
    """
    lag = 5_000
    run = Run()
    first = (top - 20) & MASK
    run.channel(first, [start_of_day()], a=0, b=lag)
    for index in range(1, 21):
        time_ns = 10_000 + index * FRAME
        run.channel((first + index) & MASK, [update(7, index, BID, 1, 1000, index,
                                                    NEW if index == 1 else CHANGE)],
                    a=time_ns, b=time_ns + lag)
    restart_ns = 10_000 + 21 * FRAME + lag + 1_000
    for number in range(20):
        time_ns = restart_ns + number * FRAME
        run.channel(number, new_day_groups(number), a=time_ns, b=time_ns + lag)
    run.run(restart_ns - 1)
    arbiter = run.arbiter()
    assert arbiter.last == {"A": top, "B": top}

    run.run(restart_ns)
    assert run.verdict(0, "A", 0) == "lost_restart"
    assert arbiter.behind == {"A": False, "B": True}

    run.run()
    assert run.verdicts(0, "B", range(20)) == ["duplicate"] * 20
    assert applied(arbiter) == [(first + index) & MASK for index in range(21)] + list(range(20))
    assert arbiter.counts["lost_restart"] == 1
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 2)], [], 2))


# ============================================================================
# Listed residual cases
# ============================================================================

@pytest.mark.xfail(strict=True, reason="Functional Specification, section 10.2, lists the "
                   "overlap of two power cycles after the count wrapped from 2^32 - 1 to 0")
def test_residual_power_reset_just_after_the_count_wrapped():
    """Feed recovery model F3a, Functional Specification, section 10.2.

    The count wrapped from 2^32 - 1 to 0 shortly before a power reset, and
    the old day's last datagrams are 7 (an update), 8 (a start of day) and
    9 (an update of 7). The power reset's restart datagram 0 leaves 3 us
    after A's 9, and B lags A by 5 us. The member starts capturing after B's
    old 6 and joins on A's new 0, so B is behind the restart with L = 0, but
    B's old 7 to 9 are not more than 8 above L_A and are taken in the new
    numbering. A correct member shows no instrument good before the new
    start of day (17), because the publisher holds them quarantined.
    """
    lag = 5_000
    wrong_good = []

    def check(run, time_ns):
        if time_ns < RESET_NS + 17 * FRAME:
            wrong_good.extend(good_books(run, (0, 7, 8, 255)))

    run = Watched(check)
    old = {0xFFFFFFFD: [update(7, 10)], 0xFFFFFFFE: [update(7, 11)],
           0xFFFFFFFF: [update(7, 12)], 0: [update(7, 13)], 1: [update(7, 14)],
           2: [update(7, 15)], 3: [update(7, 16)], 4: [update(7, 17)], 5: [update(7, 18)],
           6: [update(7, 19)], 7: [update(7, 20)], 8: [start_of_day()],
           9: [update(7, 1, BID, 1, 1000, 1)]}
    for index, (number, groups) in enumerate(old.items()):
        a_ns = (index - 12) * FRAME
        b_ns = a_ns + lag
        run.channel(number, groups, b=b_ns if b_ns >= RESET_NS else None)
    for number in range(20):
        a_ns = RESET_NS + number * FRAME
        run.channel(number, new_day_groups(number), a=a_ns, b=a_ns + lag)
    run.run()
    arbiter = run.arbiter()
    assert run.offered[0][1:4] == (0, "A", 0)
    assert wrong_good == []
    assert applied(arbiter) == list(range(20))


@pytest.mark.xfail(strict=True, reason="Functional Specification, section 10.4, lists a held "
                   "entry from within W before the snapshot with a lowering resync lost on "
                   "both feeds")
def test_residual_held_entry_within_w_before_the_snapshot():
    """Feed recovery model F2 remaining case, Functional Specification,
    section 10.4.

    The member joins on 999 at 100 us. Updates 401 to 410 of 7 come from
    130 us, a resync that lowers 7 to 400 follows and is lost on both feeds,
    and the channel is then quiet. The snapshot of 7 captured after the
    resync (S = 400) arrives at 160 us, after the join's window and within W
    after every held update, so they are all applied on it. A correct
    member never shows 7 good with a book that the publisher never had.
    """
    updates_ns = [JOIN_NS + 30_000 + index * FRAME for index in range(10)]
    run = lowered_seven(updates_ns, JOIN_NS + 60_000)
    run.run()
    run.wait(JOIN_NS + 200_000)
    publisher = [RESYNC_BOOK + (400,)] + [old_book_after(iseq) for iseq in range(400, 411)]
    assert run.state(7) != GOOD or run.book(7) in publisher


@pytest.mark.xfail(strict=True, reason="Functional Specification, section 10.4, lists a "
                   "snapshot that overtakes an update and a later lowering resync")
def test_residual_snapshot_overtakes_an_update_and_a_lowering_resync():
    """Feed recovery model, reasoned case, Functional Specification,
    section 10.4.

    7 is at 400 with its old book and unknown since the join on 999 at 100
    us. Update 401 (datagram 1000) and a resync of 7 to 400 (1001) both
    arrive 3 us after the snapshot of 7 captured after the resync (S = 400),
    which the snapshot pair carried faster. The snapshot is loaded, 401 is
    applied on it, and 7 is good with a book that the publisher never had
    until 1001 arrives. A correct member never shows such a book.
    """
    wrong = []
    publisher = [OLD_BOOK + (400,), old_book_after(401), RESYNC_BOOK + (400,)]

    def check(run, time_ns):
        if run.state(7) == GOOD and run.book(7) not in publisher:
            wrong.append((time_ns, run.book(7)))

    snapshot_ns = JOIN_NS + 200_000
    run = Watched(check)
    run.snapshot(900, neutral(), a=JOIN_NS - 50_000, b=JOIN_NS - 50_000)
    run.channel(999, [update(8, 1)], a=JOIN_NS, b=JOIN_NS + 1_000)
    run.snapshot(901, [snapshot_entry(0, 7, 400, *RESYNC_BOOK)], a=snapshot_ns, b=snapshot_ns)
    run.channel(1_000, [update(7, 401, BID, 1, 1000, 401, CHANGE)], a=snapshot_ns + 3_000,
                b=snapshot_ns + 4_000)
    run.channel(1_001, [resync(7, 400, *RESYNC_BOOK)], a=snapshot_ns + 3_000 + FRAME,
                b=snapshot_ns + 4_000 + FRAME)
    run.run()
    assert (run.state(7), run.book(7)) == (GOOD, RESYNC_BOOK + (400,))
    assert wrong == []


# ============================================================================
# Recovery bound
# ============================================================================

def snapshots_of_seven(run, until_ns, start_ns=5_000):
    """A snapshot of 7 at S = 5 once every full-book cycle on both feeds."""
    number = 900
    time_ns = start_ns
    while time_ns <= until_ns:
        run.snapshot(number, [snapshot_entry(0, 7, 5, [(1000, 5)])], a=time_ns, b=time_ns)
        number += 1
        time_ns += CYCLE
    return number


def recoveries_of_seven(member):
    return [(item["unknown_ns"], item["recovered_ns"]) for item in member.recoveries
            if (item["channel"], item["instrument"]) == (0, 7)]


def test_join_of_a_quiet_channel_recovers_from_its_first_datagram():
    """Functional Specification, sections 10.4 and 10.6, the recovery bound.

    The member joins the snapshot pair and the channel pair, and the channel
    is quiet for 2.5 ms while a snapshot of 7 arrives once every full-book
    cycle (2,549.8 us). Every snapshot is discarded, so nothing recovers
    while the channel is quiet. The channel's first datagram comes 20 us
    before a snapshot, which the join's window discards, and 7 is recovered
    by the next one, within the bound of one cycle plus W plus 2T (2,610.6
    us) after that datagram.
    """
    first_ns = 5_000 + CYCLE - 20_000
    run = Run()
    snapshots_of_seven(run, 3 * CYCLE)
    run.channel(1_000, [update(8, 1)], a=first_ns, b=first_ns + 1_000)
    run.wait(first_ns - 1)
    assert run.state(7) == UNKNOWN
    assert run.arbiter().expected is None

    run.wait(first_ns + BOUND)
    assert (run.state(7), run.book(7)) == (GOOD, ([(1000, 5)], [], 5))
    recovered_ns = [item[1] for item in recoveries_of_seven(run.member)]
    assert recovered_ns == [5_000 + 2 * CYCLE]
    assert first_ns < recovered_ns[0] <= first_ns + BOUND


def test_loss_on_both_feeds_recovers_from_the_next_datagram():
    """Functional Specification, section 10.6, the recovery bound.

    7 is good when 1002 is lost on both feeds and the channel is quiet for
    1 ms. The loss shows with 1003, when B's copy passes the missing number.
    A snapshot of 7 20 us later is inside the gap's window, and 7 is
    recovered by the snapshot of the next full-book cycle, within 2,610.6 us
    of that datagram.
    """
    run = Run()
    run.channel(1_000, [start_of_day()], a=0, b=1_000)
    run.channel(1_001, update_of_seven(1), a=10_000, b=11_000)
    shown_ns = 1_000_000
    run.channel(1_003, update_of_seven(3), a=shown_ns, b=shown_ns + 1_000)
    snapshots_of_seven(run, 3 * CYCLE, start_ns=shown_ns + 20_000)
    run.wait(shown_ns + 1_000 - 1)
    assert (run.state(7), run.book(7)) == (GOOD, seven(1))

    run.wait(shown_ns + 1_000)
    assert run.state(7) == UNKNOWN
    run.wait(shown_ns + 1_000 + BOUND)
    assert (run.state(7), run.book(7)) == (GOOD, ([(1000, 5)], [], 5))
    recoveries = recoveries_of_seven(run.member)
    # the recovery is recorded from the arrival of 1003, which showed the gap
    # and from which the bound runs, not from the gap's declaration 1 us later
    assert recoveries[-1] == (shown_ns, shown_ns + 20_000 + CYCLE)
    assert recoveries[-1][1] <= shown_ns + BOUND


# ============================================================================
# Feed recovery model F6: a join on the later feed before a power reset
# ============================================================================

F6_LAG = 15_000
F6_JOIN_NS = 15_000


@pytest.mark.parametrize("restart_ns, join_number", [(20_000, None), (1_015_000, 15)],
                         ids=["A0-5us-after-join", "A0-1ms-after-join"])
def test_join_on_the_later_feed_before_a_power_reset(restart_ns, join_number):
    """Feed recovery model F6, Functional Specification, section 10.2.

    B lags A by 15 us, T = 10 us. The member starts capturing between A's
    and B's copies of 5000, a start of day and the last datagram before a
    power reset, and joins on B's 5000 (e = 5001, A up with no L). A's
    restart datagrams 0 to 16 follow at line rate with a start of day at 17
    and updates of 7 after it, and B's copies come 15 us later.

    The join asks A for 5000, and A, silent in the T before and delivering
    no number at or above 5000, goes down T after the join. Where A's 0
    arrives 5 us after the join, A's first copies come while it is up, and
    B's own 0 is a lost restart. Where it arrives 1 ms later, A is down, and
    its copy of 0, a number that B has not delivered since the join, asks B
    for it. B goes down before its own 0, and the next datagram joins the
    pair again. In both no datagram is applied twice, the new numbering is
    taken, no instrument is good from the datagram that shows the reset to
    the new day's start of day, and that start of day makes every
    instrument good as it arrives. Until the reset shows, the old day's
    books stay good, for B's lag in the first case and 15 frames in the
    second.
    """
    if join_number is None:
        shown_ns, taken_ns = restart_ns + F6_LAG, restart_ns + 17 * FRAME + F6_LAG
    else:
        shown_ns, taken_ns = restart_ns + join_number * FRAME, restart_ns + 17 * FRAME
    wrong_good = []

    def check(run, time_ns):
        if shown_ns <= time_ns < taken_ns:
            wrong_good.extend(good_books(run, (0, 7, 8, 255)))

    run = Watched(check)
    run.channel(5_000, [start_of_day()], b=F6_JOIN_NS)
    for number in range(40):
        lead_ns = restart_ns + number * FRAME
        run.channel(number, new_day_groups(number), a=lead_ns, b=lead_ns + F6_LAG)
    run.run(F6_JOIN_NS)
    arbiter = run.arbiter()
    assert run.verdict(0, "B", 5_000) == "join"
    assert (arbiter.expected, arbiter.last) == (5_001, {"A": None, "B": 5_000})
    assert run.states() == [GOOD] * 4

    run.wait(F6_JOIN_NS + T)
    assert downs(arbiter) == [(F6_JOIN_NS + T, "A")]

    run.run(taken_ns - 1)
    assert run.states() == [UNKNOWN] * 4
    run.run(taken_ns)
    assert run.states() == [GOOD] * 4

    run.wait(restart_ns + 40 * FRAME + F6_LAG + 3 * T)
    numbers = applied(arbiter)
    assert len(numbers) == len(set(numbers))
    if join_number is None:
        assert run.verdict(0, "B", 0) == "lost_restart"
        assert numbers == [5_000] + list(range(40))
        assert run.verdicts(0, "B", range(1, 40)) == ["new"] * 39
    else:
        assert downs(arbiter)[1] == (restart_ns + T, "B")
        assert run.verdict(0, "A", join_number) == "join"
        assert run.verdict(0, "B", 0) == "duplicate"
        assert numbers == [5_000] + list(range(join_number, 40))
    assert (arbiter.counts["gap"], arbiter.counts["held"]) == (0, 0)
    assert wrong_good == []
    assert (run.state(7), run.book(7)) == (GOOD, ([(500, 22)], [], 22))
    assert (run.state(8), run.book(8)) == (GOOD, ([], [], 0))


def test_copies_on_an_up_feed_ask_for_nothing():
    """Functional Specification, section 10.2, a copy on a feed that is up.

    B's lag grows from 5.5 us to 15 us while it keeps delivering, so it
    stays up. A loses 20, and its 21, the last datagram before a quiet
    spell, is held and then applied as a gap T after it arrived, because
    B's 20 comes 14 us later. B's copies from 18 on arrive more than T after
    A's 21. They raise L_B but ask the quiet A for nothing, so A, which
    delivered every number but the lost one, stays up.
    """
    run = Run()
    for number in range(1, 22):
        run.channel(number, update_of_seven(number), a=None if number == 20 else number * 1_000,
                    b=number * 1_000 + min(5_000 + number * 500, 15_000))
    run.wait(200_000)
    arbiter = run.arbiter()
    assert releases(arbiter) == [(21_000 + T, "A", 21, 20, "gap")]
    assert run.verdicts(0, "B", range(18, 22)) == ["duplicate"] * 4
    assert arbiter.last == {"A": 21, "B": 21}
    assert downs(arbiter) == []
    assert arbiter.up == {"A": True, "B": True}
