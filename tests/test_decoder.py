# ============================================================================
# test_decoder.py : member decoder, and books against the reference model
# ============================================================================

import struct
import zlib

import pytest

from mdp import decoder, model, stimulus
from mdp.decoder import (DecodeError, Member, MemberBook, PacketSequence, decode_payload,
                         merge_feeds, parse_frame, read_int, read_templates, read_uint)
from mdp.frames import default_ports, feed_frame
from mdp.record import Record, pack_record

# ============================================================================
# Typed-in payloads
# ============================================================================

# two BookUpdate entries, packet 5
BOOK_PAYLOAD = bytes.fromhex(
    "00000005" "c0" "81" "82"
    "80" "80" "80" "01c8" "81" "07e8" "8a" "81"
    "80" "80" "81" "01c8" "81" "8a" "02ac" "82")

# change, status (template switch), delete, packet 6
MIXED_PAYLOAD = bytes.fromhex(
    "00000006" "c0" "81" "83"
    "80" "81" "80" "01c8" "81" "07e7" "94" "83"
    "c0" "82" "01c8" "81" "83" "83"
    "c0" "81" "82" "81" "01c8" "81" "8b" "80" "84")

# one Snapshot entry, channel sequence 2^40
SNAPSHOT_PAYLOAD = bytes.fromhex(
    "00000000" "c0" "83" "81"
    "80" "82" "01c8" "80" "02ac" "200000000080"
    "82" "07e8" "85" "f6" "86" "81" "94" "87")

# restart datagram or restart mark, all quarantined, packet 0
RESTART_PAYLOAD = bytes.fromhex("00000000c08281" "80" "80" "83" "87" "80")

# pass-through, one raw record
RAW_FRAME = bytes.fromhex("a10800c8000013880000000a00000001"
                          "000000000000000000000000b3fc7a98")
RAW_PAYLOAD = bytes.fromhex("00000000" "c0" "80" "81") + RAW_FRAME


def test_templates_from_file():
    templates = read_templates()
    assert sorted(templates) == [1, 2, 3, 4]
    names = [item.name for item in templates[1].items]
    assert names == ["Action", "Side", "Instrument", "Level", "Price", "Size", "InstrumentSeq"]
    assert templates[1].items[4].delta and templates[1].items[4].signed
    assert [item.name for item in templates[2].items] == ["Instrument", "Status", "Reason",
                                                          "InstrumentSeq"]
    groups = [item for item in templates[3].items if isinstance(item, decoder.TemplateGroup)]
    assert [(group.name, group.length) for group in groups] == [("BidLevels", "BidCount"),
                                                                ("AskLevels", "AskCount")]
    assert [item.name for item in templates[4].items] == ["Instrument", "Side", "Level", "Price",
                                                          "Size", "InstrumentSeq"]
    assert templates[4].items[3].key == templates[1].items[4].key == "Price"


@pytest.mark.parametrize("data, value", [
    ("80", 0), ("ff", 127), ("0180", 128), ("01c8", 200), ("02ac", 300),
    ("0f7f7f7fff", 0xFFFFFFFF), ("200000000080", 1 << 40)])
def test_unsigned_stop_bit(data, value):
    assert read_uint(bytes.fromhex(data), 0) == (value, len(data) // 2)


@pytest.mark.parametrize("data, value", [
    ("80", 0), ("bf", 63), ("00c0", 64), ("ff", -1), ("c0", -64), ("7fbf", -65),
    ("f6", -10), ("07e8", 1000), ("0f7f7f7fff", 0xFFFFFFFF), ("7000000081", -0xFFFFFFFF)])
def test_signed_stop_bit(data, value):
    assert read_int(bytes.fromhex(data), 0) == (value, len(data) // 2)


@pytest.mark.parametrize("data, signed", [
    ("0081", False), ("7fff", True), ("00bf", True), ("0080", False), ("01", False)])
def test_stop_bit_rejects_long_or_cut_codes(data, signed):
    with pytest.raises(DecodeError):
        (read_int if signed else read_uint)(bytes.fromhex(data), 0)


def test_book_update_payload():
    payload = decode_payload(BOOK_PAYLOAD)
    assert payload.sequence == 5 and payload.tid == 1
    assert [entry.values for entry in payload.entries] == [
        {"Action": 0, "Side": 0, "Instrument": 200, "Level": 1, "Price": 1000,
         "Size": 10, "InstrumentSeq": 1},
        {"Action": 0, "Side": 1, "Instrument": 200, "Level": 1, "Price": 1010,
         "Size": 300, "InstrumentSeq": 2}]


def test_delta_base_restarts_each_datagram():
    decode_payload(BOOK_PAYLOAD)
    payload = decode_payload(MIXED_PAYLOAD)
    assert [entry.name for entry in payload.entries] == ["BookUpdate", "InstrumentStatus",
                                                        "BookUpdate"]
    assert payload.entries[0].values["Price"] == 999
    assert payload.entries[1].values == {"Instrument": 200, "Status": 1, "Reason": 3,
                                         "InstrumentSeq": 3}
    assert payload.entries[2].values["Price"] == 1010
    assert payload.entries[2].values["Action"] == 2


def test_snapshot_payload():
    payload = decode_payload(SNAPSHOT_PAYLOAD)
    values = payload.entries[0].values
    assert payload.entries[0].name == "Snapshot"
    assert (values["Channel"], values["Instrument"], values["Status"],
            values["InstrumentSeq"], values["ChannelSeq"]) == (2, 200, 0, 300, 1 << 40)
    assert values["BidLevels"] == [{"Price": 1000, "Size": 5}, {"Price": 990, "Size": 6}]
    assert values["AskLevels"] == [{"Price": 1010, "Size": 7}]


def test_pass_through_payload():
    assert decoder.crc32c(b"123456789") == 0xE3069283
    payload = decode_payload(RAW_PAYLOAD)
    assert payload.tid == 0
    assert payload.entries[0].values == {"action": 0, "side": 1, "eom": 0, "level": 0,
                                         "instrument": 200, "price": 5000, "size": 10,
                                         "iseq": 1, "cseq": 0}
    assert decoder.record_frame(0, 1, 0, 0, 200, 5000, 10, 1, 0) == RAW_FRAME
    assert pack_record(Record(0, 1, 0, 0, 200, 5000, 10, 1, 0)) == RAW_FRAME


@pytest.mark.parametrize("payload, position", [
    (BOOK_PAYLOAD, 4), (BOOK_PAYLOAD, 7), (BOOK_PAYLOAD, 6), (MIXED_PAYLOAD, 21),
    (RAW_PAYLOAD, 20), (SNAPSHOT_PAYLOAD, 9)])
def test_corrupt_byte_is_caught(payload, position):
    """A flipped byte gives an error or different values, never the same result."""
    good = decode_payload(payload)
    bad = bytearray(payload)
    bad[position] ^= 0x40
    try:
        result = decode_payload(bytes(bad))
    except DecodeError:
        return
    assert result != good


@pytest.mark.parametrize("data", [
    BOOK_PAYLOAD[:-1], BOOK_PAYLOAD + b"\x80", BOOK_PAYLOAD[:6] + b"\x83" + BOOK_PAYLOAD[7:],
    bytes.fromhex("00000001c08180"), BOOK_PAYLOAD[:7] + b"\xc1" + BOOK_PAYLOAD[8:],
    BOOK_PAYLOAD[:7] + b"\xc0\x81" + BOOK_PAYLOAD[8:]])
def test_malformed_payloads(data):
    with pytest.raises(DecodeError):
        decode_payload(data)


# ============================================================================
# Member book by hand
# ============================================================================

def update(action, side, level, price, size, iseq, instrument=7):
    return {"Action": action, "Side": side, "Instrument": instrument, "Level": level,
            "Price": price, "Size": size, "InstrumentSeq": iseq}


def test_member_book_moves_levels():
    book = MemberBook(0)
    for level in range(1, 17):
        book.apply_update(update(0, 0, level, 1000 - level, level, level))
    book.apply_update(update(0, 0, 1, 1000, 99, 17))
    bids = book.view(7)[0]
    assert len(bids) == 16 and bids[0] == (1000, 99) and bids[-1] == (985, 15)
    book.apply_update(update(2, 0, 3, 0, 0, 18))
    bids = book.view(7)[0]
    assert len(bids) == 15 and bids[2] == (997, 3)
    assert book.rows(7)[0][15] == (0, 0)
    book.apply_update(update(1, 0, 15, 900, 5, 19))
    assert book.view(7)[0][14] == (900, 5) and book.view(7)[2] == 19


def test_member_status_entries():
    book = MemberBook(1)
    book.apply_update(update(0, 1, 1, 500, 1, 1))
    book.apply_status({"Instrument": 7, "Status": 1, "Reason": 2, "InstrumentSeq": 1})
    assert book.view(7) == ([], [(500, 1)], 1, True)
    book.apply_status({"Instrument": 7, "Status": 2, "Reason": 0, "InstrumentSeq": 40})
    assert book.view(7) == ([], [], 40, False)
    book.apply_status({"Instrument": 0, "Status": 3, "Reason": 7, "InstrumentSeq": 0})
    assert all(book.view(number)[3] for number in range(256))


def test_member_start_of_day_empties_books():
    book = MemberBook(2)
    book.apply_update(update(0, 0, 1, 500, 1, 1))
    book.apply_status({"Instrument": 9, "Status": 1, "Reason": 5, "InstrumentSeq": 3})
    book.apply_status({"Instrument": 0, "Status": 4, "Reason": 0, "InstrumentSeq": 0})
    assert all(book.view(number) == ([], [], 0, False) for number in range(256))


def test_snapshot_pair_restart_mark():
    """The restart mark is found by its content at any number and changes no
    book. A power reset sends it under 0 to 16 and a core reset under the
    pair's next number (Functional Specification, sections 5.5 and 10.2)."""
    member = Member()
    for sequence in range(17):
        assert member.receive(3, with_sequence(RESTART_PAYLOAD, sequence)) == "new"
    assert member.books[0].view(0) == ([], [], 0, False)
    for sequence in (17, 18, 19):
        assert member.receive(3, with_sequence(SNAPSHOT_PAYLOAD, sequence)) == "new"
    assert member.receive(3, with_sequence(RESTART_PAYLOAD, 20)) == "new"
    assert member.receive(3, with_sequence(SNAPSHOT_PAYLOAD, 21)) == "new"
    assert member.books[2].view(200)[2] == 300
    restarts = member.sequences[3].restarts()
    assert [item[1] for item in restarts] == list(range(17)) + [20]
    assert restarts[-1] == ("restart", 20, 20)

    # a resend of the mark is a copy, and a power reset's mark far below is a lost restart
    assert member.receive(3, with_sequence(RESTART_PAYLOAD, 20)) == "duplicate"
    assert member.receive(3, with_sequence(RESTART_PAYLOAD, 0)) == "lost_restart"
    assert member.receive(3, with_sequence(RESTART_PAYLOAD, 1)) == "new"
    assert member.sequences[3].restarts()[-2:] == [("restart", 0, 22), ("restart", 1, 1)]
    assert member.books[2].view(200)[2] == 300

    # without the mark the new walk follows on the next numbers, so it shows a gap
    member = Member()
    for sequence in (17, 18, 19):
        member.receive(3, with_sequence(SNAPSHOT_PAYLOAD, sequence))
    assert member.receive(3, with_sequence(SNAPSHOT_PAYLOAD, 21)) == "gap"
    assert member.sequences[3].restarts() == []


def test_member_snapshot_and_wrong_pair():
    member = Member()
    member.receive(3, SNAPSHOT_PAYLOAD)
    assert member.books[2].view(200) == ([(1000, 5), (990, 6)], [(1010, 7)], 300, False)
    with pytest.raises(DecodeError):
        member.receive(0, SNAPSHOT_PAYLOAD)


def with_sequence(payload, sequence):
    return sequence.to_bytes(4, "big") + payload[4:]


def test_packet_sequence_gap_duplicate_restart():
    """Verdicts by the distance d from the expected number alone: new at 0,
    copy from -8 to -1, gap above 0 and lost restart below -8. A restart is
    found by its content and logged at any number (Functional Specification,
    section 10.2)."""
    checker = PacketSequence()
    verdicts = [checker.check(decode_payload(with_sequence(BOOK_PAYLOAD, sequence)))
                for sequence in (5, 6, 6, 9, 4)]
    assert verdicts == ["new", "new", "duplicate", "gap", "duplicate"]

    # a channel reset's restart under the next number
    restart = decode_payload(with_sequence(RESTART_PAYLOAD, 10))
    assert checker.check(restart) == "new"
    assert checker.check(restart) == "duplicate"
    assert checker.check(decode_payload(with_sequence(BOOK_PAYLOAD, 11))) == "new"

    # copy window edges, then a power reset with 4 expected
    assert checker.check(decode_payload(with_sequence(BOOK_PAYLOAD, 4))) == "duplicate"
    assert checker.check(decode_payload(with_sequence(BOOK_PAYLOAD, 3))) == "lost_restart"
    for sequence in range(4):
        assert checker.check(decode_payload(with_sequence(RESTART_PAYLOAD, sequence))) == \
            "duplicate"
    assert checker.check(decode_payload(with_sequence(RESTART_PAYLOAD, 4))) == "new"
    assert len(checker.gaps()) == 1 and len(checker.duplicates()) == 8
    assert checker.lost_restarts() == [("lost_restart", 3, 12)]
    assert checker.restarts() == [("restart", 10, 10), ("restart", 4, 4)]

    # a power reset with 52 expected, its copies 0 to 4 lost on both feeds
    checker = PacketSequence()
    for sequence in range(40, 52):
        checker.check(decode_payload(with_sequence(BOOK_PAYLOAD, sequence)))
    assert checker.check(decode_payload(with_sequence(RESTART_PAYLOAD, 5))) == "lost_restart"
    assert checker.check(decode_payload(with_sequence(RESTART_PAYLOAD, 6))) == "new"
    assert checker.log == [("lost_restart", 5, 52)]
    assert checker.restarts() == [("restart", 5, 52), ("restart", 6, 6)]


def test_merge_feeds():
    payloads = [decode_payload(with_sequence(BOOK_PAYLOAD, sequence)) for sequence in range(6)]
    feed_a = payloads[:2] + payloads[3:]
    feed_b = payloads[:4] + payloads[3:4] + payloads[4:5]
    merged, report = merge_feeds(feed_a, feed_b)
    assert [payload.sequence for payload in merged] == list(range(6))
    assert report["missing"] == [] and report["differ"] == []
    assert report["log_b"] == [("duplicate", 3, 4)]
    merged, report = merge_feeds(payloads[:2], payloads[3:4])
    assert report["missing"] == [(0, 2)]


def test_merge_feeds_across_a_power_reset():
    """Numbers go back only after a power reset, whose first datagram goes
    out under 0 to 16. The step back is a lost restart on each feed, and the
    merge keeps both runs whole (Functional Specification, sections 6.4 and
    10.2)."""
    first = [decode_payload(with_sequence(BOOK_PAYLOAD, sequence)) for sequence in range(40, 52)]
    copies = [decode_payload(with_sequence(RESTART_PAYLOAD, sequence)) for sequence in range(17)]
    second = [decode_payload(with_sequence(BOOK_PAYLOAD, sequence)) for sequence in (17, 18)]
    feed_a = first + copies + second
    feed_b = first[:5] + first[6:] + copies[1:] + second
    merged, report = merge_feeds(feed_a, feed_b)
    assert [payload.sequence for payload in merged] == list(range(40, 52)) + list(range(19))
    assert report["missing"] == [] and report["differ"] == []
    assert report["segments"] == (2, 2)
    assert report["log_a"] == [("lost_restart", 0, 52)]
    assert report["log_b"] == [("gap", 46, 45), ("lost_restart", 1, 52)]
    assert len(report["restarts_a"]) == 17 and len(report["restarts_b"]) == 16


# ============================================================================
# Ethernet frames
# ============================================================================

def test_frame_parse_and_corruption():
    config = default_ports()["B2"]
    frame = feed_frame(BOOK_PAYLOAD, config)
    parsed = parse_frame(frame)
    assert parsed.payload == BOOK_PAYLOAD
    assert parsed.dst_ip == bytes((239, 0, 2, 2)) and parsed.src_ip == bytes((10, 0, 2, 2))
    assert parsed.dst_port == 20002 and parsed.ttl == 16
    assert parsed.dst_mac == bytes.fromhex("01005e000202")
    assert parse_frame(feed_frame(RESTART_PAYLOAD, config)).payload == RESTART_PAYLOAD
    for position in (0, 7, 20, 30, 50, len(frame) - 1):
        bad = bytearray(frame)
        bad[position] ^= 0x01
        with pytest.raises(DecodeError):
            parse_frame(bytes(bad))


def reseal(body):
    return b"\x55" * 7 + b"\xd5" + body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


@pytest.mark.parametrize("position, message", [
    (8 + 14 + 10, "IPv4 header checksum"), (8 + 14 + 40, "UDP checksum"),
    (8 + 14 + 9, "IP protocol"), (8 + 12, "EtherType")])
def test_header_checks_behind_good_fcs(position, message):
    frame = bytearray(feed_frame(BOOK_PAYLOAD, default_ports()["A0"]))
    frame[position] ^= 0x04
    with pytest.raises(DecodeError, match=message):
        parse_frame(reseal(bytes(frame[8:-4])))


# ============================================================================
# Books against the reference model
# ============================================================================

def model_operation(item):
    kind = item["op"]
    if kind == "resync":
        return model.resync(item["channel"], item["instrument"],
                            [tuple(level) for level in item["bids"]],
                            [tuple(level) for level in item["asks"]], item["seq"])
    if kind == "core_reset":
        return model.core_reset()
    if kind == "snapshot":
        return model.snapshot(item["channel"], item["instrument"])
    return model.Operation(kind, item["channel"], **stimulus.model_placement(item))


class CrossCheck:
    """The model, a fresh shadow run and a member, fed the same steps in order."""

    def __init__(self, power_on=True, tamper=None, templates=None):
        self.publisher = model.Publisher(power_on=power_on)
        self.shadow = stimulus.ShadowRun(power_on)
        self.member = Member(templates)
        self.tamper = tamper
        self.seen = [0] * 4
        self.compared = 0
        self.drain()

    def record(self, channel, fields):
        record = Record(**{key: fields[key] for key in stimulus.RECORD_FIELDS})
        decision = self.publisher.record(channel, record)
        outcome = self.shadow.record(channel, fields)
        assert (decision.result, decision.reason) == (outcome.result, outcome.reason), \
            (channel, fields)
        if outcome.result == stimulus.REJECTED:
            entry = self.publisher.reject_log[-1]
            assert (entry.channel, entry.reason, entry.instrument, entry.iseq) == \
                (channel, outcome.reason, fields["instrument"], fields["iseq"])
        self.drain()
        return outcome

    def operation(self, item):
        reply = self.publisher.operation(model_operation(item))
        expected = self.shadow.operation(item)
        if item["op"] == "resync":
            accepted, highest = expected
            assert reply.accepted == accepted, item
            assert reply.dropped_valid == (highest is not None), item
            if highest is not None:
                assert reply.highest_dropped == highest
        self.drain()
        return expected

    def drain(self):
        """Decode new datagrams of every pair and compare books wherever none is open."""
        for pair in range(4):
            payloads = self.publisher.payloads[pair]
            for index in range(self.seen[pair], len(payloads)):
                data = payloads[index]
                if self.tamper:
                    data = self.tamper(pair, index, data)
                    if data is None:
                        continue
                # Restarts take their pair's next number, so every datagram is
                # new, except the first after a power reset in mid-run, whose
                # number 0 lies far below the expected one.
                verdict = self.member.receive(pair, data)
                power_restart = decode_payload(data).sequence == 0 and index > 0
                assert verdict == "new" or (power_restart and verdict == "lost_restart"), \
                    (pair, index, verdict)
                if pair < 3:
                    entries = [entry.values for entry in decode_payload(data).entries]
                    assert entries == self.shadow.counters[pair].datagrams[index], (pair, index)
            self.seen[pair] = len(payloads)
        for channel in range(3):
            assert len(self.publisher.payloads[channel]) == self.shadow.counters[channel].closed
            if self.shadow.closed(channel):
                self.compare(channel)

    def compare(self, channel):
        book = self.shadow.books[channel]
        member = self.member.books[channel]
        assert member.mismatches == [], (channel, member.mismatches[0])
        for number in book.touched:
            expected = book.expected(number)
            bids, asks, iseq, stale = member.view(number)
            assert stale == expected["stale"], (channel, number)
            if expected["published"]:
                assert ([list(level) for level in bids], [list(level) for level in asks],
                        iseq) == (expected["bids"], expected["asks"], expected["iseq"]), \
                    (channel, number)
                self.compared += 1


def cross_check(case, **options):
    check = CrossCheck(case.power_on, **options)
    for step in case.steps:
        if step[0] == "record":
            check.record(step[1], case.records[step[1]][step[2]])
        else:
            check.operation(case.operations[step[1]])
    for channel in range(3):
        check.compare(channel)
    return check


CASES = {case.name: case for case in stimulus.standard_cases(1)}


@pytest.mark.parametrize("name", sorted(CASES))
def test_member_books_equal_stimulus(name):
    check = cross_check(CASES[name])
    assert check.compared > 0


def test_long_random_run():
    case = stimulus.build_random("random_long", 31, 3000)
    assert sum(len(records) for records in case.records) > 9000
    check = cross_check(case)
    assert check.compared > 10000


def test_snapshot_feed_against_stimulus():
    case = CASES["random_small"]
    check = CrossCheck(case.power_on)
    for position, step in enumerate(case.steps):
        if step[0] == "record":
            check.record(step[1], case.records[step[1]][step[2]])
        else:
            check.operation(case.operations[step[1]])
        if position % 25 == 24:
            for channel in range(3):
                for number in sorted(check.shadow.books[channel].touched)[:3]:
                    expected = check.shadow.books[channel].snapshot(number)
                    check.operation({"op": "snapshot", "channel": channel,
                                     "instrument": number})
                    decoded = decode_payload(check.publisher.payloads[3][-1]).entries[0]
                    assert decoded.values == expected
    assert len(check.publisher.payloads[3]) > 20


# ============================================================================
# Checks seen to fail
# ============================================================================

def test_cross_check_catches_corrupt_payload():
    def flip(pair, index, data):
        if pair == 0 and index == 3:
            data = bytearray(data)
            data[-2] ^= 0x01
        return bytes(data)
    with pytest.raises((AssertionError, DecodeError)):
        cross_check(CASES["r10_full_side_cross"], tamper=flip)


def test_cross_check_catches_lost_datagram():
    def drop(pair, index, data):
        return None if (pair, index) == (0, 2) else data
    with pytest.raises(AssertionError):
        cross_check(CASES["r1_same_instrument_64"], tamper=drop)


def test_cross_check_catches_delta_base_kept(monkeypatch):
    kept = {}
    original = decoder._value

    def value(data, position, item, bases):
        if item.delta:
            return original(data, position, item, kept)
        return original(data, position, item, bases)
    monkeypatch.setattr(decoder, "_value", value)
    with pytest.raises(AssertionError):
        cross_check(CASES["r10_full_side_cross"])


def test_cross_check_catches_start_of_day_ignored(monkeypatch):
    # the opening start of day still applies, so members hold books at the second
    original = MemberBook.apply_status
    seen = set()

    def apply_status(book, values):
        if values["Status"] == decoder.STATUS_START_OF_DAY:
            if book.channel in seen:
                return
            seen.add(book.channel)
        original(book, values)
    monkeypatch.setattr(MemberBook, "apply_status", apply_status)
    with pytest.raises(AssertionError, match="^.0, 3[23]"):
        cross_check(CASES["start_of_day_books"])


def test_cross_check_catches_shadow_order_fault(monkeypatch):
    monkeypatch.setattr(stimulus, "in_order",
                        lambda side, outer, inner: inner <= outer if side == 0 else inner >= outer)
    with pytest.raises(AssertionError):
        cross_check(CASES["rejects_each_reason"])


# ============================================================================
# Directed cases against the model
# ============================================================================

def directed_case():
    case = stimulus.Case("directed", "", 9)
    for channel in range(3):
        case.start_of_day(channel)
    return case


def test_drop_after_resync_leaves_refusal_state():
    case = directed_case()
    engine = case.engines[0]
    case.message(0, [engine.valid(3) for _ in range(4)])
    engine.iseq[3] = 20
    in_flight = [engine.valid(3) for _ in range(2)]
    engine.iseq[3] = 20
    case.resync(0, 3, expect=True)
    case.message(0, [dict(record, iseq=seq) for record, seq in zip(in_flight, (19, 20))])
    accepted, highest = case.resync(0, 3, copy=([], [[500, 1]], 18))
    assert (accepted, highest) == (True, None)
    cross_check(case)


def test_datagram_closes_at_64_inside_a_resync():
    case = directed_case()
    engine = case.engines[2]
    case.message(2, [engine.inside(8, stimulus.NEW, side, index, 5)
                     for side in (stimulus.BID, stimulus.ASK) for index in range(16)])
    records = [engine.valid(9) for _ in range(50)]
    for record in records[:40]:
        case.send(2, record)
    case.resync(2, 8, expect=True)
    for record in records[40:-1]:
        case.send(2, record)
    case.send(2, dict(records[-1], eom=1))
    case.messages[2].append([32, 81])
    check = cross_check(case)
    sizes = [len(datagram) for datagram in check.shadow.counters[2].datagrams]
    assert sizes[-4:] == [32, 64, 9, 10]


def test_trade_with_zero_size_and_empty_resync():
    case = directed_case()
    engine = case.engines[1]
    case.message(1, [engine.valid(4) for _ in range(3)])
    case.message(1, [engine.record(4, stimulus.TRADE, stimulus.ASK, 15, 0, 0, advance=False)])
    assert case.decisions[1][-1] == {"result": "rejected", "reason": stimulus.ZERO_SIZE}
    case.resync(1, 4, copy=([], [], 3), expect=True)
    case.resync(1, 6, copy=([], [], 0), expect=True)
    case.message(1, [engine.record(4, stimulus.NEW, stimulus.BID, 0, 9, 9, iseq=4)])
    cross_check(case)


def test_snapshot_after_reject_and_drop():
    case = directed_case()
    engine = case.engines[0]
    case.message(0, [engine.valid(5) for _ in range(3)])
    case.inject(0, 5, stimulus.ZERO_SIZE, "new")
    case.message(0, [engine.valid(5)])
    check = cross_check(case)
    expected = check.shadow.books[0].snapshot(5)
    check.operation({"op": "snapshot", "channel": 0, "instrument": 5})
    decoded = decode_payload(check.publisher.payloads[3][-1]).entries[0].values
    assert decoded == expected
    assert (decoded["Status"], decoded["ChannelSeq"]) == (1, case.records[0][2]["cseq"])


def test_channel_sequence_wraps_at_64_bits():
    case = directed_case()
    engine = case.engines[0]
    engine.cseq = (1 << 64) - 3
    case.first_cseq[0] = engine.cseq
    case.message(0, [engine.valid(2) for _ in range(6)])
    assert case.records[0][3]["cseq"] == 0
    cross_check(case)
