# ============================================================================
# feed_model.py : expected entry bytes for the feed unit testbench
# ============================================================================
"""Expected entry streams, written from the functional specification
(sections 2.1 and 5). The templates are typed in here on purpose and not read
from the template file, so the testbench also checks the generated tables."""

EVENT_UPDATE = 0
EVENT_STATUS = 1
EVENT_CLOSE = 2
RESET = 0xFF  # testbench marker: reset the unit after its output drains

TID_RAW = 0
TID_BOOK_UPDATE = 1
TID_STATUS = 2
TID_SNAPSHOT = 3
TID_TRADE = 4

ACTION_TRADE = 3

DGRAM_ENTRIES = 64
PASS_ENTRIES = 32


# ============================================================================
# Stop-bit integers
# ============================================================================
def uint(value):
    assert value >= 0
    groups = []
    while True:
        groups.insert(0, value & 0x7F)
        value >>= 7
        if not value:
            break
    groups[-1] |= 0x80
    return bytes(groups)


def sint(value):
    count = 1
    while not -(1 << (7 * count - 1)) <= value < (1 << (7 * count - 1)):
        count += 1
    value &= (1 << (7 * count)) - 1
    groups = [(value >> (7 * g)) & 0x7F for g in reversed(range(count))]
    groups[-1] |= 0x80
    return bytes(groups)


# ============================================================================
# Entries
# ============================================================================
class Entry:
    def __init__(self, tid, data, close=False):
        self.tid = tid
        self.data = bytes(data)
        self.close = close

    def line(self):
        return "%x %x %x %s" % (self.tid, int(self.close), len(self.data),
                                " ".join("%02x" % b for b in self.data))


class Event:
    FIELDS = ("kind", "eom", "action", "side", "level", "instrument",
              "price", "size", "iseq", "status", "reason")

    def __init__(self, kind, eom=0, action=0, side=0, level=0, instrument=0,
                 price=0, size=0, iseq=0, status=0, reason=0):
        self.kind = kind
        self.eom = eom
        self.action = action
        self.side = side
        self.level = level
        self.instrument = instrument
        self.price = price
        self.size = size
        self.iseq = iseq
        self.status = status
        self.reason = reason

    def line(self):
        if self.kind == RESET:
            return "ff"
        return " ".join("%x" % getattr(self, name) for name in self.FIELDS)


def encode_events(events):
    """Entries of an event stream. Every stream must end with its datagram
    closed, because the last beat of an open entry is held."""
    entries = []
    is_open = False
    count = 0
    previous_tid = None
    base = 0
    for event in events:
        if event.kind == RESET:
            # the held last beat of an open datagram is lost with the reset
            if is_open:
                entries.pop()
            is_open = False
            continue
        if event.kind == EVENT_CLOSE:
            if is_open:
                entries[-1].close = True
                is_open = False
            continue
        if event.kind not in (EVENT_UPDATE, EVENT_STATUS):
            continue
        if event.kind == EVENT_STATUS:
            tid = TID_STATUS
        elif event.action == ACTION_TRADE:
            tid = TID_TRADE
        else:
            tid = TID_BOOK_UPDATE
        if not is_open:
            base = 0
            count = 0
        data = bytearray()
        if is_open and tid != previous_tid:
            data += bytes((0xC0,)) + uint(tid)
        else:
            data += bytes((0x80,))
        if tid == TID_BOOK_UPDATE:
            data += uint(event.action) + uint(event.side) + uint(event.instrument)
            data += uint(event.level + 1) + sint(event.price - base)
            data += uint(event.size) + uint(event.iseq)
            base = event.price
        elif tid == TID_TRADE:
            data += uint(event.instrument) + uint(event.side) + uint(event.level + 1)
            data += sint(event.price - base) + uint(event.size) + uint(event.iseq)
            base = event.price
        else:
            data += uint(event.instrument) + uint(event.status) + uint(event.reason)
            data += uint(event.iseq)
        count += 1
        close = bool(event.eom) or count == DGRAM_ENTRIES
        entries.append(Entry(tid, data, close))
        is_open = not close
        previous_tid = tid
    if is_open:
        raise ValueError("event stream ends with an open datagram")
    return entries


# ============================================================================
# Pass-through frames
# ============================================================================
def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


class Record:
    FIELDS = ("action", "side", "eom", "level", "instrument",
              "price", "size", "iseq", "cseq")

    def __init__(self, action=0, side=0, eom=0, level=0, instrument=0,
                 price=0, size=0, iseq=0, cseq=0):
        self.action = action
        self.side = side
        self.eom = eom
        self.level = level
        self.instrument = instrument
        self.price = price
        self.size = size
        self.iseq = iseq
        self.cseq = cseq

    def line(self):
        if self.action == RESET:
            return "ff"
        return " ".join("%x" % getattr(self, name) for name in self.FIELDS)

    def frame(self):
        word0 = (0xA1 << 24) | (self.action << 20) | (self.side << 19) | (self.eom << 16)
        word0 |= (self.level << 8) | self.instrument
        words = [word0, self.price, self.size, self.iseq,
                 self.cseq >> 32, self.cseq & 0xFFFFFFFF, 0]
        body = b"".join(w.to_bytes(4, "big") for w in words)
        return body + crc32c(body).to_bytes(4, "big")


def pass_records(records):
    entries = []
    count = 0
    for record in records:
        if record.action == RESET:
            count = 0
            continue
        count += 1
        close = bool(record.eom) or count == PASS_ENTRIES
        entries.append(Entry(TID_RAW, record.frame(), close))
        if close:
            count = 0
    if entries and not entries[-1].close:
        raise ValueError("record stream ends with an open datagram")
    return entries


# ============================================================================
# Snapshots
# ============================================================================
class Book:
    """One instrument as the validator's capture register holds it. levels
    has 32 (price, size) pairs, bid levels 1 to 16 then ask levels 1 to 16."""

    def __init__(self, channel, instrument, status=0, iseq=0, cseq=0, levels=None):
        self.channel = channel
        self.instrument = instrument
        self.status = status
        self.iseq = iseq
        self.cseq = cseq
        self.levels = levels or [(0, 0)] * 32

    def lines(self):
        occupied = [(i, p, s) for i, (p, s) in enumerate(self.levels) if p or s]
        head = "%x %x %x %x %x %x" % (self.channel, self.instrument, self.status,
                                      self.iseq, self.cseq, len(occupied))
        return [head] + ["%x %x %x" % level for level in occupied]


def snapshot_entry(book):
    data = bytearray((0x80,))
    data += uint(book.channel) + uint(book.instrument) + uint(book.status)
    data += uint(book.iseq) + uint(book.cseq)
    base = 0
    for side in (book.levels[:16], book.levels[16:]):
        occupied = [(price, size) for price, size in side if size]
        data += uint(len(occupied))
        for price, size in occupied:
            data += sint(price - base) + uint(size)
            base = price
    return Entry(TID_SNAPSHOT, data, True)


def restart_mark():
    """All-quarantined status entry that opens the snapshot pair after a reset."""
    return Entry(TID_STATUS, bytes((0x80,)) + uint(0) + uint(3) + uint(7) + uint(0), True)
