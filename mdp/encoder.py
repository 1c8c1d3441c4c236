# ============================================================================
# encoder.py : FAST entries and datagram payloads
# ============================================================================

import struct

from .book import EVENT_UPDATE, EVENT_CLOSE, STATUS_ALL_QUARANTINED, REASON_CHANNEL
from .record import ACT_TRADE
from .fast import encode_uint, encode_int, int_size, uint_size
from .templates import Sequence, by_name, default_templates

# ============================================================================
# Sizes
# ============================================================================

TID_RAW_RECORD = 0
TID_BOOK_UPDATE = 1
TID_STATUS = 2
TID_SNAPSHOT = 3
TID_TRADE = 4

HEADER_PMAP = 0xC0
PAYLOAD_HEADER_BYTES = 7
IP_UDP_HEADER_BYTES = 20 + 8
UPDATE_TEMPLATES = ("BookUpdate", "Trade")
DGRAM_ENTRIES = 64
RAW_DGRAM_ENTRIES = 32

# copies of a pair's first datagram after a power reset, numbers 0 to 16
RESTART_COPIES = 17

# preamble and SFD 8, Ethernet 14, IPv4 20, UDP 8, FCS 4, gap 12
FIXED_WIRE_BYTES = 8 + 14 + 20 + 8 + 4 + 12
LINE_BYTES_PER_SECOND = 125_000_000

# Largest value of each field, from the record and event widths.
FIELD_LIMITS = {
    "Action": 3,
    "Side": 1,
    "Instrument": 255,
    "Level": 16,
    "Price": 0xFFFFFFFF,
    "Size": 0xFFFFFFFF,
    "InstrumentSeq": 0xFFFFFFFF,
    "Status": 15,
    "Reason": 15,
    "Channel": 2,
    "ChannelSeq": 0xFFFFFFFFFFFFFFFF,
    "BidCount": 16,
    "AskCount": 16,
}


# ============================================================================
# Entry coding
# ============================================================================

def _encode_fields(fields, values, bases, out):
    for item in fields:
        if isinstance(item, Sequence):
            elements = values[item.name]
            out += encode_uint(len(elements))
            for element in elements:
                _encode_fields(item.fields, element, bases, out)
        elif item.operator == "delta":
            value = values[item.name]
            out += encode_int(value - bases.get(item.key, 0))
            bases[item.key] = value
        elif item.signed:
            out += encode_int(values[item.name])
        else:
            out += encode_uint(values[item.name])


def encode_entry(template, values, bases, tid_present):
    """Entry bytes, updating the delta bases of the datagram in place."""
    out = bytearray((0xC0 if tid_present else 0x80,))
    if tid_present:
        out += encode_uint(template.tid)
    _encode_fields(template.fields, values, bases, out)
    return bytes(out)


def event_values(event):
    """Template field values of an UPDATE or STATUS event."""
    return {
        "Action": event.action,
        "Side": event.side,
        "Instrument": event.instrument,
        "Level": event.level + 1,
        "Price": event.price,
        "Size": event.size,
        "InstrumentSeq": event.iseq,
        "Status": event.status,
        "Reason": event.reason,
    }


def snapshot_values(state):
    """Template field values of a snapshot capture."""
    return {
        "Channel": state.channel,
        "Instrument": state.instrument,
        "Status": state.status,
        "InstrumentSeq": state.iseq,
        "ChannelSeq": state.cseq,
        "BidLevels": [{"Price": price, "Size": size} for price, size in state.bids],
        "AskLevels": [{"Price": price, "Size": size} for price, size in state.asks],
    }


# ============================================================================
# Datagram builder
# ============================================================================

class Datagram:
    """Open datagram of one pair with its packet sequence.

    copies is the number of times that the next datagram closed goes out,
    each under its own number. A power reset sets it, and only the first
    close after it uses it up.
    """

    def __init__(self, sequence=0, copies=0):
        self.sequence = sequence
        self.copies = copies
        self.copied = 0
        self._open()

    def _open(self):
        self.body = bytearray()
        self.count = 0
        self.first_tid = None
        self.previous_tid = None
        self.bases = {}
        self.entries = []

    def add(self, template, values):
        tid_present = self.count > 0 and template.tid != self.previous_tid
        entry = encode_entry(template, values, self.bases, tid_present)
        self._append(template.tid, entry)
        return entry

    def add_raw(self, tid, data):
        self._append(tid, bytes(data))

    def _append(self, tid, entry):
        if self.count == 0:
            self.first_tid = tid
        self.previous_tid = tid
        self.count += 1
        self.body += entry
        self.entries.append((tid, entry))

    def _payload(self):
        payload = (struct.pack(">I", self.sequence) + bytes((HEADER_PMAP,))
                   + encode_uint(self.first_tid) + encode_uint(self.count)
                   + bytes(self.body))
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return payload

    def close(self):
        """Payload of the open datagram, or None when it has no entry.
        Raises when copies are owed, which close_copies gives."""
        if self.count == 0:
            return None
        if self.copies > 1:
            raise ValueError("%d copies owed, use close_copies" % self.copies)
        self.copies = 0
        self.copied = 0
        payload = self._payload()
        self._open()
        return payload

    def close_copies(self):
        """Payloads of the open datagram, one for each copy owed and at least
        one, numbered in turn. Empty when it has no entry."""
        return self.close_some(max(1, self.copies))

    def close_some(self, count):
        """Payloads of the first count copies of the open datagram, the rest
        still owed. Empty when it has no entry."""
        if self.count == 0:
            return []
        if not 0 < count <= max(1, self.copies):
            raise ValueError("%d of %d copies closed" % (count, self.copies))
        payloads = [self._payload() for _ in range(count)]
        self.copied = count if self.copies > 1 else 0
        self.copies = max(0, self.copies - count)
        if self.copies == 0:
            self._open()
        return payloads

    def take_back(self, closed):
        """A reset that came when only the first closed of the copies just
        closed had been closed owes the rest to the next datagram, under the
        same numbers. Returns how many payloads it takes back."""
        if not 0 < closed <= self.copied:
            raise ValueError("%d of %d copies closed" % (closed, self.copied))
        owed = self.copied - closed
        self.sequence = (self.sequence - owed) & 0xFFFFFFFF
        self.copies = owed
        self.copied = 0
        return owed

    def discard(self):
        self._open()


# ============================================================================
# Channel, snapshot and pass-through encoders
# ============================================================================

class ChannelEncoder:
    """Events of one channel to closed datagram payloads."""

    def __init__(self, templates=None):
        names = by_name(templates or default_templates())
        self.update_template = names["BookUpdate"]
        self.trade_template = names["Trade"]
        self.status_template = names["InstrumentStatus"]
        self.datagram = Datagram()
        # every entry as (tid, bytes, close), for the entry-stream testbench
        self.entry_log = []

    def push(self, event):
        """Payloads closed by this event (zero or one)."""
        if event.kind == EVENT_CLOSE:
            return self.datagram.close_copies()
        if event.kind != EVENT_UPDATE:
            template = self.status_template
        elif event.action == ACT_TRADE:
            template = self.trade_template
        else:
            template = self.update_template
        entry = self.datagram.add(template, event_values(event))
        close = bool(event.eom) or self.datagram.count == DGRAM_ENTRIES
        self.entry_log.append((template.tid, entry, close))
        if close:
            return self.datagram.close_copies()
        return []

    def reset(self, copies=None):
        """Flush of a channel or core reset: the open datagram is dropped, and
        the packet sequence and any copies owed are kept. A reset that came
        when only copies of the power-up restart datagram had closed owes the
        rest to the next datagram and returns how many it takes back."""
        owed = 0 if copies is None else self.datagram.take_back(copies)
        self.datagram.discard()
        return owed

    def power_reset(self, copies=RESTART_COPIES):
        """Power reset: the sequence starts at zero, and the first datagram
        closed after it goes out copies times."""
        self.datagram = Datagram(0, copies)


class SnapshotEncoder:
    """Snapshot captures to one-entry datagrams on the snapshot pair."""

    def __init__(self, templates=None):
        names = by_name(templates or default_templates())
        self.template = names["Snapshot"]
        self.status_template = names["InstrumentStatus"]
        self.datagram = Datagram()
        self.restart_pending = True

    def restart(self):
        """The restart mark, once after a reset and before the first
        snapshot, as many times as copies are owed."""
        if not self.restart_pending:
            return []
        self.restart_pending = False
        if not self.datagram.count:
            self.datagram.add(self.status_template, self._mark_values())
        return self.datagram.close_copies()

    @staticmethod
    def _mark_values():
        return {"Instrument": 0, "Status": STATUS_ALL_QUARANTINED,
                "Reason": REASON_CHANNEL, "InstrumentSeq": 0}

    def push(self, state):
        self.datagram.add(self.template, snapshot_values(state))
        return self.datagram.close()

    def reset(self):
        """Core reset: one restart mark under the next number."""
        self.datagram.discard()
        self.restart_pending = True

    def discard(self, copies=0, retired=False):
        """Transmit reset: copies is the number of the restart marks still
        owed that the packer had closed when the discard came, and retired
        whether a datagram of the pair had left whole since the reset. The
        closed marks keep their numbers, the copies not yet closed are owed
        to the mark sent again, and the mark is sent again too when nothing
        had retired. Returns the payloads closed."""
        if not self.restart_pending or not copies:
            return []
        if not self.datagram.count:
            self.datagram.add(self.status_template, self._mark_values())
        payloads = self.datagram.close_some(copies)
        self.restart_pending = self.datagram.copies > 0 or not retired
        return payloads

    def power_reset(self, copies=RESTART_COPIES):
        """Power reset: the mark goes out copies times from number zero."""
        self.datagram = Datagram(0, copies)
        self.restart_pending = True


class PassThroughEncoder:
    """Raw 32-byte record frames, closed at end of message or 32 entries."""

    def __init__(self):
        self.datagram = Datagram()

    def push(self, frame, eom):
        self.datagram.add_raw(TID_RAW_RECORD, frame)
        if eom or self.datagram.count == RAW_DGRAM_ENTRIES:
            return [self.datagram.close()]
        return []

    def reset(self, copies=None):
        """Flush: the open datagram is dropped and the sequence kept. The
        image owes no copies, so copies must be None."""
        if copies is not None:
            raise ValueError("the pass-through image has no restart copies")
        self.datagram.discard()
        return 0

    def power_reset(self, copies=0):
        """Power reset: the sequence starts at zero. The pass-through image
        has no restart datagram, so it owes no copies."""
        self.datagram = Datagram(0, copies)


# ============================================================================
# Entry stream beats
# ============================================================================

def entry_beats(tid, entry, close):
    """Beats (data, bytes, last, close, tid) of one entry on the entry stream."""
    beats = []
    for offset in range(0, len(entry), 8):
        chunk = entry[offset:offset + 8]
        data = int.from_bytes(chunk.ljust(8, b"\x00"), "big")
        last = offset + 8 >= len(entry)
        beats.append((data, len(chunk), int(last), int(close and last), tid))
    return beats


def write_entry_hex(path, entry_log):
    """Entry-stream beats of (tid, entry, close) items as {tid, close, last, bytes, data}."""
    with open(path, "w") as out:
        for tid, entry, close in entry_log:
            for data, count, last, close_bit, _ in entry_beats(tid, entry, close):
                word = (tid << 70) | (close_bit << 69) | (last << 68) | (count << 64) | data
                out.write("%020x\n" % word)


# ============================================================================
# Sizes and feed budget
# ============================================================================

def _field_size(item):
    if isinstance(item, Sequence):
        limit = FIELD_LIMITS[item.length.name]
        return uint_size(limit) + limit * sum(_field_size(child) for child in item.fields)
    limit = FIELD_LIMITS[item.name]
    if item.operator == "delta" or item.signed:
        return max(int_size(limit), int_size(-limit))
    return uint_size(limit)


def largest_entry_size(template, tid_present=False):
    """Largest coded entry of a template, presence map included."""
    size = 1 + sum(_field_size(item) for item in template.fields)
    return size + (uint_size(template.tid) if tid_present else 0)


def largest_entry_sizes(templates=None):
    """Largest entry of each template by name, without a template ID byte."""
    return {template.name: largest_entry_size(template)
            for template in (templates or default_templates()).values()}


def largest_body(count, names=UPDATE_TEMPLATES, templates=None):
    """Largest entry bytes of count entries, each of any template in names.

    Only a change of template adds a byte, so the worst run alternates.
    """
    table = by_name(templates or default_templates())
    best = {name: largest_entry_size(table[name]) for name in names}
    for _ in range(count - 1):
        best = {name: max(best[previous]
                          + largest_entry_size(table[name], tid_present=previous != name)
                          for previous in names)
                for name in names}
    return max(best.values())


def largest_payload(templates=None):
    """Largest channel UDP payload, the header and 64 update entries."""
    return PAYLOAD_HEADER_BYTES + largest_body(DGRAM_ENTRIES, templates=templates)


def feed_budget(updates=8, body_bytes=None):
    """Wire bytes of one datagram and the updates a gigabit port carries."""
    if body_bytes is None:
        body_bytes = largest_body(updates)
    wire = FIXED_WIRE_BYTES + PAYLOAD_HEADER_BYTES + body_bytes
    rate = updates * LINE_BYTES_PER_SECOND / wire
    return {
        "body_bytes": body_bytes,
        "fixed_bytes": FIXED_WIRE_BYTES,
        "header_bytes": PAYLOAD_HEADER_BYTES,
        "wire_bytes": wire,
        "updates_per_second": rate,
        "margin": rate / 4_000_000 - 1,
    }


# ============================================================================
# Budget table
# ============================================================================

def main():
    """Print the feed arithmetic of the largest update entries."""
    for name, size in largest_entry_sizes().items():
        print("%-26s %8d bytes" % ("largest " + name, size))
    budget = feed_budget()
    loose = feed_budget(body_bytes=8 * (largest_entry_sizes()["BookUpdate"] + 1))
    print("%-26s %8d bytes" % ("fixed wire cost", budget["fixed_bytes"]))
    print("%-26s %8d bytes" % ("payload header", budget["header_bytes"]))
    print("%-26s %8d bytes" % ("8-entry body", budget["body_bytes"]))
    print("%-26s %8d bytes" % ("8-update datagram", budget["wire_bytes"]))
    print("%-26s %8.3f M/s" % ("updates per port", budget["updates_per_second"] / 1e6))
    print("%-26s %8.2f %%" % ("margin over 4 M/s", 100 * budget["margin"]))
    print("%-26s %8d bytes" % ("8 x 22-byte datagram", loose["wire_bytes"]))
    print("%-26s %8.3f M/s" % ("8 x 22-byte update rate", loose["updates_per_second"] / 1e6))
    print("%-26s %8d bytes" % ("largest payload", largest_payload()))
    print("%-26s %8d bytes" % ("IPv4 total length", largest_payload() + IP_UDP_HEADER_BYTES))


if __name__ == "__main__":
    main()
