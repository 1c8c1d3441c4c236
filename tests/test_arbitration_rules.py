# ============================================================================
# test_arbitration_rules.py : arbitration rules of the member checks
# ============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "top"))

import arbitration  # noqa: E402
from arbitration import (BEFORE_RESTART, DUPLICATE, GAP, HELD, JOIN, LOST_RESTART, NEW,  # noqa: E402
                         MemberRules, signed)

T = 10_000
W = 40_800
SPACING = 1_000


def rules(channels=(0,), position=None):
    return MemberRules(channels, W, T, snapshot_position=position)


def offer(member, time_ns, feed, number, pair=0, item=None, window=False):
    return member.offer(pair, time_ns, feed, number, item, window=window)


def verdicts(member, pair=0):
    return [(item["feed"], item["sequence"], item["verdict"], bool(item.get("released")))
            for item in member.pairs[pair].decisions if "verdict" in item]


def downs(member, pair=0):
    return [(item["time_ns"], item["feed"]) for item in member.pairs[pair].decisions if "event" in item]


def feed_pair(member, numbers, skew, lost_a=(), lost_b=(), start=0, pair=0):
    """Datagrams 'numbers' sent SPACING apart, B later than A by skew."""
    arrivals = []
    for index, number in enumerate(numbers):
        sent = start + index * SPACING
        if number not in lost_a:
            arrivals.append((sent, "A", number))
        if number not in lost_b:
            arrivals.append((sent + skew, "B", number))
    for time_ns, feed, number in sorted(arrivals):
        offer(member, time_ns, feed, number, pair)
    return arrivals


# ============================================================================
# Rows of the table
# ============================================================================
def test_join_then_copy_then_new():
    member = rules()
    assert offer(member, 0, "A", 500) == JOIN
    assert member.pairs[0].expected == 501
    assert offer(member, 10, "B", 500) == DUPLICATE
    assert offer(member, 1000, "A", 501) == NEW
    assert member.pairs[0].feeds["B"].up


def test_one_feed_loss_within_allowance_taken_from_other_feed():
    member = rules()
    feed_pair(member, range(10, 40), 4_000, lost_a={30})
    assert ("A", 31, HELD, False) in verdicts(member)
    assert ("B", 30, NEW, False) in verdicts(member)
    assert ("A", 31, NEW, True) in verdicts(member)
    assert all(verdict != GAP for _, _, verdict, _ in verdicts(member))
    assert member.pairs[0].longest_hold_ns <= 4_000


def test_one_feed_loss_beyond_allowance_is_gap_and_later_feed_down():
    member = rules()
    feed_pair(member, range(10, 60), 15_000, lost_a={40})
    # The later feed goes down T after each datagram it has not yet
    # delivered, so the gap can be declared as soon as the next one arrives.
    # The gap is declared T after the next datagram of the earlier feed.
    gaps = [item for item in member.pairs[0].decisions if item.get("verdict") == GAP]
    assert [item["sequence"] for item in gaps] == [41]
    assert gaps[0]["time_ns"] == 31 * SPACING + T
    assert ("B", 40, DUPLICATE, False) in verdicts(member)
    assert any(feed == "B" for _, feed in downs(member))


def test_loss_on_both_feeds_is_gap_when_the_other_feed_passes():
    member = rules()
    feed_pair(member, range(10, 40), 2_000, lost_a={30}, lost_b={30})
    released = [item for item in member.pairs[0].decisions if item.get("released")]
    assert [(item["sequence"], item["verdict"], item["time_ns"]) for item in released][:2] \
        == [(31, GAP, 23 * SPACING), (32, NEW, 23 * SPACING)]
    assert ("B", 31, DUPLICATE, False) in verdicts(member)


def test_hold_expires_t_after_the_held_datagram_with_the_twin_up():
    # B's lag grows from 5 us to 15 us while it keeps delivering, so it stays
    # up; 20 is lost on both feeds and the gap waits T, not for B's 21
    member = rules()
    arrivals = []
    for number in range(1, 30):
        if number != 20:
            arrivals += [(number * 1000, "A", number), (number * 1000 + min(5000 + number * 500, 15000), "B", number)]
    for time_ns, feed, number in sorted(arrivals):
        offer(member, time_ns, feed, number)
    assert downs(member) == []
    released = [item for item in member.pairs[0].decisions if item.get("released")]
    assert [(item["sequence"], item["verdict"], item["time_ns"]) for item in released][0] == (21, GAP, 21_000 + T)


def test_gap_waits_t_while_the_other_feed_is_down():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 1000, "A", 2)
    member.advance(T)
    assert downs(member) == [(T, "B")]
    assert offer(member, 12_000, "A", 4) == HELD
    member.advance(12_000 + T)
    released = [item for item in member.pairs[0].decisions if item.get("released")]
    assert [(item["sequence"], item["verdict"], item["time_ns"]) for item in released] == [(4, GAP, 12_000 + T)]


def test_single_loss_after_a_quiet_spell_is_taken_from_the_down_feed():
    # B lags by 5 us and loses 10 after a quiet spell, so it goes down with
    # its path whole; A then loses 11, and B's copy of 11 is still taken
    member = rules()
    offer(member, 0, "A", 9)
    offer(member, 5_000, "B", 9)
    offer(member, 100_000, "A", 10)
    member.advance(100_000 + T)
    assert downs(member) == [(100_000 + T, "B")]
    assert offer(member, 120_000, "A", 12) == HELD
    assert offer(member, 121_000, "A", 13) == HELD
    assert offer(member, 125_000, "B", 11) == NEW
    assert member.pairs[0].feeds["B"].up
    assert verdicts(member)[-2:] == [("A", 12, NEW, True), ("A", 13, NEW, True)]
    assert offer(member, 125_500, "B", 12) == DUPLICATE
    assert all(verdict != GAP for _, _, verdict, _ in verdicts(member))


def test_loss_just_after_a_join_waits_for_the_other_feed():
    member = rules()
    assert offer(member, 0, "A", 10) == JOIN
    assert member.pairs[0].feeds["B"].up and member.pairs[0].feeds["B"].last is None
    assert offer(member, 2000, "A", 12) == HELD
    assert offer(member, 5000, "B", 10) == DUPLICATE
    assert offer(member, 6000, "B", 11) == NEW
    assert verdicts(member)[-1] == ("A", 12, NEW, True)
    assert downs(member) == []


def test_silence_alone_never_makes_a_feed_down():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    member.advance(10_000_000)
    assert downs(member) == []
    assert offer(member, 10_000_000, "B", 2) == NEW


def test_feed_down_when_it_fails_to_deliver_within_allowance():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    offer(member, 100_000, "A", 2)
    member.advance(100_000 + T)
    assert downs(member) == [(100_000 + T, "B")]
    assert member.pairs[0].feeds["B"].last is None
    # a late copy keeps it down, a number the twin has not delivered brings it up
    assert offer(member, 120_000, "B", 2) == DUPLICATE
    assert not member.pairs[0].feeds["B"].up
    assert offer(member, 121_000, "B", 3) == NEW
    assert member.pairs[0].feeds["B"].up and member.pairs[0].feeds["B"].last == 3


def test_copy_exactly_t_late_is_in_time():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    assert offer(member, 1000, "A", 3) == HELD
    assert offer(member, 1000 + T, "B", 2) == NEW
    assert verdicts(member)[-1] == ("A", 3, NEW, True)
    offer(member, 100_000, "A", 4)
    offer(member, 100_000 + T, "B", 4)
    member.advance(200_000)
    assert downs(member) == []


def test_single_losses_before_a_quiet_spell_leave_the_feed_up():
    member = rules()
    # B leads A by 4.4 us; A loses 22 and 23, then the channel is quiet
    for number in range(15, 24):
        offer(member, number * 1000, "B", number)
        if number < 22:
            offer(member, number * 1000 + 4_400, "A", number)
    member.advance(60_000)
    assert downs(member) == []
    # B loses 24, A's copy comes within the skew
    assert offer(member, 60_000, "B", 25) == HELD
    assert offer(member, 61_400, "A", 24) == NEW
    assert verdicts(member)[-1] == ("B", 25, NEW, True)


def test_feed_that_delivers_a_later_number_stays_up():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    offer(member, 100_000, "A", 2)
    offer(member, 101_000, "A", 3)
    assert offer(member, 103_000, "B", 3) == DUPLICATE
    member.advance(200_000)
    assert downs(member) == []


def test_resend_of_the_twin_asks_for_no_number():
    # B resends 25 to 29 after a quiet spell; A delivered them long before
    member = rules()
    for number in range(20, 30):
        offer(member, number * 1000, "A", number)
        offer(member, number * 1000 + 5, "B", number)
    for index, number in enumerate(range(25, 30)):
        assert offer(member, 100_000 + index * 700, "B", number) == DUPLICATE
    member.advance(200_000)
    assert downs(member) == []


def test_delivery_at_the_twins_own_time_counts_as_before_it():
    # A's 12 and B's 10 are captured at the same time, A's first: B did
    # deliver within the T before A's 12, so it stays up
    member = rules()
    offer(member, 0, "A", 10)
    offer(member, 5_000, "A", 11)
    offer(member, 10_000, "A", 12)
    offer(member, 10_000, "B", 10)
    offer(member, 15_000, "B", 11)
    member.advance(100_000)
    assert downs(member) == []


def test_down_feed_copy_of_a_number_the_twin_lost_is_in_time_while_awaited():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 100_000, "A", 2)
    assert offer(member, 100_500, "A", 4) == HELD
    member.advance(100_000 + T)
    assert downs(member) == [(T, "B")]
    # A never delivered 3 but passed it, and 4 waits for it
    assert offer(member, 105_000, "B", 3) == NEW
    assert member.pairs[0].feeds["B"].up
    assert verdicts(member)[-1] == ("A", 4, NEW, True)
    assert offer(member, 106_000, "B", 4) == DUPLICATE


def test_down_feed_copy_of_a_number_given_up_is_no_return():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 100_000, "A", 2)
    assert offer(member, 100_500, "A", 4) == HELD
    member.advance(100_500 + T)
    assert verdicts(member)[-1] == ("A", 4, GAP, True)
    # 3 was declared lost and A delivered 4 more than T before
    assert offer(member, 111_000, "B", 3) == DUPLICATE
    assert offer(member, 112_000, "B", 4) == DUPLICATE
    assert not member.pairs[0].feeds["B"].up
    assert offer(member, 113_000, "B", 5) == NEW
    assert member.pairs[0].feeds["B"].up


def test_held_numbers_arriving_first_are_applied_in_order():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    assert offer(member, 100, "A", 3) == HELD
    assert offer(member, 200, "A", 4) == HELD
    assert offer(member, 300, "B", 2) == NEW
    assert verdicts(member)[-2:] == [("A", 3, NEW, True), ("A", 4, NEW, True)]
    assert member.pairs[0].expected == 5


def test_resend_of_a_held_number_is_a_copy():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 5, "B", 1)
    assert offer(member, 1000, "A", 3) == HELD
    assert offer(member, 2000, "A", 4) == HELD
    assert offer(member, 3000, "A", 3) == DUPLICATE
    assert offer(member, 4000, "B", 2) == NEW
    assert verdicts(member)[-2:] == [("A", 3, NEW, True), ("A", 4, NEW, True)]


def test_resend_after_a_transmit_reset_is_a_copy():
    member = rules()
    for number in range(20, 30):
        offer(member, number * 1000, "A", number)
        offer(member, number * 1000 + 5, "B", number)
    for index, number in enumerate(range(21, 30)):
        assert offer(member, 40_000 + index * 1000, "A", number) == DUPLICATE


# ============================================================================
# Restarts
# ============================================================================
def offer_sorted(member, arrivals):
    return {(feed, number, time_ns): offer(member, time_ns, feed, number)
            for time_ns, feed, number in sorted(arrivals)}


def test_power_reset_seen_first_on_a_with_b_lagging():
    member = rules()
    arrivals = [(number * 1000 + lag, feed, number) for number in range(100, 110)
                for feed, lag in (("A", 0), ("B", 5_000))]
    arrivals += [(110_000, "A", 0), (111_000, "A", 1), (115_000, "B", 0)]
    results = offer_sorted(member, arrivals)
    assert results[("A", 0, 110_000)] == LOST_RESTART
    # B's datagrams from before the restart are never applied
    assert [results[("B", number, number * 1000 + 5_000)] for number in range(105, 110)] \
        == [BEFORE_RESTART] * 5
    assert results[("A", 1, 111_000)] == NEW
    assert results[("B", 0, 115_000)] == DUPLICATE
    assert not member.pairs[0].feeds["B"].behind


def test_numbers_asked_before_a_restart_lapse_with_it():
    # B's 101 asks the quiet A for it, and A shows a power reset instead
    member = rules()
    offer(member, 0, "A", 100)
    offer(member, 1000, "B", 100)
    offer(member, 100_000, "B", 101)
    assert offer(member, 101_000, "A", 0) == LOST_RESTART
    assert member.pairs[0].feeds["B"].behind
    offer(member, 102_000, "A", 1)
    member.advance(200_000)
    assert downs(member) == []


def test_lost_restart_with_the_twin_down_marks_it_behind():
    member = rules()
    for number in range(100, 105):
        offer(member, number * 1000, "A", number)
    member.advance(120_000)
    assert not member.pairs[0].feeds["B"].up
    assert offer(member, 200_000, "A", 3) == LOST_RESTART
    assert member.pairs[0].feeds["B"].behind
    assert member.pairs[0].feeds["B"].last == 104
    assert offer(member, 201_000, "B", 103) == BEFORE_RESTART


def test_lost_restart_with_a_twin_of_no_l_marks_it_behind():
    # B has been up with no L since the join and lags A by 6 us
    member = rules()
    for number in range(100, 104):
        offer(member, number * 1000 - 100_000, "A", number)
    assert member.pairs[0].feeds["B"].last is None
    assert offer(member, 4_500, "A", 2) == LOST_RESTART
    state = member.pairs[0].feeds["B"]
    assert state.behind and state.last == 103 and not state.own
    assert offer(member, 6_000, "B", 100) == BEFORE_RESTART
    assert offer(member, 9_000, "B", 103) == BEFORE_RESTART
    assert offer(member, 10_500, "B", 2) == DUPLICATE
    assert not state.behind


def test_join_on_a_restart_datagram_marks_the_twin_behind():
    # capture starts between the two copies of a power reset's first
    # datagram; B lags and still delivers the old numbering
    member = rules()
    assert member.offer(0, 0, "A", 0, None, restart=True) == JOIN
    state = member.pairs[0].feeds["B"]
    assert state.behind and state.last == 0 and not state.own
    assert offer(member, 1_000, "A", 1) == NEW
    assert offer(member, 2_000, "B", 7000) == BEFORE_RESTART
    assert offer(member, 3_000, "B", 7001) == BEFORE_RESTART
    assert offer(member, 4_000, "B", 0) == DUPLICATE
    assert not state.behind
    assert offer(member, 5_000, "B", 1) == DUPLICATE
    assert offer(member, 6_000, "B", 2) == NEW


def test_join_on_another_datagram_leaves_the_twin_with_no_l():
    member = rules()
    assert member.offer(0, 0, "A", 0, None, restart=False) == JOIN
    state = member.pairs[0].feeds["B"]
    assert state.up and not state.behind and state.last is None


def test_behind_test_takes_n_more_than_8_below_the_twins_l_at_half_range():
    # B leads and has delivered 2^31, A's 0 shows the restart: 0 is exactly
    # 2^31 below B's L, which the signed difference 0 - 2^31 puts below
    half = 1 << 31
    member = rules()
    for number in range(half - 3, half):
        offer(member, number - half + 10_000, "A", number)
        offer(member, number - half + 10_000, "B", number)
    offer(member, 10_000, "B", half)
    assert offer(member, 10_500, "A", 0) == LOST_RESTART
    assert member.pairs[0].feeds["B"].behind


def test_lost_restart_forgets_delivery_times_requests_and_lag():
    member = rules()
    offer(member, 0, "A", 5)
    offer(member, 3_000, "B", 5)
    assert member.pairs[0].lag == 3_000
    for number in range(6, 23):
        offer(member, 100_000 + number * 100, "A", number)
    # B lost 6 to 22 and goes down; A then shows a power reset
    member.advance(120_000)
    assert not member.pairs[0].feeds["B"].up
    assert offer(member, 200_000, "A", 5) == LOST_RESTART
    pair = member.pairs[0]
    assert pair.lag is None
    assert [(name, number) for _, _, name, number, _ in pair.asks] == [("B", 5)]
    assert pair.feeds["B"].behind
    # B's 6 of the new numbering is in time, although A delivered a 6 long
    # before the reset, and it is applied
    assert offer(member, 201_000, "B", 6) == NEW
    assert pair.feeds["B"].up and not pair.feeds["B"].behind


def test_late_datagrams_of_a_down_feed_behind_a_restart_are_never_applied():
    # B lags by 25 us and is down; its datagrams from before the restart lie
    # more than 8 below the L set from e, which is not its own
    member = rules()
    for number in range(990, 1001):
        offer(member, number * 1000, "A", number)
    member.advance(1_020_000)
    assert not member.pairs[0].feeds["B"].up
    assert offer(member, 1_030_000, "A", 0) == LOST_RESTART
    assert member.pairs[0].feeds["B"].last == 1000 and not member.pairs[0].feeds["B"].own
    assert offer(member, 1_031_000, "B", 976) == BEFORE_RESTART
    assert offer(member, 1_031_500, "A", 1) == NEW
    assert offer(member, 1_032_000, "B", 977) == BEFORE_RESTART
    assert offer(member, 1_033_000, "B", 1000) == BEFORE_RESTART
    assert offer(member, 1_034_000, "B", 1) == DUPLICATE
    assert not member.pairs[0].feeds["B"].behind
    assert all(verdict != LOST_RESTART for _, number, verdict, _ in verdicts(member) if number != 0)


def test_feed_behind_a_restart_changes_over_by_the_other_feeds_number():
    # e = 21, B 5 us late, new 0 to 11 lost on A: A's own L is not passed by
    # 8, so only the other feed's L takes it to the new numbering
    member = rules()
    arrivals = [(number * 1000 + lag, feed, number) for number in range(15, 21)
                for feed, lag in (("A", 0), ("B", 5_000))]
    arrivals += [(30_000 + number * 1000 + 5_000, "B", number) for number in range(0, 16)]
    arrivals += [(30_000 + number * 1000, "A", number) for number in range(12, 16)]
    results = offer_sorted(member, arrivals)
    assert results[("B", 0, 35_000)] == LOST_RESTART
    assert results[("A", 12, 42_000)] == HELD
    assert results[("B", 12, 47_000)] == DUPLICATE
    assert not member.pairs[0].feeds["A"].behind
    assert ("A", 12, NEW, True) in verdicts(member)
    assert [verdict for _, number, verdict, _ in verdicts(member) if verdict in (GAP, LOST_RESTART)] \
        == [LOST_RESTART]


def test_copy_on_an_up_feed_asks_for_nothing():
    # B's lag grows from 5.5 us to 15 us while it keeps delivering, so it
    # stays up. A loses 20, its 21 is the last before a quiet spell, and the
    # gap is declared T after 21. B's copies from 18 on arrive more than T
    # after A's 21, and being copies they ask the quiet A for nothing.
    member = rules()
    arrivals = []
    for number in range(1, 22):
        if number != 20:
            arrivals.append((number * 1000, "A", number))
        arrivals.append((number * 1000 + min(5000 + number * 500, 15000), "B", number))
    results = offer_sorted(member, arrivals)
    member.advance(200_000)
    released = [item for item in member.pairs[0].decisions if item.get("released")]
    assert [(item["sequence"], item["verdict"], item["time_ns"]) for item in released] == [(21, GAP, 21_000 + T)]
    assert results[("B", 20, 35_000)] == DUPLICATE
    assert results[("B", 21, 36_000)] == DUPLICATE
    assert member.pairs[0].feeds["B"].last == 21
    assert downs(member) == []


def test_feed_down_across_the_comparison_range_is_no_power_reset():
    member = rules()
    offer(member, 0, "A", 10)
    offer(member, 5, "B", 10)
    offer(member, 100_000, "A", 11)
    member.advance(120_000)
    assert not member.pairs[0].feeds["B"].up
    number = 11
    for step in range(3):
        number = (number + (1 << 30)) & arbitration.MASK
        assert offer(member, 130_000 + step * 2 * T, "A", number) == HELD
        member.advance(130_000 + step * 2 * T + T)
        assert verdicts(member)[-1] == ("A", number, GAP, True)
    assert offer(member, 200_000, "B", (number + 1) & arbitration.MASK) == NEW
    assert member.pairs[0].feeds["B"].up
    assert all(verdict != LOST_RESTART for _, _, verdict, _ in verdicts(member))


# ============================================================================
# Both feeds down
# ============================================================================
def test_down_feed_returning_alone_joins_the_pair_again():
    # B went down, A's path then fails, and a power reset's first datagrams
    # are lost on both: B's copies of numbers A never delivered ask A for
    # them, so A goes down and the next datagram joins the pair
    member = rules()
    offer(member, 0, "A", 5000)
    offer(member, 300, "B", 5000)
    offer(member, 7_000, "A", 5001)
    offer(member, 7_300, "B", 5001)
    offer(member, 20_700, "A", 5002)
    offer(member, 21_300, "A", 5003)
    member.advance(40_000)
    assert downs(member) == [(30_700, "B")]
    assert offer(member, 1_000_000, "B", 17) == DUPLICATE
    assert offer(member, 1_004_000, "B", 18) == DUPLICATE
    member.advance(1_010_000)
    assert downs(member)[-1] == (1_010_000, "A")
    assert offer(member, 1_012_000, "B", 20) == JOIN
    assert member.pairs[0].expected == 21


def test_late_copies_of_a_down_feed_still_measure_the_lag():
    member = rules()
    offer(member, 0, "A", 1)
    offer(member, 12_000, "B", 1)
    assert not member.pairs[0].feeds["B"].up
    assert member.pairs[0].lag == 12_000
    assert offer(member, 20_000, "A", 2) == NEW
    assert offer(member, 33_000, "B", 2) == DUPLICATE
    assert member.pairs[0].lag == 13_000
    # nor does a copy of a number A delivered ask A for it
    member.advance(100_000)
    assert [feed for _, feed in downs(member)] == ["B"]


def test_signed_difference():
    assert signed(0, 0xFFFFFFFF) == 1
    assert signed(0xFFFFFFFF, 0) == -1
    assert signed(5, 3) == 2


# ============================================================================
# Snapshot rules
# ============================================================================
def snapshot_member():
    return rules(position=lambda item: item)


def test_snapshot_within_w_of_a_gap_is_discarded_and_after_it_usable():
    member = snapshot_member()
    offer(member, 0, "A", 1, item=None)
    offer(member, 1, "B", 1)
    offer(member, 0, "A", 7, pair=3, item=None)
    offer(member, 2, "B", 7, pair=3)
    offer(member, 1000, "A", 3)                     # gap once B passes 2
    offer(member, 1001, "B", 3)
    offer(member, 30_000, "A", 8, pair=3, item=(0, 5))
    offer(member, 30_001, "B", 8, pair=3, item=(0, 5))
    offer(member, 50_000, "A", 9, pair=3, item=(0, 6))
    judged = {item.instrument: item for item in member.judgements}
    assert not judged[5].usable and judged[5].reason == "window"
    assert judged[6].usable


def test_snapshot_from_the_later_feed_is_timed_less_its_lag():
    member = snapshot_member()
    offer(member, 0, "A", 1)
    offer(member, 1, "B", 1)
    # snapshot pair with B 8 us late, lag measured on datagram 7
    offer(member, 0, "A", 7, pair=3)
    offer(member, 8_000, "B", 7, pair=3)
    offer(member, 20_000, "A", 3)                   # gap on channel 0 at 20 us
    offer(member, 20_001, "B", 3)
    # A loses 8, sent at 55 us: inside W after the gap by its corrected time only
    assert offer(member, 56_000, "A", 9, pair=3, item=(0, 2)) == HELD
    offer(member, 63_000, "B", 8, pair=3, item=(0, 1))
    judged = {item.instrument: item for item in member.judgements}
    assert not judged[1].usable and judged[1].reason == "window" and judged[1].lag_decides
    assert judged[1].arrival.corrected == 55_000
    assert not judged[2].usable and not judged[2].lag_decides


def test_snapshot_of_unmeasured_lag_is_taken_t_early():
    member = snapshot_member()
    offer(member, 0, "A", 1)
    offer(member, 5_000, "A", 4, pair=3, item=(0, 3))
    assert member.judgements[0].arrival.corrected == 5_000 - T


def test_event_declared_while_a_snapshot_is_held_discards_it():
    member = snapshot_member()
    offer(member, 0, "A", 1)
    offer(member, 1, "B", 1)
    offer(member, 100_000, "A", 7, pair=3)
    offer(member, 100_001, "B", 7, pair=3)
    assert offer(member, 200_000, "A", 9, pair=3, item=(0, 4)) == HELD
    offer(member, 201_000, "A", 5)                  # gap on channel 0 while 9 waits
    offer(member, 201_001, "B", 5)
    member.advance(200_000 + T)
    judged = member.judgements[-1]
    assert judged.instrument == 4 and not judged.usable and judged.reason == "event while held"


def test_snapshot_before_the_channel_join_is_discarded():
    member = snapshot_member()
    offer(member, 0, "A", 7, pair=3, item=(0, 2))
    assert member.judgements[0].reason == "before join"
