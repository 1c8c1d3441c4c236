# ============================================================================
# decoder.py : member-side feed decoder and book builder
# ============================================================================

import os
import struct
import sys
import xml.etree.ElementTree as ElementTree
import zlib
from dataclasses import dataclass, field

TEMPLATE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                             "templates", "mdp_templates.xml")

CHANNELS = 3
INSTRUMENTS = 256
DEPTH = 16
RECORD_BYTES = 32
RAW_TID = 0

NEW, CHANGE, DELETE = 0, 1, 2
BID, ASK = 0, 1
STATUS_GOOD, STATUS_QUARANTINED, STATUS_RESYNCED, STATUS_ALL_QUARANTINED = 0, 1, 2, 3
STATUS_START_OF_DAY = 4


class DecodeError(Exception):
    """A payload, entry or frame that breaks the feed format."""


# ============================================================================
# Templates
# ============================================================================

INTEGER_KINDS = {"uInt32": (False, 32), "int32": (True, 32),
                 "uInt64": (False, 64), "int64": (True, 64)}


@dataclass
class TemplateField:
    name: str
    signed: bool
    width: int
    delta: bool = False
    key: str = None


@dataclass
class TemplateGroup:
    name: str
    length: str
    fields: list


@dataclass
class TemplateDef:
    tid: int
    name: str
    items: list


def _tag(element):
    return element.tag.rsplit("}", 1)[-1]


def _integer(element):
    kind = _tag(element)
    if kind not in INTEGER_KINDS:
        raise DecodeError("unsupported template element %s" % kind)
    signed, width = INTEGER_KINDS[kind]
    operators = [_tag(child) for child in element]
    if any(operator != "delta" for operator in operators):
        raise DecodeError("unsupported operator on %s" % element.get("name"))
    name = element.get("name")
    key = None
    if operators:
        key = list(element)[0].get("key", name)
    return TemplateField(name, signed, width, bool(operators), key)


def read_templates(path=TEMPLATE_PATH):
    """Templates of the file by template ID, read with ElementTree."""
    root = ElementTree.parse(path).getroot()
    templates = {}
    for node in root:
        if _tag(node) != "template":
            continue
        items = []
        for element in node:
            if _tag(element) == "sequence":
                children = list(element)
                if not children or _tag(children[0]) != "length":
                    raise DecodeError("sequence %s without a length" % element.get("name"))
                items.append(TemplateGroup(element.get("name"), children[0].get("name"),
                                           [_integer(child) for child in children[1:]]))
            else:
                items.append(_integer(element))
        tid = int(node.get("id"))
        templates[tid] = TemplateDef(tid, node.get("name"), items)
    return templates


# ============================================================================
# Stop-bit primitives
# ============================================================================

def read_uint(data, position):
    """(value, next position) of an unsigned stop-bit integer in the fewest bytes."""
    start = position
    value = 0
    while True:
        if position >= len(data):
            raise DecodeError("stop-bit integer runs past the payload at %d" % start)
        byte = data[position]
        position += 1
        value = (value << 7) | (byte & 0x7F)
        if byte & 0x80:
            break
    if position - start > 1 and data[start] == 0x00:
        raise DecodeError("unsigned integer at %d is not in its fewest bytes" % start)
    return value, position


def read_int(data, position):
    """(value, next position) of a signed stop-bit integer in the fewest bytes."""
    start = position
    value, position = read_uint_raw(data, position)
    bits = 7 * (position - start)
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    if position - start > 1:
        first, second = data[start] & 0x7F, data[start + 1] & 0x40
        if (first == 0x00 and not second) or (first == 0x7F and second):
            raise DecodeError("signed integer at %d is not in its fewest bytes" % start)
    return value, position


def read_uint_raw(data, position):
    start = position
    value = 0
    while True:
        if position >= len(data):
            raise DecodeError("stop-bit integer runs past the payload at %d" % start)
        byte = data[position]
        position += 1
        value = (value << 7) | (byte & 0x7F)
        if byte & 0x80:
            return value, position


def read_pmap(data, position):
    """(template ID present, next position) of a one-byte presence map."""
    if position >= len(data):
        raise DecodeError("presence map missing at %d" % position)
    byte = data[position]
    if byte & 0x80 == 0 or byte & 0x3F:
        raise DecodeError("presence map 0x%02X at %d is not one byte with bits 5:0 zero"
                          % (byte, position))
    return bool(byte & 0x40), position + 1


# ============================================================================
# Record frames
# ============================================================================

def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def record_fields(frame):
    """Fields of a 32-byte record frame, level as the 0..15 code. Checks type and CRC."""
    if len(frame) != RECORD_BYTES:
        raise DecodeError("record frame of %d bytes" % len(frame))
    words = struct.unpack(">8I", frame)
    if words[0] >> 24 != 0xA1:
        raise DecodeError("frame type 0x%02X is not a record" % (words[0] >> 24))
    if crc32c(frame[:28]) != words[7]:
        raise DecodeError("record CRC-32C mismatch")
    return {"action": (words[0] >> 20) & 3, "side": (words[0] >> 19) & 1,
            "eom": (words[0] >> 16) & 1, "level": (words[0] >> 8) & 15,
            "instrument": words[0] & 0xFF, "price": words[1], "size": words[2],
            "iseq": words[3], "cseq": (words[4] << 32) | words[5]}


def record_frame(action, side, eom, level, instrument, price, size, iseq, cseq):
    """32-byte record frame with its CRC, level as the 0..15 code."""
    word0 = (0xA1 << 24) | (action << 20) | (side << 19) | (eom << 16) | (level << 8) | instrument
    body = struct.pack(">7I", word0, price, size, iseq, cseq >> 32, cseq & 0xFFFFFFFF, 0)
    return body + struct.pack(">I", crc32c(body))


# ============================================================================
# Payloads
# ============================================================================

@dataclass
class Entry:
    tid: int
    name: str
    values: dict


@dataclass
class Payload:
    sequence: int
    tid: int
    entries: list


def _value(data, position, item, bases):
    if item.signed:
        value, position = read_int(data, position)
    else:
        value, position = read_uint(data, position)
    if item.delta:
        value += bases.get(item.key, 0)
        bases[item.key] = value
    limit = 1 << item.width
    if item.signed and not -(limit >> 1) <= value < (limit >> 1):
        raise DecodeError("%s out of range" % item.name)
    if not item.signed and value >= limit:
        raise DecodeError("%s out of range" % item.name)
    return value, position


def decode_payload(data, templates=None):
    """Packet sequence number and entries of one UDP payload."""
    templates = templates if templates is not None else default_templates()
    data = bytes(data)
    if len(data) < 8:
        raise DecodeError("payload of %d bytes" % len(data))
    sequence = struct.unpack(">I", data[:4])[0]
    if data[4] != 0xC0:
        raise DecodeError("header presence map 0x%02X" % data[4])
    first_tid, position = read_uint(data, 5)
    count, position = read_uint(data, position)
    if not 1 <= count <= 64:
        raise DecodeError("entry count %d" % count)

    # pass-through entries
    if first_tid == RAW_TID:
        entries = []
        for _ in range(count):
            frame = data[position:position + RECORD_BYTES]
            if len(frame) != RECORD_BYTES:
                raise DecodeError("raw entry cut short")
            entries.append(Entry(RAW_TID, "Record", record_fields(frame)))
            position += RECORD_BYTES
        if position != len(data):
            raise DecodeError("%d bytes after the last entry" % (len(data) - position))
        return Payload(sequence, first_tid, entries)

    # template entries
    bases = {}
    entries = []
    previous = first_tid
    for index in range(count):
        tid_present, position = read_pmap(data, position)
        if index == 0 and tid_present:
            raise DecodeError("first entry carries a template ID")
        tid = previous
        if tid_present:
            tid, position = read_uint(data, position)
            if tid == previous:
                raise DecodeError("template ID %d repeated at entry %d" % (tid, index))
        if tid not in templates:
            raise DecodeError("unknown template ID %d" % tid)
        template = templates[tid]
        values = {}
        for item in template.items:
            if isinstance(item, TemplateGroup):
                length, position = read_uint(data, position)
                if length > DEPTH:
                    raise DecodeError("%s of %d elements" % (item.length, length))
                values[item.length] = length
                elements = []
                for _ in range(length):
                    element = {}
                    for member in item.fields:
                        element[member.name], position = _value(data, position, member, bases)
                    elements.append(element)
                values[item.name] = elements
            else:
                values[item.name], position = _value(data, position, item, bases)
        entries.append(Entry(tid, template.name, values))
        previous = tid
    if position != len(data):
        raise DecodeError("%d bytes after the last entry" % (len(data) - position))
    return Payload(sequence, first_tid, entries)


_TEMPLATES = {}


def default_templates():
    if TEMPLATE_PATH not in _TEMPLATES:
        _TEMPLATES[TEMPLATE_PATH] = read_templates(TEMPLATE_PATH)
    return _TEMPLATES[TEMPLATE_PATH]


# ============================================================================
# Ethernet, IPv4 and UDP
# ============================================================================

@dataclass
class FeedFrame:
    dst_mac: bytes
    src_mac: bytes
    src_ip: bytes
    dst_ip: bytes
    src_port: int
    dst_port: int
    ttl: int
    payload: bytes


def _ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse_frame(data, preamble=True):
    """Headers and UDP payload of a feed frame. Checks preamble, FCS, IPv4 and UDP."""
    data = bytes(data)
    if preamble:
        if data[:8] != b"\x55" * 7 + b"\xD5":
            raise DecodeError("bad preamble or SFD")
        data = data[8:]
    if len(data) < 64:
        raise DecodeError("frame of %d bytes below the 64-byte minimum" % len(data))
    body, fcs = data[:-4], data[-4:]
    if struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF) != fcs:
        raise DecodeError("FCS mismatch")
    if struct.unpack(">H", body[12:14])[0] != 0x0800:
        raise DecodeError("EtherType is not IPv4")

    # IPv4
    header = body[14:34]
    if header[0] != 0x45:
        raise DecodeError("IPv4 version or IHL")
    total = struct.unpack(">H", header[2:4])[0]
    if header[9] != 17:
        raise DecodeError("IP protocol %d" % header[9])
    if struct.unpack(">H", header[6:8])[0] != 0x4000:
        raise DecodeError("IPv4 flags and fragment offset")
    if _ones_sum(header) != 0xFFFF:
        raise DecodeError("IPv4 header checksum")
    if total < 28 or 14 + total > len(body):
        raise DecodeError("IPv4 total length %d" % total)
    if any(body[14 + total:]) or (len(body) > 60 and 14 + total != len(body)):
        raise DecodeError("pad is not zero or not needed")

    # UDP
    udp = body[34:14 + total]
    length = struct.unpack(">H", udp[4:6])[0]
    if length != total - 20:
        raise DecodeError("UDP length %d against IPv4 %d" % (length, total))
    checksum = struct.unpack(">H", udp[6:8])[0]
    if checksum == 0:
        raise DecodeError("UDP checksum absent")
    pseudo = header[12:20] + struct.pack(">BBH", 0, 17, length)
    if _ones_sum(pseudo + udp) != 0xFFFF:
        raise DecodeError("UDP checksum")
    return FeedFrame(body[0:6], body[6:12], header[12:16], header[16:20],
                     struct.unpack(">H", udp[0:2])[0], struct.unpack(">H", udp[2:4])[0],
                     header[8], udp[8:])


# ============================================================================
# Packet sequence
# ============================================================================

NEW_PACKET, DUPLICATE, GAP, LOST_RESTART = "new", "duplicate", "gap", "lost_restart"
RESTART = "restart"

# A pair's feed buffer holds at most eight unretired datagrams, so no resend
# reaches further below the expected sequence.
RESEND_DEPTH = 8


def _sequence_diff(a, b):
    difference = (a - b) & 0xFFFFFFFF
    return difference - (1 << 32) if difference & 0x80000000 else difference


def is_restart(payload):
    """True for a datagram whose only entry is the all-quarantined status, at any number."""
    return (len(payload.entries) == 1
            and payload.entries[0].name == "InstrumentStatus"
            and payload.entries[0].values["Status"] == STATUS_ALL_QUARANTINED)


class PacketSequence:
    """Packet sequence continuity of one pair: gaps, copies and restarts.

    The verdict depends on the distance from the expected sequence alone.
    log holds (verdict, sequence, expected) for every verdict but new.
    restart_log holds the same for every restart taken, found by content.
    """

    def __init__(self):
        self.expected = None
        self.log = []
        self.restart_log = []

    def check(self, payload):
        """Verdict of one payload. Only a duplicate is to be skipped."""
        sequence = payload.sequence
        difference = 0 if self.expected is None else _sequence_diff(sequence, self.expected)
        if difference == 0:
            verdict = NEW_PACKET
        elif -RESEND_DEPTH <= difference < 0:
            verdict = DUPLICATE
        elif difference > 0:
            verdict = GAP
        else:
            verdict = LOST_RESTART
        if verdict != NEW_PACKET:
            self.log.append((verdict, sequence, self.expected))
        if verdict == DUPLICATE:
            return verdict
        if is_restart(payload):
            self.restart_log.append((RESTART, sequence, self.expected))
        self.expected = (sequence + 1) & 0xFFFFFFFF
        return verdict

    def gaps(self):
        return [item for item in self.log if item[0] == GAP]

    def duplicates(self):
        return [item for item in self.log if item[0] == DUPLICATE]

    def lost_restarts(self):
        return [item for item in self.log if item[0] == LOST_RESTART]

    def restarts(self):
        return list(self.restart_log)


def _segments(payloads):
    # Numbers go back only after a power reset. Its copies inside the window
    # are dropped and a longer step back opens a segment, so no segment holds
    # a number twice.
    sequence = PacketSequence()
    segments = [{}]
    for payload in payloads:
        verdict = sequence.check(payload)
        if verdict == LOST_RESTART:
            segments.append({})
        if verdict != DUPLICATE:
            segments[-1].setdefault(payload.sequence, payload)
    return segments, sequence


def merge_feeds(feed_a, feed_b):
    """One copy of every datagram of an A/B pair, arbitrated by packet sequence.

    Returns (payloads, report). The report lists the sequences missing from
    both feeds, copies that differ between A and B, each side's verdict log
    and each side's restarts.
    """
    segments_a, sequence_a = _segments(feed_a)
    segments_b, sequence_b = _segments(feed_b)
    report = {"missing": [], "differ": [], "log_a": sequence_a.log, "log_b": sequence_b.log,
              "restarts_a": sequence_a.restarts(), "restarts_b": sequence_b.restarts(),
              "segments": (len(segments_a), len(segments_b))}
    merged = []
    for index in range(max(len(segments_a), len(segments_b))):
        part_a = segments_a[index] if index < len(segments_a) else {}
        part_b = segments_b[index] if index < len(segments_b) else {}
        union = dict(part_b)
        for sequence, payload in part_a.items():
            if sequence in union and union[sequence] != payload:
                report["differ"].append((index, sequence))
            union[sequence] = payload
        if not union:
            continue
        first = min(union, key=lambda sequence: _sequence_diff(sequence, next(iter(union))))
        ordered = sorted(union, key=lambda sequence: _sequence_diff(sequence, first))
        for sequence in range(0, _sequence_diff(ordered[-1], first) + 1):
            if (first + sequence) & 0xFFFFFFFF not in union:
                report["missing"].append((index, (first + sequence) & 0xFFFFFFFF))
        merged.extend(union[sequence] for sequence in ordered)
    return merged, report


# ============================================================================
# Member books
# ============================================================================

@dataclass
class Instrument:
    bids: list = field(default_factory=lambda: [(0, 0)] * DEPTH)
    asks: list = field(default_factory=lambda: [(0, 0)] * DEPTH)
    iseq: int = 0
    stale: bool = False
    floor: int = None

    def side(self, side):
        return self.bids if side == BID else self.asks

    def levels(self, side):
        """Occupied levels from level 1, as (price, size)."""
        return [level for level in self.side(side) if level[1] != 0]


class MemberBook:
    """Books of one channel as a member rebuilds them from the feed."""

    def __init__(self, channel=0):
        self.channel = channel
        self.instruments = [Instrument() for _ in range(INSTRUMENTS)]
        self.status_log = []
        # trades that do not fit the member's own level
        self.mismatches = []

    def _target(self, values):
        """Instrument, row and level index of an update, or None when a snapshot covers it."""
        instrument = self.instruments[values["Instrument"]]
        if instrument.floor is not None:
            if _sequence_diff(values["InstrumentSeq"], instrument.floor) <= 0:
                return None
            instrument.floor = None
        index = values["Level"] - 1
        if not 0 <= index < DEPTH:
            raise DecodeError("level %d" % values["Level"])
        return instrument, instrument.side(values["Side"]), index

    def apply_update(self, values):
        target = self._target(values)
        if target is None:
            return
        instrument, row, index = target
        level = (values["Price"], values["Size"])
        action = values["Action"]
        if action == NEW:
            row[index + 1:] = row[index:DEPTH - 1]
            row[index] = level
        elif action == CHANGE:
            row[index] = level
        elif action == DELETE:
            row[index:DEPTH - 1] = row[index + 1:]
            row[DEPTH - 1] = (0, 0)
        else:
            raise DecodeError("book update with action %d" % action)
        row[:] = [item if item[1] else (0, 0) for item in row]
        instrument.iseq = values["InstrumentSeq"]

    def apply_trade(self, values):
        """Take the traded size off the level hit, and remove the level when none is left."""
        target = self._target(values)
        if target is None:
            return
        instrument, row, index = target
        price, size = row[index]
        if size == 0 or price != values["Price"] or size < values["Size"]:
            self.mismatches.append(dict(values))
        if size > values["Size"]:
            row[index] = (price, size - values["Size"])
        else:
            row[index:DEPTH - 1] = row[index + 1:]
            row[DEPTH - 1] = (0, 0)
        instrument.iseq = values["InstrumentSeq"]

    def apply_status(self, values):
        status = values["Status"]
        self.status_log.append(dict(values))
        if status == STATUS_QUARANTINED:
            instrument = self.instruments[values["Instrument"]]
            instrument.stale = True
            instrument.iseq = values["InstrumentSeq"]
        elif status == STATUS_RESYNCED:
            self.instruments[values["Instrument"]] = Instrument(iseq=values["InstrumentSeq"])
        elif status == STATUS_ALL_QUARANTINED:
            for instrument in self.instruments:
                instrument.stale = True
        elif status == STATUS_START_OF_DAY:
            self.instruments = [Instrument() for _ in range(INSTRUMENTS)]
        else:
            raise DecodeError("instrument status %d" % status)

    def load_snapshot(self, values):
        if values["Channel"] != self.channel:
            raise DecodeError("snapshot of channel %d loaded into %d"
                              % (values["Channel"], self.channel))
        # Updates already in the snapshot may still arrive on the channel feed, so
        # updates at or below its sequence are skipped until a newer one comes.
        instrument = Instrument(iseq=values["InstrumentSeq"], stale=values["Status"] != 0,
                                floor=values["InstrumentSeq"])
        for side, name in ((BID, "BidLevels"), (ASK, "AskLevels")):
            row = instrument.side(side)
            for index, element in enumerate(values[name]):
                row[index] = (element["Price"], element["Size"])
        self.instruments[values["Instrument"]] = instrument

    def apply_entry(self, entry):
        if entry.name == "BookUpdate":
            self.apply_update(entry.values)
        elif entry.name == "Trade":
            self.apply_trade(entry.values)
        elif entry.name == "InstrumentStatus":
            self.apply_status(entry.values)
        elif entry.name == "Snapshot":
            self.load_snapshot(entry.values)
        else:
            raise DecodeError("entry %s on a channel feed" % entry.name)

    def view(self, instrument):
        """(bids, asks, iseq, stale) of one instrument, occupied levels only."""
        item = self.instruments[instrument]
        return item.levels(BID), item.levels(ASK), item.iseq, item.stale

    def rows(self, instrument):
        """Both 16-level rows as sent, empty levels as (0, 0)."""
        item = self.instruments[instrument]
        return list(item.bids), list(item.asks)


class Member:
    """Member of the three channel pairs and the snapshot pair."""

    def __init__(self, templates=None):
        self.templates = templates if templates is not None else default_templates()
        self.books = [MemberBook(channel) for channel in range(CHANNELS)]
        self.sequences = [PacketSequence() for _ in range(CHANNELS + 1)]
        self.records = [[] for _ in range(CHANNELS)]

    def receive(self, pair, data, frame=False):
        """Decode and apply one datagram of a pair. Returns the sequence verdict."""
        payload = decode_payload(parse_frame(data).payload if frame else data, self.templates)
        verdict = self.sequences[pair].check(payload)
        if verdict == DUPLICATE:
            return verdict
        self.apply(pair, payload)
        return verdict

    def apply(self, pair, payload):
        for entry in payload.entries:
            if entry.tid == RAW_TID:
                self.records[pair].append(entry.values)
            elif pair == CHANNELS:
                # the restart mark changes no book
                if entry.name == "InstrumentStatus" and is_restart(payload):
                    continue
                if entry.name != "Snapshot":
                    raise DecodeError("entry %s on the snapshot pair" % entry.name)
                self.books[entry.values["Channel"]].load_snapshot(entry.values)
            else:
                if entry.name == "Snapshot":
                    raise DecodeError("snapshot entry on channel pair %d" % pair)
                self.books[pair].apply_entry(entry)


# ============================================================================
# Command line
# ============================================================================

def read_frames_hex(path):
    """Frames from a file of one byte a line as {last, first, byte} in hex."""
    frames, current = [], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 8 & 1:
                current = bytearray()
            if current is None:
                raise DecodeError("%s:%d byte outside a frame" % (path, number))
            current.append(value & 0xFF)
            if value >> 9 & 1:
                frames.append(bytes(current))
                current = None
    if current is not None:
        raise DecodeError("%s ends inside a frame" % path)
    return frames


def main(argv=None):
    """python3 -m mdp.decoder PAIR FRAMES.hex [...]: print every entry."""
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) < 2:
        print("usage: python3 -m mdp.decoder PAIR FRAMES.hex [...]", file=sys.stderr)
        return 2
    pair = int(argv[0])
    member = Member()
    for path in argv[1:]:
        for data in read_frames_hex(path):
            payload = decode_payload(parse_frame(data).payload, member.templates)
            verdict = member.sequences[pair].check(payload)
            restart = verdict != DUPLICATE and is_restart(payload)
            print("packet %d %s%s" % (payload.sequence, verdict, " restart" if restart else ""))
            if verdict != DUPLICATE:
                member.apply(pair, payload)
            for entry in payload.entries:
                print("  %s %s" % (entry.name, entry.values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
