# ============================================================================
# arbitration.py : A/B arbitration and snapshot rules for the member checks
# ============================================================================

import bisect
import heapq

RESEND_DEPTH = 8
T_NS = 10_000
SNAPSHOT_PAIR = 3
MASK = 0xFFFFFFFF

NEW, DUPLICATE, GAP, LOST_RESTART = "new", "duplicate", "gap", "lost_restart"
HELD, BEFORE_RESTART, JOIN = "held", "before_restart", "join"
APPLIED = (NEW, GAP, LOST_RESTART, JOIN)
VERDICTS = (NEW, DUPLICATE, GAP, LOST_RESTART, HELD, BEFORE_RESTART, JOIN)


def signed(a, b):
    """Signed 32-bit difference a - b."""
    difference = (a - b) & MASK
    return difference - (1 << 32) if difference & 0x80000000 else difference


def other(feed):
    return "B" if feed == "A" else "A"


# ============================================================================
# One pair
# ============================================================================

class Feed:
    __slots__ = ("last", "up", "behind", "own", "times", "numbers", "delivered")

    def __init__(self):
        self.last = None
        self.up = False
        self.behind = False
        self.own = True
        self.times = []
        self.numbers = []
        self.delivered = {}

    def set_last(self, number, own=True):
        self.last = number
        self.own = own

    def raise_last(self, number):
        if self.last is None or signed(number, self.last) > 0:
            self.last = number
            self.own = True

    def clear_last(self):
        self.last = None
        self.own = True

    def passed(self, number):
        """True when this feed has delivered a number above number. A feed
        that is down has passed no number, and one behind a restart has
        passed no number of the new numbering."""
        return self.up and not self.behind and self.last is not None and signed(self.last, number) > 0

    def below(self, number):
        """True when number is more than the resend depth below this feed's L."""
        return self.last is not None and signed(number, self.last) < -RESEND_DEPTH

    def deliver(self, time_ns, number, numbered=True):
        self.times.append(time_ns)
        self.numbers.append(number)
        if numbered:
            self.delivered.setdefault(number, time_ns)

    def forget(self, before_ns):
        cut = bisect.bisect_left(self.times, before_ns)
        if cut > 256:
            del self.times[:cut]
            del self.numbers[:cut]

    def silent(self, start_ns, end_ns):
        """True when the feed delivered no datagram from start_ns to end_ns."""
        index = bisect.bisect_left(self.times, start_ns)
        return index == len(self.times) or self.times[index] > end_ns

    def reaches(self, number, start_ns, end_ns):
        """True when the feed delivered a datagram numbered number or above
        from start_ns to end_ns."""
        index = bisect.bisect_left(self.times, start_ns)
        while index < len(self.times) and self.times[index] <= end_ns:
            if signed(self.numbers[index], number) >= 0:
                return True
            index += 1
        return False


class Arrival:
    """One datagram as a feed delivered it."""
    __slots__ = ("time", "feed", "number", "item", "corrected", "marks", "restart", "window")

    def __init__(self, time_ns, feed, number, item, restart=False, window=False):
        self.time = time_ns
        self.feed = feed
        self.number = number
        self.item = item
        self.restart = restart
        self.window = window
        self.corrected = time_ns
        self.marks = None


class PairRules:
    """The arbitration of one pair by the table of the Functional
    Specification, section 10.2. Decisions are kept in the form that the
    member gives them, and every datagram applied is passed to applied()."""

    def __init__(self, pair, t_ns=T_NS, applied=None, held=None):
        self.pair = pair
        self.t_ns = t_ns
        self.expected = None
        self.feeds = {"A": Feed(), "B": Feed()}
        self.held = {}
        self.asks = []
        self.order = 0
        self.lag = None
        self.first = {}
        self.decisions = []
        self.offered_expected = None
        self.fresh = False
        self.largest_held = 0
        self.longest_hold_ns = 0
        self.on_applied = applied
        self.on_held = held

    # ------------------------------------------------------------------------
    # Deadlines
    # ------------------------------------------------------------------------
    def next_deadline(self):
        """(time, kind) of the earliest pending hold expiry or feed-down check."""
        best = None
        if self.held:
            best = (min(arrival.time for arrival in self.held.values()) + self.t_ns, 0)
        if self.asks and (best is None or self.asks[0][0] < best[0]):
            best = (self.asks[0][0], 1)
        return best

    def step(self, now):
        """Process the earliest deadline, which is at now."""
        deadline = self.next_deadline()
        if deadline[1] == 0:
            self.declare(now)
            self.settle(now)
            return
        _, _, name, number, asked = heapq.heappop(self.asks)
        state = self.feeds[name]
        if not state.up:
            return
        if not state.silent(asked - self.t_ns, asked) or state.reaches(number, asked, now):
            return
        state.up = False
        if not state.behind:
            state.clear_last()
        self.decisions.append({"time_ns": now, "feed": name, "event": "down"})
        self.settle(now)

    def advance(self, now, before=False):
        """Process every deadline at or before now, or before now only."""
        while True:
            deadline = self.next_deadline()
            if deadline is None or deadline[0] > now or (before and deadline[0] == now):
                break
            self.step(deadline[0])
        for state in self.feeds.values():
            state.forget(now - 3 * self.t_ns)

    def ask(self, name, number, time_ns):
        """The other feed delivered number at time_ns: feed name goes down at
        time_ns + T when it delivered nothing in the T before and delivers
        nothing numbered number or above by then."""
        if not self.feeds[name].silent(time_ns - self.t_ns, time_ns):
            return
        self.order += 1
        heapq.heappush(self.asks, (time_ns + self.t_ns, self.order, name, number, time_ns))

    # ------------------------------------------------------------------------
    # Offered datagram
    # ------------------------------------------------------------------------
    def offer(self, arrival):
        """Judge one datagram; deadlines before its time must have been processed."""
        now = arrival.time
        name = arrival.feed
        feed = self.feeds[name]
        twin = self.feeds[other(name)]
        number = arrival.number
        self.offered_expected = self.expected

        # join
        if not feed.up and not twin.up:
            self.join(arrival)
            return JOIN

        # A down feed is up again with a number that its twin has not
        # delivered, or delivered at most T before. A number that the twin
        # lost is in time while the member still waits for it, because the
        # gap before a held datagram waits T for the down feed, and a copy
        # once the member has gone past it, so that a feed returning alone
        # after a power reset stays down.
        if not feed.up:
            delivered = twin.delivered.get(number)
            if now - delivered > self.t_ns if delivered is not None else signed(number, self.expected) < 0:
                self.measure(arrival)
                self.record(arrival, DUPLICATE)
                if number not in twin.delivered:
                    self.ask(other(name), number, now)
                feed.deliver(now, number, True)
                return DUPLICATE
            feed.up = True
            if not feed.behind:
                feed.clear_last()

        # A copy's number is already taken or declared lost, so a copy on an
        # up feed raises its L and asks the twin for nothing.
        self.fresh = False
        verdict = self.judge(arrival, feed, twin)
        if self.fresh and verdict != DUPLICATE:
            self.ask(other(name), number, now)
        feed.deliver(now, number, self.fresh)
        return verdict

    def join(self, arrival):
        now = arrival.time
        feed = self.feeds[arrival.feed]
        twin = self.feeds[other(arrival.feed)]
        self.held = {}
        self.asks = []
        self.first = {}
        self.lag = None
        for state in (feed, twin):
            state.up, state.behind = True, False
            state.clear_last()
            state.delivered = {}
        feed.set_last(arrival.number)

        # The capture may have started between the two copies of a power
        # reset's first datagram, so the twin's datagrams from before the
        # reset are still to come.
        if arrival.restart:
            twin.behind = True
            twin.set_last(arrival.number, own=False)
        self.measure(arrival)
        self.record(arrival, JOIN)
        self.expected = arrival.number
        self.apply(arrival, JOIN, now)
        self.ask(other(arrival.feed), arrival.number, now)
        feed.deliver(now, arrival.number, True)

    def judge(self, arrival, feed, twin):
        now = arrival.time
        number = arrival.number

        # behind a restart
        if feed.behind:
            reference = twin.last if twin.last is not None and not twin.behind \
                else (self.expected - 1) & MASK
            if signed(number, reference) <= RESEND_DEPTH \
                    or (feed.own and feed.below(number)):
                feed.behind = False
                feed.clear_last()
            else:
                feed.raise_last(number)
                self.record(arrival, BEFORE_RESTART)
                return BEFORE_RESTART

        # numbers gone back: a restart whose restart datagrams were lost
        if feed.below(number):
            self.fresh = True
            self.restart(arrival, feed, twin)
            return LOST_RESTART

        # A number is delivered when the feed takes it for the first time,
        # which asks the twin for it and measures the lag. A resend, or a
        # datagram from before a restart, delivers no number.
        self.fresh = feed.last is None or signed(number, feed.last) > 0
        if self.fresh:
            self.measure(arrival)
        else:
            arrival.corrected = self.corrected(arrival.feed, arrival.time)
        feed.raise_last(number)
        if signed(number, self.expected) > 0:
            # the feed has passed every number below, which can declare a gap
            while self.held and self.all_passed():
                if signed(self.lowest(), number) > 0:
                    break
                self.declare(now)
        difference = signed(number, self.expected)
        if difference < 0 or number in self.held:
            self.record(arrival, DUPLICATE)
            return DUPLICATE
        if difference == 0:
            self.record(arrival, NEW)
            self.apply(arrival, NEW, now)
            self.release(now)
            self.settle(now)
            return NEW
        if self.all_passed():
            self.record(arrival, GAP)
            self.apply(arrival, GAP, now)
            self.release(now)
            self.settle(now)
            return GAP
        self.record(arrival, HELD)
        self.held[number] = arrival
        self.largest_held = max(self.largest_held, len(self.held))
        if self.on_held is not None:
            self.on_held(self, arrival)
        return HELD

    def restart(self, arrival, feed, twin):
        now = arrival.time
        before = self.expected

        # Numbers asked for before the restart belong to the old numbering,
        # so those requests lapse with the held datagrams.
        self.held = {}
        self.asks = []
        self.first = {}
        self.lag = None
        feed.delivered = {}
        twin.delivered = {}
        feed.set_last(arrival.number)
        if not twin.up or twin.last is None:
            twin.behind = True
            twin.set_last((before - 1) & MASK, own=False)
        elif twin.below(arrival.number):
            twin.behind = True
        self.measure(arrival)
        self.record(arrival, LOST_RESTART)
        self.expected = arrival.number
        self.apply(arrival, LOST_RESTART, now)

    def all_passed(self):
        """True when both feeds have passed the expected number."""
        return all(state.passed(self.expected) for state in self.feeds.values())

    def lowest(self):
        return min(self.held, key=lambda held: signed(held, self.expected))

    # ------------------------------------------------------------------------
    # Hold
    # ------------------------------------------------------------------------
    def declare(self, now):
        """The gap before the lowest held datagram, then the held ones in order."""
        arrival = self.held.pop(self.lowest())
        self.record(arrival, GAP, now)
        self.apply(arrival, GAP, now)
        self.release(now)

    def settle(self, now):
        while self.held and self.all_passed():
            self.declare(now)

    def release(self, now):
        while self.expected in self.held:
            arrival = self.held.pop(self.expected)
            self.record(arrival, NEW, now)
            self.apply(arrival, NEW, now)

    def apply(self, arrival, verdict, now):
        self.expected = (arrival.number + 1) & MASK
        if now != arrival.time:
            self.longest_hold_ns = max(self.longest_hold_ns, now - arrival.time)
        if self.on_applied is not None:
            self.on_applied(self, arrival, verdict, now)

    # ------------------------------------------------------------------------
    # Lag
    # ------------------------------------------------------------------------
    def measure(self, arrival):
        """Lag from the last number delivered on both feeds, and the time of
        this datagram less that lag where it comes on the later feed."""
        seen = self.first.get(arrival.number)
        if seen is None:
            self.first[arrival.number] = (arrival.feed, arrival.time)
            if len(self.first) > 1024:
                newest = arrival.number
                self.first = {number: value for number, value in self.first.items()
                              if 0 <= signed(newest, number) < 256}
        elif seen[0] == other(arrival.feed):
            times = {seen[0]: seen[1], arrival.feed: arrival.time}
            self.lag = times["B"] - times["A"]
            self.first[arrival.number] = ("both", None)
        arrival.corrected = self.corrected(arrival.feed, arrival.time)

    def corrected(self, feed, time_ns):
        if self.lag is None:
            return time_ns - self.t_ns if self.pair == SNAPSHOT_PAIR else time_ns
        if (self.lag > 0 and feed == "B") or (self.lag < 0 and feed == "A"):
            return time_ns - abs(self.lag)
        return time_ns

    def record(self, arrival, verdict, released=None):
        expected = self.offered_expected if released is None else self.expected
        decision = {"time_ns": arrival.time if released is None else released, "feed": arrival.feed,
                    "sequence": arrival.number, "expected": expected, "verdict": verdict}
        if released is not None:
            decision["released"] = True
        self.decisions.append(decision)


# ============================================================================
# Member
# ============================================================================

class Judgement:
    """What the snapshot rules of section 10.4 make of one Snapshot entry."""
    __slots__ = ("arrival", "channel", "instrument", "usable", "reason", "margin", "lag_decides", "time")

    def __init__(self, arrival, channel, instrument, usable, reason, margin, lag_decides, time_ns):
        self.arrival = arrival
        self.channel = channel
        self.instrument = instrument
        self.usable = usable
        self.reason = reason
        self.margin = margin
        self.lag_decides = lag_decides
        self.time = time_ns


class MemberRules:
    """The four pairs of a member, their deadlines processed in time order
    across pairs, and the window events of each channel that decide whether
    a Snapshot entry is usable."""

    def __init__(self, channels, w_ns, t_ns=T_NS, snapshot_position=None):
        self.w_ns = w_ns
        self.t_ns = t_ns
        self.pairs = {}
        for pair in list(channels) + [SNAPSHOT_PAIR]:
            self.pairs[pair] = PairRules(pair, t_ns, applied=self.applied, held=self.held)
        self.snapshot_position = snapshot_position
        self.joined = {channel: False for channel in channels}
        self.events = {channel: 0 for channel in channels}
        self.latest = {channel: None for channel in channels}
        self.latest_raw = {channel: None for channel in channels}
        self.applications = []
        self.judgements = []

    def advance(self, now, before=False):
        """Every deadline at or before now across the pairs in time order, or
        before now only. A deadline at a datagram's own time is processed
        after it, because a copy that arrives exactly T late is in time."""
        while True:
            best = None
            for pair, rules in self.pairs.items():
                deadline = rules.next_deadline()
                if deadline is None or deadline[0] > now or (before and deadline[0] == now):
                    continue
                if best is None or deadline < best[0]:
                    best = (deadline, rules)
            if best is None:
                break
            best[1].step(best[0][0])
        for rules in self.pairs.values():
            rules.advance(now, before=True)

    def offer(self, pair, time_ns, feed, number, item, restart=False, window=False):
        self.advance(time_ns, before=True)
        arrival = Arrival(time_ns, feed, number, item, restart, window)
        return self.pairs[pair].offer(arrival)

    def held(self, rules, arrival):
        if rules.pair == SNAPSHOT_PAIR:
            arrival.marks = dict(self.events)

    def applied(self, rules, arrival, verdict, now):
        self.applications.append((rules.pair, arrival, verdict, now))
        if rules.pair != SNAPSHOT_PAIR:
            channel = rules.pair
            self.joined[channel] = True
            if verdict in (GAP, LOST_RESTART, JOIN) or arrival.window:
                self.events[channel] += 1
                if self.latest[channel] is None or arrival.corrected > self.latest[channel]:
                    self.latest[channel] = arrival.corrected
                if self.latest_raw[channel] is None or arrival.time > self.latest_raw[channel]:
                    self.latest_raw[channel] = arrival.time
            return
        if self.snapshot_position is None:
            return
        position = self.snapshot_position(arrival.item)
        if position is None or position[0] not in self.joined:
            return
        channel, instrument = position
        if not self.joined[channel]:
            usable, reason, margin, decides = False, "before join", None, False
        elif arrival.marks is not None and arrival.marks[channel] != self.events[channel]:
            usable, reason, margin, decides = False, "event while held", None, False
        elif self.latest[channel] is not None and self.latest[channel] >= arrival.corrected - self.w_ns:
            margin = self.latest[channel] - (arrival.corrected - self.w_ns)
            decides = self.latest_raw[channel] < arrival.time - self.w_ns
            usable, reason = False, "window"
        else:
            usable, reason, margin, decides = True, None, None, False
        self.judgements.append(Judgement(arrival, channel, instrument, usable, reason, margin, decides, now))
