# ============================================================================
# book.py : shadow book and validator rules
# ============================================================================

from dataclasses import dataclass, field

from .record import (ACT_NEW, ACT_CHANGE, ACT_DELETE, ACT_TRADE, SIDE_BID,
                     SIDE_ASK, LEVELS, INSTRUMENTS, pack_struct)

# ============================================================================
# Codes
# ============================================================================

EVENT_UPDATE = 0
EVENT_STATUS = 1
EVENT_CLOSE = 2

REASON_NONE = 0
REASON_ABSENT = 1
REASON_ORDER = 2
REASON_CROSSED = 3
REASON_ZERO_SIZE = 4
REASON_SEQ_GAP = 5
REASON_ACTION = 6           # reserved, never given
REASON_CHANNEL = 7
REASON_TRADE_PRICE = 8
REASON_TRADE_SIZE = 9

STATUS_GOOD = 0
STATUS_QUARANTINED = 1
STATUS_RESYNCED = 2
STATUS_ALL_QUARANTINED = 3
STATUS_START_OF_DAY = 4

ACCEPTED = "accepted"
REJECTED = "rejected"
DROPPED = "dropped"

SEQ_MASK = 0xFFFFFFFF
EMPTY = (0, 0)


def seq_diff(a, b):
    """Signed 32-bit difference a - b of two instrument sequences."""
    diff = (a - b) & SEQ_MASK
    return diff - (1 << 32) if diff & 0x80000000 else diff


# ============================================================================
# Validator outputs
# ============================================================================

@dataclass
class Event:
    """Validator event, field for field as event_t (level coded 0..15)."""
    kind: int
    eom: int = 0
    action: int = 0
    side: int = 0
    level: int = 0
    instrument: int = 0
    price: int = 0
    size: int = 0
    iseq: int = 0
    status: int = 0
    reason: int = 0


EVENT_T_FIELDS = (("kind", 2), ("eom", 1), ("action", 2), ("side", 1),
                  ("level", 4), ("instrument", 8), ("price", 32), ("size", 32),
                  ("iseq", 32), ("status", 4), ("reason", 4))


@dataclass
class Reject:
    """Reject-log entry, field for field as reject_t."""
    channel: int
    reason: int
    instrument: int
    action: int
    side: int
    eom: int
    level: int
    price: int
    size: int
    iseq: int
    cseq_low: int


REJECT_T_FIELDS = (("channel", 8), ("reason", 8), ("instrument", 8),
                   ("action", 2), ("side", 1), ("eom", 1), ("level", 4),
                   ("price", 32), ("size", 32), ("iseq", 32), ("cseq_low", 32))


def event_t(event):
    """The event as the 122-bit event_t integer."""
    return pack_struct(vars(event), EVENT_T_FIELDS)


def reject_t(entry):
    """The reject-log entry as the 160-bit reject_t integer."""
    return pack_struct(vars(entry), REJECT_T_FIELDS)


@dataclass
class Decision:
    """Outcome of one record: accepted, rejected or dropped, with the reason."""
    result: str
    reason: int = REASON_NONE


@dataclass
class ResyncReply:
    """Host-write outcome, as hw_accepted, hw_highest_dropped, hw_dropped_valid."""
    accepted: bool
    highest_dropped: int = 0
    dropped_valid: bool = False


@dataclass
class SnapshotState:
    """One instrument as the snapshot operation captures it."""
    channel: int
    instrument: int
    status: int
    iseq: int
    cseq: int
    bids: list = field(default_factory=list)
    asks: list = field(default_factory=list)


# ============================================================================
# Shadow book of one channel
# ============================================================================

class Book:
    """Shadow book and validator of one channel."""

    def __init__(self, channel=0):
        self.channel = channel
        self.rows = [[[EMPTY] * LEVELS, [EMPTY] * LEVELS] for _ in range(INSTRUMENTS)]
        self.last_iseq = [0] * INSTRUMENTS
        self.quarantined = [False] * INSTRUMENTS
        self.reason = [REASON_NONE] * INSTRUMENTS
        self.resynced = [False] * INSTRUMENTS
        self.dropped_valid = [False] * INSTRUMENTS
        self.highest_dropped = [0] * INSTRUMENTS
        self.last_cseq = 0
        self.accepted_count = 0
        self.rejected_count = 0
        self.dropped_count = 0
        self.trade_count = 0

    # ------------------------------------------------------------------------
    # Host commands
    # ------------------------------------------------------------------------

    def reset(self):
        """Channel or core reset: quarantine every instrument, keep the rows."""
        for instrument in range(INSTRUMENTS):
            self._quarantine(instrument, REASON_CHANNEL)
        return [Event(EVENT_STATUS, eom=1, status=STATUS_ALL_QUARANTINED,
                      reason=REASON_CHANNEL)]

    def start_of_day(self):
        """Clear every book, sequence and status, and publish the start of day."""
        for instrument in range(INSTRUMENTS):
            self.rows[instrument] = [[EMPTY] * LEVELS, [EMPTY] * LEVELS]
            self.last_iseq[instrument] = 0
            self.quarantined[instrument] = False
            self.reason[instrument] = REASON_NONE
            self.resynced[instrument] = False
            self.dropped_valid[instrument] = False
            self.highest_dropped[instrument] = 0
        return [Event(EVENT_STATUS, eom=1, status=STATUS_START_OF_DAY)]

    def resync(self, instrument, bids, asks, seq):
        """Host write of both rows at sequence seq. Returns (reply, events)."""
        seq &= SEQ_MASK
        reply = ResyncReply(False, self.highest_dropped[instrument],
                            self.dropped_valid[instrument])
        if reply.dropped_valid and seq_diff(reply.highest_dropped, seq) > 0:
            return reply, []
        reply.accepted = True

        rows = [_row(bids), _row(asks)]
        self.rows[instrument] = rows
        self.last_iseq[instrument] = seq
        self.quarantined[instrument] = False
        self.reason[instrument] = REASON_NONE
        self.resynced[instrument] = True
        self.dropped_valid[instrument] = False
        self.highest_dropped[instrument] = 0

        events = [Event(EVENT_STATUS, instrument=instrument, iseq=seq,
                        status=STATUS_RESYNCED)]
        for side in (SIDE_BID, SIDE_ASK):
            for level, (price, size) in enumerate(rows[side]):
                if size:
                    events.append(Event(EVENT_UPDATE, action=ACT_NEW, side=side,
                                        level=level, instrument=instrument,
                                        price=price, size=size, iseq=seq))
        events[-1].eom = 1
        return reply, events

    def snapshot(self, instrument):
        """Consistent copy of one instrument at this point of the record order."""
        bid, ask = self.rows[instrument]
        return SnapshotState(
            channel=self.channel, instrument=instrument,
            status=STATUS_QUARANTINED if self.quarantined[instrument] else STATUS_GOOD,
            iseq=self.last_iseq[instrument], cseq=self.last_cseq,
            bids=[level for level in bid if level[1]],
            asks=[level for level in ask if level[1]])

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def apply(self, record):
        """Check and apply one record. Returns (decision, events, reject)."""
        instrument = record.instrument

        # quarantined or already covered by a resync
        if self.quarantined[instrument]:
            if (not self.dropped_valid[instrument]
                    or seq_diff(record.iseq, self.highest_dropped[instrument]) > 0):
                self.highest_dropped[instrument] = record.iseq & SEQ_MASK
                self.dropped_valid[instrument] = True
            return self._drop(record)
        if self.resynced[instrument] and \
                seq_diff(record.iseq, self.last_iseq[instrument]) <= 0:
            return self._drop(record)

        reason = self.check(record)
        if reason:
            return self._reject(record, reason)

        # apply
        row = self.rows[instrument][record.side]
        level = record.level
        if record.action == ACT_NEW:
            row.insert(level, (record.price, record.size))
            row.pop()
        elif record.action == ACT_CHANGE:
            row[level] = (record.price, record.size)
        elif record.action == ACT_TRADE and row[level][1] != record.size:
            row[level] = (row[level][0], row[level][1] - record.size)
        else:
            # delete, or a fill of the whole level
            row.pop(level)
            row.append(EMPTY)
        self.last_iseq[instrument] = record.iseq & SEQ_MASK
        self.resynced[instrument] = False
        self.last_cseq = record.cseq
        self.accepted_count += 1
        if record.action == ACT_TRADE:
            self.trade_count += 1
        event = Event(EVENT_UPDATE, eom=record.eom, action=record.action,
                      side=record.side, level=level, instrument=instrument,
                      price=record.price, size=record.size, iseq=record.iseq)
        return Decision(ACCEPTED), [event], None

    def check(self, record):
        """Reject reason of a record against the book as it stands, 0 if none."""
        instrument = record.instrument
        if record.iseq & SEQ_MASK != (self.last_iseq[instrument] + 1) & SEQ_MASK:
            return REASON_SEQ_GAP

        action = record.action
        if action != ACT_DELETE and record.size == 0:
            return REASON_ZERO_SIZE

        row = self.rows[instrument][record.side]
        level = record.level
        if action != ACT_NEW and row[level][1] == 0:
            return REASON_ABSENT

        # trade against the level it hit
        if action == ACT_TRADE:
            if record.price != row[level][0]:
                return REASON_TRADE_PRICE
            if record.size > row[level][1]:
                return REASON_TRADE_SIZE
            return REASON_NONE

        # price order against the occupied neighbours
        if action != ACT_DELETE:
            if action == ACT_NEW:
                if level > 0 and row[level - 1][1] == 0:
                    return REASON_ORDER
                below = row[level] if row[level][1] else None
            else:
                below = row[level + 1] if level < LEVELS - 1 and row[level + 1][1] else None
            above = row[level - 1] if level > 0 and row[level - 1][1] else None
            price = record.price
            if record.side == SIDE_BID:
                if (above and price >= above[0]) or (below and price <= below[0]):
                    return REASON_ORDER
            else:
                if (above and price <= above[0]) or (below and price >= below[0]):
                    return REASON_ORDER

        # crossed book on the resulting best prices
        if level == 0:
            if action == ACT_DELETE:
                best = row[1][0] if row[1][1] else None
            else:
                best = record.price
        else:
            best = row[0][0] if row[0][1] else None
        opposite = self.rows[instrument][record.side ^ 1]
        other = opposite[0][0] if opposite[0][1] else None
        if best is not None and other is not None:
            bid, ask = (best, other) if record.side == SIDE_BID else (other, best)
            if bid >= ask:
                return REASON_CROSSED
        return REASON_NONE

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def _quarantine(self, instrument, reason):
        self.quarantined[instrument] = True
        self.reason[instrument] = reason
        self.resynced[instrument] = False
        self.dropped_valid[instrument] = False
        self.highest_dropped[instrument] = 0

    def _drop(self, record):
        self.dropped_count += 1
        events = [Event(EVENT_CLOSE, eom=1)] if record.eom else []
        return Decision(DROPPED), events, None

    def _reject(self, record, reason):
        instrument = record.instrument
        self._quarantine(instrument, reason)
        self.rejected_count += 1
        event = Event(EVENT_STATUS, eom=record.eom, instrument=instrument,
                      iseq=self.last_iseq[instrument], status=STATUS_QUARANTINED,
                      reason=reason)
        entry = Reject(channel=self.channel, reason=reason, instrument=instrument,
                       action=record.action, side=record.side, eom=record.eom,
                       level=record.level, price=record.price, size=record.size,
                       iseq=record.iseq & SEQ_MASK, cseq_low=record.cseq & 0xFFFFFFFF)
        return Decision(REJECTED, reason), [event], entry


def _row(levels):
    levels = [(price & 0xFFFFFFFF, size & 0xFFFFFFFF) for price, size in levels]
    if len(levels) > LEVELS:
        raise ValueError("a side holds at most %d levels" % LEVELS)
    return levels + [EMPTY] * (LEVELS - len(levels))
