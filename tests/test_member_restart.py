# ============================================================================
# test_member_restart.py : member restarts, gaps and lowered resyncs
# ============================================================================

import pytest

from mdp.capture import read_capture, write_pcap
from mdp.decoder import decode_payload
from mdp.encoder import Datagram
from mdp.frames import default_ports, feed_frame
from mdp.member import GOOD, QUARANTINED, UNKNOWN, RecoveringMember, decode_pair, feed_datagrams
from mdp.templates import by_name, default_templates

# entry builders shared with the member tests
from test_member import all_quarantined, resync, snapshot_entry, start_of_day, status, update

TEMPLATES = by_name(default_templates())
MASK = 0xFFFFFFFF

W = 40_800
T = 10_000

# The snapshot pair is fed on A alone, so its lag is never measured and every
# snapshot is timed T early. USABLE after a window event is the first capture
# time at which a snapshot is used.
USABLE = W + T + 1

BID, ASK = 0, 1
NEW, CHANGE, DELETE = 0, 1, 2
STATUS_RESYNCED, STATUS_ALL_QUARANTINED, STATUS_START_OF_DAY = 2, 3, 4

COPY = "duplicate"
GAP = "gap"
LOST_RESTART = "lost_restart"

# The arbiter may name a restart datagram taken at d = 0 "restart". Its verdict
# in the arbitration table is new, so both names are accepted there.
TAKEN = ("new", "restart")


# ============================================================================
# Entries and datagrams
# ============================================================================

def encode(sequence, *groups):
    datagram = Datagram(sequence & MASK)
    for group in groups:
        for name, values in group:
            datagram.add(TEMPLATES[name], values)
    return datagram.close()


def payload(sequence, *groups):
    return decode_payload(encode(sequence, *groups))


# ============================================================================
# Member fed by hand
# ============================================================================

class Member:
    """Member of channel 0 and the snapshot pair, one datagram at a time."""

    def __init__(self, channel=0):
        self.member = RecoveringMember()
        self.channel = channel

    def send(self, time_ns, sequence, *groups, feed="A"):
        data = payload(sequence, *groups)
        return self.member.channel_datagram(self.channel, time_ns, data, feed)

    def send_both(self, time_ns, sequence, *groups):
        return [self.send(time_ns, sequence, *groups, feed="A"),
                self.send(time_ns + 8, sequence, *groups, feed="B")]

    def snapshot(self, time_ns, sequence, instrument, iseq, bids=(), asks=(), code=0):
        data = payload(sequence, snapshot_entry(self.channel, instrument, iseq, bids, asks,
                                                code))
        return self.member.snapshot_datagram(time_ns, data, "A")

    def mark(self, time_ns, sequence):
        return self.member.snapshot_datagram(time_ns, payload(sequence, all_quarantined()), "A")

    def state(self, instrument):
        return self.member.state(self.channel, instrument)

    def book(self, instrument):
        bids, asks, iseq = self.member.book(self.channel, instrument)
        return [tuple(level) for level in bids], [tuple(level) for level in asks], iseq

    def held(self):
        return self.member.held(self.channel)


OLD_BOOK = ([(1000, 5)], [(1010, 6)], 2)


def known_member(expected, time_ns=1_000):
    """Member whose next number is expected, with 7 good at OLD_BOOK and 9 unknown.

    The start of day comes three datagrams earlier, and an update of 9 at 5
    breaks the one-step rule, so one entry is held.
    """
    member = Member()
    assert member.send(time_ns, expected - 3, start_of_day()) == "join"
    member.send(time_ns + 1_000, expected - 2, update(7, 1, BID, 1, 1000, 5), update(9, 5))
    member.send(time_ns + 2_000, expected - 1, update(7, 2, ASK, 1, 1010, 6))
    assert (member.state(7), member.book(7)) == (GOOD, OLD_BOOK)
    assert (member.state(9), member.state(8), member.held()) == (UNKNOWN, GOOD, 1)
    return member


def late_member(sequence=100, time_ns=1_000):
    """Member that joined on a datagram of instrument 200, whose entry is held."""
    member = Member()
    assert member.send(time_ns, sequence, update(200, 1)) == "join"
    assert member.held() == 1
    return member


def signed(difference):
    return ((difference + (1 << 31)) & MASK) - (1 << 31)


def reference_verdicts(expected, numbers):
    """Verdicts of the arbitration table for numbers taken in order on A and B.

    L_A starts at expected - 1. A number more than 8 below L_A is a lost
    restart, one below e otherwise a copy, and one above e a gap, because it
    is lost on both feeds. Its A copy is held, since B is down, and B's copy
    passes e and declares the gap.
    """
    last = (expected - 1) & MASK
    verdicts = []
    for number in numbers:
        difference = signed(number - expected)
        if signed(number - last) < -8:
            verdict = LOST_RESTART
        elif difference < 0:
            verdict = COPY
        elif difference == 0:
            verdict = "new"
        else:
            verdict = GAP
        if verdict != COPY:
            expected, last = (number + 1) & MASK, number
        verdicts.append(verdict)
    return verdicts


def normal(verdict):
    return "new" if verdict in TAKEN else verdict


# ============================================================================
# Transmit reset during a channel reset's flush
# ============================================================================

@pytest.mark.parametrize("seen_on", ["B", "A", "neither"])
def test_transmit_reset_during_a_flush_shows_a_gap(seen_on):
    """Functional Specification, sections 5.3, 8.3 and 10.3.

    Datagram k (503) leaves whole on one port or none, k+1 and k+2 are
    retired unsent and keep their numbers, and the restart datagram goes out
    under k+3. The member must see a gap, make every instrument unknown and
    never keep 7 good without the updates of k+1 and k+2.
    """
    member = Member()
    member.send_both(1_000, 500, start_of_day())
    member.send_both(2_000, 501, update(7, 1, BID, 1, 1000, 5), update(8, 1, ASK, 1, 2000, 1))
    member.send_both(3_000, 502, update(7, 2, ASK, 1, 1010, 6))

    # k on one port only
    if seen_on != "neither":
        verdict = member.send(4_000, 503, update(7, 3, BID, 2, 990, 1), feed=seen_on)
        assert verdict == "new"
        assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 5), (990, 1)],
                                                            [(1010, 6)], 3))

    # restart under k+3, held on A until B passes the missing numbers
    restart_time = 10_000
    verdicts = member.send_both(restart_time, 506, all_quarantined())
    assert verdicts == ["held", COPY]
    expected = 503 if seen_on == "neither" else 504
    assert (restart_time + 8, GAP, 506, expected) in member.member.arbiter(0).log
    assert [member.state(number) for number in (0, 7, 8, 255)] == [UNKNOWN] * 4
    assert member.held() == 0

    # a snapshot inside the window of the restart is not used
    member.snapshot(restart_time + USABLE - 1, 900, 7, 3, [(1000, 5), (990, 1)], [(1010, 6)])
    assert member.state(7) == UNKNOWN
    member.snapshot(restart_time + USABLE, 901, 8, 1, [], [(2000, 1)], code=1)
    assert (member.state(8), member.book(8)) == (QUARANTINED, ([], [(2000, 1)], 1))

    # 7 comes back only by its resync
    member.send_both(restart_time + USABLE + 5_000, 507, resync(7, 20, [(950, 1)], [(960, 2)]))
    assert (member.state(7), member.book(7)) == (GOOD, ([(950, 1)], [(960, 2)], 20))


def test_transmit_reset_during_a_flush_from_captures(tmp_path):
    """Functional Specification, sections 6.4, 10.2 and 10.3.

    The frame of k (503) is cut on port A at its last FCS byte and whole on
    port B. The cut frame is never taken, B's copy is, and the restart under
    k+3 shows a gap. Snapshots follow the window after the restart.
    """
    ports = default_ports()
    channel = [(1_000, encode(500, start_of_day())),
               (2_000, encode(501, update(7, 1, BID, 1, 1000, 5), update(8, 1))),
               (3_000, encode(502, update(7, 2, ASK, 1, 1010, 6))),
               (4_000, encode(503, update(7, 3, BID, 2, 990, 1))),
               (10_000, encode(506, all_quarantined()))]
    # 901 follows B's copy of 900, which measures the snapshot pair's lag
    snapshots = [(10_000 + W - 1, encode(900, snapshot_entry(0, 7, 3, [(1000, 5), (990, 1)],
                                                             [(1010, 6)]))),
                 (10_000 + W + 8, encode(901, snapshot_entry(0, 8, 1, [(1000, 10)], code=1)))]

    captures = {}
    for name, items in (("A0", channel), ("B0", channel), ("A3", snapshots), ("B3", snapshots)):
        skew = 8 if name.startswith("B") else 0
        frames = []
        for time, data in items:
            frame = feed_frame(data, ports[name], preamble=False)
            if name == "A0" and time == 4_000:
                frame = frame[:-1]
            frames.append((time + skew, frame))
        captures[name] = str(tmp_path / ("%s.pcap" % name))
        write_pcap(captures[name], frames)

    # the cut frame is dropped as damaged
    counts = {}
    taken = feed_datagrams(read_capture(captures["A0"]), 0, counts)
    assert [item.sequence for _, item in taken] == [500, 501, 502, 506]
    assert counts["damaged"] == 1

    member = decode_pair(captures["A0"], captures["B0"], captures["A3"], captures["B3"],
                         channel=0)
    assert [member.state(0, number) for number in (0, 7, 255)] == [UNKNOWN] * 3
    assert member.state(0, 8) == QUARANTINED
    assert [item[1] for item in member.log].count(GAP) == 1


# ============================================================================
# Snapshot window
# ============================================================================

def window_after_join():
    return late_member(time_ns=1_000), 1_000


def window_after_gap():
    """101 lost on both feeds, B down, and the gap declared T after 102 arrived."""
    member = late_member(100)
    assert member.send(200_000, 102, update(201, 1)) == "held"
    member.member.advance(200_000 + T - 1)
    assert member.member.arbiter(0).counts[GAP] == 0
    member.member.advance(200_000 + T)
    assert (200_000 + T, GAP, 102, 101) in member.member.arbiter(0).log
    return member, 200_000


def window_after_lost_restart():
    member = late_member(100)
    assert member.send(200_000, 50, update(201, 1)) == LOST_RESTART
    return member, 200_000


def window_after_restart():
    member = late_member(100)
    assert member.send(200_000, 101, all_quarantined()) in TAKEN
    return member, 200_000


def window_after_start_of_day():
    member = late_member(100)
    assert member.send(200_000, 101, start_of_day()) == "new"

    # 7 breaks the one-step rule after the start of day
    member.send(201_000, 102, update(7, 5, BID, 2, 990, 1))
    assert member.state(7) == UNKNOWN
    return member, 200_000


WINDOW_EVENTS = {"join": window_after_join, "gap": window_after_gap,
                 "lost_restart": window_after_lost_restart, "restart": window_after_restart,
                 "start_of_day": window_after_start_of_day}


@pytest.mark.parametrize("event", list(WINDOW_EVENTS))
def test_snapshot_window_on_both_sides_of_w(event):
    """Functional Specification, sections 10.4 and 10.6.

    A Snapshot entry whose time is W (40,800 ns) or less after the first
    datagram taken, a gap, a lost restart, an all-quarantined or a
    start-of-day entry on its channel is discarded, and one timed later is
    loaded into the unknown instrument. The snapshots here come on A alone,
    so their lag is not measured and they are timed T (10 us) early. A gap
    declared when T expired has the time of the held datagram that showed
    it, not that of its declaration.
    """
    member, event_time = WINDOW_EVENTS[event]()
    assert member.state(7) == UNKNOWN

    member.snapshot(event_time + USABLE - 1, 900, 7, 5, [(1000, 1)], [(1010, 2)])
    assert member.state(7) == UNKNOWN

    member.snapshot(event_time + USABLE, 901, 7, 5, [(1000, 1)], [(1010, 2)])
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [(1010, 2)], 5))


def test_snapshot_window_runs_from_the_latest_event():
    """Functional Specification, sections 10.2 and 10.4: each listed datagram
    opens its own window. B never delivers and is down, so 105 is held and
    the gap is declared when T has passed since it arrived."""
    member = late_member(100, time_ns=1_000)
    gap_time = 1_000 + W // 2
    assert member.send(gap_time, 105, update(201, 1)) == "held"
    member.member.advance(gap_time + T)
    assert (gap_time + T, GAP, 105, 101) in member.member.arbiter(0).log

    member.snapshot(1_000 + USABLE, 900, 7, 5, [(1000, 1)])
    assert member.state(7) == UNKNOWN
    member.snapshot(gap_time + USABLE, 901, 7, 5, [(1000, 1)])
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))


@pytest.mark.parametrize("delay", [W - 1, W + 74_000])
def test_snapshot_older_than_a_lowered_resync_is_not_applied(delay):
    """Functional Specification, sections 10.1 and 10.4.

    Instrument 7 is captured at S = 100, then resynced at 50 and updated to
    60. The old snapshot arrives inside or long after W. The instrument is
    known from the batch, so the snapshot is not applied.
    """
    member = late_member(100)
    resync_time = 2_000
    member.send(resync_time, 101, resync(7, 50, [(900, 1)], [(910, 2)]))
    assert (member.state(7), member.book(7)) == (GOOD, ([(900, 1)], [(910, 2)], 50))
    for index, iseq in enumerate(range(51, 61)):
        member.send(3_000 + 1_000 * index, 102 + index, update(7, iseq, BID, 1, 900, iseq, CHANGE))
    after = ([(900, 60)], [(910, 2)], 60)
    assert (member.state(7), member.book(7)) == (GOOD, after)

    member.snapshot(resync_time + delay, 900, 7, 100, [(1000, 5)], [(1010, 6)])
    assert (member.state(7), member.book(7)) == (GOOD, after)


def test_snapshot_pair_gap_opens_no_channel_window():
    """Functional Specification, sections 10.2 and 10.4.

    A gap on the snapshot pair loses only the snapshots that it carried. It
    is not a datagram of the channel pair, so the snapshot that shows it is
    used. SB never delivers, so it is down T after the snapshot pair's join.
    950 is held, and it is declared a gap and loaded when T has passed since
    it arrived.
    """
    member = late_member(100, time_ns=1_000)
    member.snapshot(1_000 + USABLE, 900, 8, 3)
    assert member.state(8) == GOOD
    arrival = 1_000 + USABLE + T + 1_000
    assert member.member.snapshot_datagram(arrival,
                                           payload(950, snapshot_entry(0, 7, 5, [(1000, 1)])),
                                           "A") == "held"
    member.member.advance(arrival + T - 1)
    assert member.state(7) == UNKNOWN
    member.member.advance(arrival + T)
    assert (arrival + T, GAP, 950, 901) in member.member.arbiter(3).log
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))


# ============================================================================
# Resync batches as a base
# ============================================================================

def test_late_joiner_held_updates_before_a_lowered_resync():
    """Functional Specification, sections 10.1 and 10.3.

    A late joiner holds updates 51 to 60 of 7. A resync batch at 40 then
    makes 7 good at once with the batch's book and discards the held
    updates. Updates 41 and 42 follow, and a later snapshot at 42 is not
    applied.
    """
    member = late_member(100)
    member.send(2_000, 101, *[update(7, iseq, BID, 1, 1000 + iseq, 1) for iseq in range(51, 56)],
                update(8, 3))
    member.send(3_000, 102, *[update(7, iseq, BID, 1, 1000 + iseq, 1) for iseq in range(56, 61)])
    assert (member.state(7), member.held()) == (UNKNOWN, 12)

    member.send(4_000, 103, resync(7, 40, [(900, 1)], [(910, 2)]))
    assert (member.state(7), member.book(7)) == (GOOD, ([(900, 1)], [(910, 2)], 40))
    assert (member.state(8), member.held()) == (UNKNOWN, 2)

    member.send(5_000, 104, update(7, 41, BID, 2, 890, 3), update(7, 42, ASK, 2, 920, 4))
    final = ([(900, 1), (890, 3)], [(910, 2), (920, 4)], 42)
    assert (member.state(7), member.book(7)) == (GOOD, final)

    member.snapshot(1_000 + W + 10_000, 900, 7, 42, [(800, 8)], [])
    assert (member.state(7), member.book(7)) == (GOOD, final)
    member.send(1_000 + W + 11_000, 105, update(7, 43, BID, 1, 0, 0, DELETE))
    assert member.book(7) == ([(890, 3)], [(910, 2), (920, 4)], 43)


@pytest.mark.parametrize("bids, asks", [(((900, 1), (899, 2)), ((910, 3),)), ((), ())],
                         ids=["levels", "empty"])
def test_resync_batch_of_an_unknown_instrument_with_nothing_held(bids, asks):
    """Functional Specification, section 10.1.

    A complete batch makes an unknown instrument good with nothing held for it.
    """
    member = late_member(100)
    assert member.held() == 1
    member.send(2_000, 101, resync(7, 40, bids, asks))
    assert (member.state(7), member.book(7)) == (GOOD, (list(bids), list(asks), 40))
    assert member.held() == 1
    member.send(3_000, 102, update(7, 41, ASK, 2, 920, 4))
    assert (member.state(7), member.book(7)) == (GOOD, (list(bids), list(asks) + [(920, 4)], 41))


def test_lowered_resync_after_a_loaded_snapshot():
    """Functional Specification, section 10.1.

    A snapshot at S = 100 is loaded into unknown 7, then a resync batch at 50
    and updates 51 to 53 arrive. The batch is applied whatever its q, so 7
    is good with the batch's book and the updates at N = 53.
    """
    member = late_member(100, time_ns=1_000)
    member.snapshot(1_000 + USABLE, 900, 7, 100, [(1000, 5)], [(1010, 6)])
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 5)], [(1010, 6)], 100))

    member.send(1_000 + USABLE + 1_000, 101, resync(7, 50, [(900, 1), (890, 2)], [(910, 3)]))
    assert (member.state(7), member.book(7)) == (GOOD, ([(900, 1), (890, 2)], [(910, 3)], 50))
    member.send(1_000 + USABLE + 2_000, 102, update(7, 51, BID, 1, 901, 4),
                update(7, 52, ASK, 1, 0, 0, DELETE), update(7, 53, BID, 2, 900, 7, CHANGE))
    assert (member.state(7), member.book(7)) == (GOOD, ([(901, 4), (900, 7), (890, 2)], [], 53))


SNAPSHOT_BOOK = ([(905, 2), (900, 4)], [(910, 1), (915, 3)], 100)


@pytest.mark.parametrize("order", ["snapshot_first", "batch_first"])
def test_batch_older_than_a_snapshot_ends_at_the_snapshot_book(order):
    """Functional Specification, sections 10.1, 10.3 and 10.4.

    The publisher resyncs 7 at 97 and updates it to 100, where the snapshot
    is captured. Whether the snapshot is loaded before the batch arrives or
    the batch comes first, the book ends equal to the snapshot's. A batch
    that comes first is not held for the snapshot, so 7 is good at 100
    before the snapshot arrives.
    """
    member = late_member(100, time_ns=1_000)
    channel = [resync(7, 97, [(900, 1)], [(910, 1)]),
               update(7, 98, BID, 1, 905, 2),
               update(7, 99, ASK, 2, 915, 3),
               update(7, 100, BID, 2, 900, 4, CHANGE)]
    time = 1_000 + USABLE + 1_000
    if order == "snapshot_first":
        member.snapshot(1_000 + USABLE, 900, 7, 100, SNAPSHOT_BOOK[0], SNAPSHOT_BOOK[1])
        assert (member.state(7), member.book(7)) == (GOOD, SNAPSHOT_BOOK)
    for index, entries in enumerate(channel):
        member.send(time + 1_000 * index, 101 + index, entries)
    assert (member.state(7), member.book(7)) == (GOOD, SNAPSHOT_BOOK)
    if order == "batch_first":
        member.snapshot(time + 10_000, 900, 7, 100, SNAPSHOT_BOOK[0], SNAPSHOT_BOOK[1])
        assert (member.state(7), member.book(7)) == (GOOD, SNAPSHOT_BOOK)

    member.send(time + 20_000, 105, update(7, 101, ASK, 1, 0, 0, DELETE))
    assert member.book(7) == (SNAPSHOT_BOOK[0], [(915, 3)], 101)


SPLIT_BIDS = [(990, 1), (989, 2), (988, 3)]
SPLIT_ASKS = [(1020 + index, index + 1) for index in range(8)]


def split_batch_datagrams():
    """Datagram k of 64 entries ending inside a resync of 7 at 40, and k+1."""
    batch = resync(7, 40, SPLIT_BIDS, SPLIT_ASKS)
    opening = [entry for index in range(55) for entry in update(20 + index, 1)]
    first = opening + batch[:9]
    second = batch[9:] + update(7, 41, BID, 4, 980, 2)
    assert (len(first), len(second)) == (64, 4)
    return first, second


@pytest.mark.parametrize("base", ["known", "unknown"])
def test_split_resync_batch_with_its_second_datagram_lost(base):
    """Functional Specification, sections 10.1 and 10.3.

    The 64th entry closes datagram k inside a resync batch, and k+1 is lost
    on both feeds. B never delivers and is down, so k+2 is held, and the
    gap is declared when T has passed since it arrived. The batch is not
    complete, is not applied, and the gap makes 7 unknown.
    """
    member = known_member(300) if base == "known" else late_member(299)
    first, second = split_batch_datagrams()
    before = (member.state(7), member.book(7) if base == "known" else None)
    assert member.send(10_000, 300, first) == "new"

    # the batch is still open at the end of k
    assert (member.state(7), member.book(7) if base == "known" else None) == before

    assert member.send(12_000, 302, update(20, 2)) == "held"
    member.member.advance(12_000 + T - 1)
    assert (member.state(7), member.book(7) if base == "known" else None) == before
    member.member.advance(12_000 + T)
    assert (12_000 + T, GAP, 302, 301) in member.member.arbiter(0).log
    assert [member.state(number) for number in (7, 20, 74)] == [UNKNOWN] * 3
    assert member.held() == 1


def test_split_resync_batch_with_both_datagrams():
    """Functional Specification, section 10.1: a batch cut by the 64th entry goes on in k+1."""
    member = late_member(299)
    first, second = split_batch_datagrams()
    member.send(10_000, 300, first)
    member.send(11_000, 301, second)
    assert (member.state(7), member.book(7)) == (GOOD, (SPLIT_BIDS + [(980, 2)], SPLIT_ASKS, 41))


# ============================================================================
# Power reset
# ============================================================================

def power_reset(expected, first):
    """Member of known_member(expected) given restart datagrams first to 16, then 17.

    Every restart datagram goes out on A and B. Datagram 17 carries a resync
    of 9 at 5. Returns the member and the verdicts of the A copies.
    """
    member = known_member(expected)
    verdicts = []
    time = 100_000
    for number in range(first, 17):
        verdicts.append(member.send_both(time, number, all_quarantined())[0])
        time += 1_000
    verdicts.append(member.send_both(time, 17, resync(9, 5, [(700, 1)]))[0])
    return member, verdicts


def test_power_reset_with_expected_5():
    """Functional Specification, section 10.2.

    A member that expects 5 discards restart datagrams 0 to 4 as copies and
    takes 5 as new and as a restart, so good instruments become quarantined
    with no gap.
    """
    member, verdicts = power_reset(5, 0)
    assert verdicts[:5] == [COPY] * 5
    assert verdicts[5] in TAKEN
    assert [normal(verdict) for verdict in verdicts[6:]] == ["new"] * 12
    assert (member.state(7), member.book(7)) == (QUARANTINED, OLD_BOOK)
    assert member.state(8) == QUARANTINED
    assert (member.state(9), member.book(9)) == (GOOD, ([(700, 1)], [], 5))


def test_power_reset_with_expected_40():
    """Functional Specification, section 10.2.

    A member that expects 40 takes restart datagram 0 as a lost restart and
    a gap, so every instrument becomes unknown. Datagrams 1 to 16 are new.
    """
    member, verdicts = power_reset(40, 0)
    assert verdicts[0] == LOST_RESTART
    assert [normal(verdict) for verdict in verdicts[1:]] == ["new"] * 17
    assert [member.state(number) for number in (0, 7, 8)] == [UNKNOWN] * 3
    assert member.state(9) == GOOD
    assert member.held() == 0


@pytest.mark.parametrize("expected, first", [
    (5, 3), (5, 5), (5, 6), (5, 17), (8, 0), (9, 0), (17, 0), (17, 7), (20, 10),
    (40, 1), (40, 9), (40, 16), (40, 17)])
def test_power_reset_with_first_restart_datagrams_lost(expected, first):
    """Functional Specification, section 10.2.

    Restart datagrams 0 to first - 1 are lost on both feeds. Each verdict
    follows the arbitration table, and 7 ends quarantined when a restart
    datagram is taken as new and unknown after a gap or a lost restart. It
    is never left good. B is down before the power reset, so the A copy of a
    gap is held, and B's copy 8 ns later, which passes the missing number,
    declares the gap.
    """
    member, verdicts = power_reset(expected, first)
    numbers = list(range(first, 18))
    reference = reference_verdicts(expected, numbers)
    assert [normal(verdict) for verdict in verdicts] == \
        ["held" if verdict == GAP else verdict for verdict in reference]
    gaps = [(time, number) for time, verdict, number, _ in member.member.arbiter(0).log
            if verdict == GAP]
    assert gaps == [(100_000 + 1_000 * index + 8, number)
                    for index, (number, verdict) in enumerate(zip(numbers, reference))
                    if verdict == GAP]

    broken = GAP in reference or LOST_RESTART in reference
    assert broken or "new" in reference[:-1]
    assert member.state(7) == (UNKNOWN if broken else QUARANTINED)
    assert member.state(9) == GOOD


@pytest.mark.parametrize("expected", [18, 20])
def test_listed_residual_power_reset_missed_when_datagrams_0_to_e_minus_10_lost(expected):
    """Functional Specification, section 10.2, the listed residual case.

    This test documents the residual that the specification states, not a
    safe outcome. A member expects e, so L_A is e - 1, and the new datagrams
    0 to L_A - 9 are all lost on both feeds after a power reset. The rest of
    the restart datagrams and the new datagrams up to e - 1 fall inside the
    copy window and are discarded, and number e is applied to the old books,
    which stay good while they differ from the publisher's.
    """
    member = known_member(expected)
    new_day = {17: start_of_day(), 18: update(7, 1, BID, 1, 500, 1),
               19: update(7, 2, ASK, 1, 510, 1), 20: update(7, 3, BID, 2, 490, 1)}
    verdicts = []
    time = 100_000
    for number in range(expected - 9, 21):
        entries = new_day.get(number, all_quarantined())
        verdicts.append(member.send_both(time, number, entries)[0])
        time += 1_000

    assert verdicts[:9] == [COPY] * 9
    assert [normal(verdict) for verdict in verdicts[9:]] == ["new"] * (21 - expected)
    assert member.state(7) == GOOD
    assert member.book(7) == ([(1000, 5), (490, 1)], [(1010, 6)], 3)
    assert member.book(7) != ([(500, 1), (490, 1)], [(510, 1)], 3)


# ============================================================================
# Restart mark of the snapshot pair
# ============================================================================

def test_restart_mark_at_a_nonzero_number():
    """Functional Specification, sections 5.5 and 10.2.

    After a host core reset the restart mark goes out under the pair's next
    number (1234). It is taken as the restart mark, changes no book and does
    not stop the decoder, and the next snapshot is used as usual.
    """
    member = late_member(100, time_ns=1_000)
    member.snapshot(1_000 + USABLE, 1233, 7, 5, [(1000, 1)])
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))
    member.send(1_000 + USABLE + 500, 101, update(8, 3))
    assert member.held() == 2

    assert member.mark(1_000 + USABLE + 1_000, 1234) in TAKEN
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))
    assert (member.state(8), member.held()) == (UNKNOWN, 2)

    member.snapshot(1_000 + USABLE + 2_000, 1235, 8, 3, [(500, 1)])
    assert (member.state(8), member.book(8)) == (GOOD, ([(500, 1)], [], 3))


def test_restart_mark_first_on_the_snapshot_pair():
    """Functional Specification, sections 5.5 and 10.2: a mark at 1234 as the first datagram."""
    member = late_member(100, time_ns=1_000)
    assert member.mark(2_000, 1234) == "join"
    member.snapshot(1_000 + USABLE, 1235, 7, 5, [(1000, 1)])
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))


def test_restart_mark_after_a_gap_on_the_snapshot_pair():
    """Functional Specification, section 10.2: a mark that shows a gap loses
    only snapshots. SB never delivers, so it is down T after the snapshot
    pair's join, the mark is held, and it is declared a gap when T has
    passed since it arrived."""
    member = late_member(100, time_ns=1_000)
    member.snapshot(1_000 + USABLE, 1233, 7, 5, [(1000, 1)])
    arrival = 1_000 + USABLE + T + 1_000
    assert member.mark(arrival, 2000) == "held"
    member.member.advance(arrival + T)
    assert (arrival + T, GAP, 2000, 1234) in member.member.arbiter(3).log
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))
    member.snapshot(arrival + T + 1_000, 2001, 8, 3, [(500, 1)])
    assert (member.state(8), member.book(8)) == (GOOD, ([(500, 1)], [], 3))


def test_power_reset_restart_marks_on_the_snapshot_pair():
    """Functional Specification, sections 5.5 and 10.2.

    A pair 3 that expects 3000 takes mark 0 as a lost restart and marks 1 to
    16 as new. None changes a book, and snapshot 17 is used.
    """
    member = late_member(100, time_ns=1_000)
    member.snapshot(1_000 + USABLE, 2999, 7, 5, [(1000, 1)])
    verdicts = [member.mark(1_000 + USABLE + 1_000 * (1 + number), number)
                for number in range(17)]
    assert verdicts[0] == LOST_RESTART
    assert [normal(verdict) for verdict in verdicts[1:]] == ["new"] * 16
    assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 1)], [], 5))
    member.snapshot(1_000 + USABLE + 20_000, 17, 8, 3, [(500, 1)])
    assert (member.state(8), member.book(8)) == (GOOD, ([(500, 1)], [], 3))


# ============================================================================
# Channel reset close to the previous restart
# ============================================================================

@pytest.mark.parametrize("between", [0, 1, 4, 7])
def test_channel_reset_soon_after_a_restart_with_its_restart_lost(between):
    """Functional Specification, sections 5.3, 10.2 and 10.3.

    A second channel reset follows the first restart datagram after between
    datagrams, and its restart datagram is lost on both feeds. The numbers
    keep counting, so the next datagram shows a gap and every instrument
    becomes unknown.
    """
    member = known_member(302)
    assert member.send_both(10_000, 302, all_quarantined())[0] in TAKEN
    assert member.state(7) == QUARANTINED
    for index in range(between):
        member.send_both(11_000 + 1_000 * index, 303 + index,
                         resync(7 if index == 0 else 30 + index, 3, [(900, 1)]))
    if between:
        assert member.state(7) == GOOD

    # second restart under 303 + between, lost on both feeds
    verdicts = member.send_both(50_000, 304 + between, resync(9, 6, [(700, 1)]))
    assert verdicts == ["held", COPY]
    assert (50_008, GAP, 304 + between, 303 + between) in member.member.arbiter(0).log
    assert [member.state(number) for number in (7, 8, 31, 255)] == [UNKNOWN] * 4
    assert (member.state(9), member.book(9)) == (GOOD, ([(700, 1)], [], 6))
    assert member.held() == 0


# ============================================================================
# Restart recognized by its content
# ============================================================================

@pytest.mark.parametrize("number", [0, 777, 0x7FFFFFFF, MASK])
def test_restart_datagram_at_any_number(number):
    """Functional Specification, sections 6.4, 10.2 and 10.5.

    A channel datagram whose only entry is the all-quarantined status entry,
    taken as new under any number, makes every good instrument quarantined,
    keeps unknown ones unknown, discards the held entries and opens the
    snapshot window.
    """
    member = known_member(number)
    restart_time = 100_000
    assert member.send(restart_time, number, all_quarantined()) in TAKEN
    assert (member.state(7), member.book(7)) == (QUARANTINED, OLD_BOOK)
    assert [member.state(instrument) for instrument in (0, 8, 255)] == [QUARANTINED] * 3
    assert (member.state(9), member.held()) == (UNKNOWN, 0)

    member.snapshot(restart_time + USABLE - 1, 900, 9, 5, [(1000, 1)])
    assert member.state(9) == UNKNOWN
    member.snapshot(restart_time + USABLE, 901, 9, 5, [(1000, 1)])
    assert (member.state(9), member.book(9)) == (GOOD, ([(1000, 1)], [], 5))


def test_restart_datagram_after_a_gap():
    """Functional Specification, sections 10.3 and 10.5.

    A restart datagram that shows a gap leaves every instrument unknown. B
    never delivers and is down, so the restart datagram is held, and the gap
    is declared when T has passed since it arrived.
    """
    member = known_member(777)
    assert member.send(100_000, 780, all_quarantined()) == "held"
    member.member.advance(100_000 + T - 1)
    assert (member.state(7), member.book(7), member.state(8)) == (GOOD, OLD_BOOK, GOOD)
    assert member.held() == 1
    member.member.advance(100_000 + T)
    assert (100_000 + T, GAP, 780, 777) in member.member.arbiter(0).log
    assert [member.state(number) for number in (0, 7, 8, 9)] == [UNKNOWN] * 4
    assert member.held() == 0


def test_all_quarantined_entry_with_other_entries_is_not_a_restart_datagram():
    """Functional Specification, sections 6.4, 10.1 and 10.2.

    A datagram that carries the all-quarantined status entry after another
    entry is not a restart datagram. It is judged by its number like any
    other, and its entries are applied in order, so the update of 7 lands
    before every good instrument is quarantined. It is not counted as a
    restart.
    """
    member = known_member(400)
    verdict = member.send(100_000, 400, update(7, 3, BID, 2, 990, 1), all_quarantined())
    assert verdict == "new"
    assert (member.state(7), member.book(7)) == (QUARANTINED, ([(1000, 5), (990, 1)],
                                                               [(1010, 6)], 3))
    assert (member.state(8), member.state(9), member.held()) == (QUARANTINED, UNKNOWN, 0)
    assert member.member.arbiter(0).restarts == 0


# ============================================================================
# Arbitration verdicts
# ============================================================================

@pytest.mark.parametrize("difference, verdict", [
    (0, "new"), (-1, COPY), (-8, COPY), (-9, COPY), (-10, LOST_RESTART), (-100, LOST_RESTART),
    (-(1 << 31), LOST_RESTART), (1, GAP), (5, GAP), ((1 << 31) - 2, GAP),
    ((1 << 31) - 1, LOST_RESTART)])
def test_verdict_by_difference(difference, verdict):
    """Functional Specification, section 10.2.

    The member has taken 100 to 102 on A alone, so L_A is 102, and B, which
    never delivers, is down T after the join at 100, before the datagram
    judged. The verdict is set by d, the signed 32-bit difference from the expected
    number, and by the difference from L_A: more than 8 below L_A (d below
    -9, or d = 2^31 - 1, which is 2^31 above L_A) is a lost restart. A copy
    changes nothing and keeps the expected number. A down feed has passed no
    number, so a datagram above e is held, and it is a gap when T has passed
    since it arrived. Every other verdict applies the datagram and expects
    its number plus one, and a gap or a lost restart makes every instrument
    unknown first.
    """
    member = known_member(103)
    number = (103 + difference) & MASK
    offered = "held" if verdict == GAP else verdict
    assert member.send(20_000, number, update(7, 3, BID, 2, 990, 1)) == offered
    assert member.member.arbiter(0).up == {"A": True, "B": False}
    if verdict == GAP:
        member.member.advance(20_000 + T - 1)
        assert (member.state(7), member.book(7), member.state(8)) == (GOOD, OLD_BOOK, GOOD)
        member.member.advance(20_000 + T)
        assert (20_000 + T, GAP, number, 103) in member.member.arbiter(0).log

    if verdict == COPY:
        assert (member.state(7), member.book(7), member.state(8)) == (GOOD, OLD_BOOK, GOOD)
        assert member.send(21_000, 103, update(8, 1)) == "new"
    elif verdict == "new":
        assert (member.state(7), member.book(7)) == (GOOD, ([(1000, 5), (990, 1)],
                                                            [(1010, 6)], 3))
        assert member.send(21_000, 104, update(8, 1)) == "new"
    else:
        assert [member.state(instrument) for instrument in (0, 7, 8)] == [UNKNOWN] * 3
        assert member.held() == 1
        assert member.send(20_000 + T + 1_000, (number + 1) & MASK, update(8, 1)) == "new"


@pytest.mark.parametrize("after", [0, 1, 7])
def test_copy_of_a_restart_datagram_inside_the_window(after):
    """Functional Specification, sections 6.4 and 10.2.

    A restart datagram sent again after a transmit reset is discarded as a
    copy at d = -1 to -8, even though its content is a restart, so an
    instrument resynced after the restart stays good.
    """
    member = known_member(103)
    restart = all_quarantined()
    assert member.send(10_000, 103, restart) in TAKEN
    for index in range(after):
        entries = resync(7, 5, [(900, 1)]) if index == 0 else update(7, 5 + index, ASK, index,
                                                                     910 + index, 1)
        member.send(11_000 + 1_000 * index, 104 + index, entries)
    book = member.book(7)
    state = member.state(7)
    assert state == (GOOD if after else QUARANTINED)

    assert member.send(30_000, 103, restart, feed="B") == COPY
    assert (member.state(7), member.book(7)) == (state, book)
    assert member.send(31_000, 104 + after, update(8, 3)) == "new"


def test_restart_content_under_the_expected_number_is_taken():
    """Functional Specification, section 10.2: the same content at d = 0 is new and a restart."""
    member = known_member(103)
    member.send(10_000, 103, all_quarantined())
    member.send(11_000, 104, resync(7, 5, [(900, 1)]))
    assert member.state(7) == GOOD

    assert member.send(12_000, 105, all_quarantined()) in TAKEN
    assert (member.state(7), member.book(7)) == (QUARANTINED, ([(900, 1)], [], 5))


def test_restart_content_nine_below_its_feed_is_a_lost_restart():
    """Functional Specification, section 10.2: the same content nine below L_A
    (d = -10) is a lost restart."""
    member = known_member(103)
    assert member.send(10_000, 93, all_quarantined()) == LOST_RESTART
    assert [member.state(number) for number in (7, 8, 9)] == [UNKNOWN] * 3
    assert member.send(11_000, 94, update(8, 1)) == "new"
