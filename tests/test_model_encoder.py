# ============================================================================
# test_model_encoder.py : FAST entries, datagram closing and feed budget
# ============================================================================

from mdp.book import Event, EVENT_CLOSE, EVENT_STATUS, EVENT_UPDATE
from mdp.book import SnapshotState
from mdp.encoder import (ChannelEncoder, PassThroughEncoder, SnapshotEncoder,
                         entry_beats, feed_budget, largest_entry_sizes, largest_payload,
                         write_entry_hex)
from mdp.frames import default_port, feed_frame
from mdp.record import Record, pack_record
from mdp.templates import load_templates, TEMPLATE_FILE


def update(level, price, size, iseq, action=0, side=0, instrument=5, eom=0):
    return Event(EVENT_UPDATE, eom, action, side, level, instrument, price, size, iseq)


def status(instrument, code, reason, iseq, eom=0):
    return Event(EVENT_STATUS, eom, instrument=instrument, iseq=iseq, status=code, reason=reason)


# ============================================================================
# Templates
# ============================================================================

def test_template_file_fields():
    templates = load_templates(TEMPLATE_FILE)
    assert sorted(templates) == [1, 2, 3, 4]
    assert templates[1].field_names() == ["Action", "Side", "Instrument", "Level",
                                          "Price", "Size", "InstrumentSeq"]
    assert templates[1].fields[4].operator == "delta" and templates[1].fields[4].signed
    assert templates[2].field_names() == ["Instrument", "Status", "Reason", "InstrumentSeq"]
    snapshot = templates[3]
    assert snapshot.field_names() == ["Channel", "Instrument", "Status", "InstrumentSeq",
                                      "ChannelSeq", "BidLevels", "AskLevels"]
    assert snapshot.fields[5].length.name == "BidCount"
    assert [field.name for field in snapshot.fields[6].fields] == ["Price", "Size"]
    assert templates[4].field_names() == ["Instrument", "Side", "Level", "Price", "Size",
                                          "InstrumentSeq"]
    assert templates[4].fields[3].key == templates[1].fields[4].key == "Price"


# ============================================================================
# Datagram bytes
# ============================================================================

def check_worked_example():
    encoder = ChannelEncoder()
    assert encoder.push(update(0, 100, 10, 1)) == []
    assert encoder.push(update(0, 105, 20, 2, side=1)) == []
    assert encoder.push(status(200, 1, 5, 7)) == []
    [payload] = encoder.push(update(0, 101, 1, 3, action=1, eom=1))
    expected = ("00000000" "c0" "81" "84"
                "80" "80" "80" "85" "81" "00e4" "8a" "81"      # delta +100
                "80" "80" "81" "85" "81" "85" "94" "82"        # delta +5
                "c0" "82" "01c8" "81" "85" "87"                # status, TID 2
                "c0" "81" "81" "80" "85" "81" "fc" "81" "83")  # delta -4 from 105
    assert payload.hex() == expected
    [second] = encoder.push(status(3, 1, 2, 9, eom=1))
    assert second.hex() == "00000001" "c0" "82" "81" "80" "83" "81" "82" "89"


def test_datagram_worked_example():
    check_worked_example()


def test_price_base_restarts_each_datagram():
    encoder = ChannelEncoder()
    [first] = encoder.push(update(0, 1000, 1, 1, eom=1))
    [second] = encoder.push(update(0, 1000, 1, 2, eom=1))
    assert first[7 + 5:7 + 7] == second[7 + 5:7 + 7] == bytes.fromhex("07e8")


def check_close_at_64_entries():
    encoder = ChannelEncoder()
    payloads = []
    for index in range(130):
        payloads += encoder.push(update(0, 100, 1, index + 1))
    assert len(payloads) == 2 and [payload[6] for payload in payloads] == [0xC0, 0xC0]
    assert encoder.datagram.count == 2
    assert len(encoder.push(Event(EVENT_CLOSE, eom=1))) == 1
    assert encoder.push(Event(EVENT_CLOSE, eom=1)) == []
    assert encoder.datagram.sequence == 3


def test_close_at_64_entries_and_empty_close():
    check_close_at_64_entries()


def test_snapshot_entry():
    state = SnapshotState(channel=2, instrument=130, status=0, iseq=9, cseq=300,
                          bids=[(100, 5), (98, 1)], asks=[(103, 2)])
    payload = SnapshotEncoder().push(state)
    assert payload.hex() == ("00000000" "c0" "83" "81" "80"
                             "82" "0182" "80" "89" "02ac"      # 130, 300
                             "82" "00e4" "85" "fe" "81"
                             "81" "85" "82")


def test_pass_through_closes_at_eom_or_32():
    encoder = PassThroughEncoder()
    frames = [pack_record(Record(iseq=index, cseq=index)) for index in range(40)]
    payloads = []
    for index, frame in enumerate(frames):
        payloads += encoder.push(frame, eom=index == 35)
    assert [len(payload) for payload in payloads] == [7 + 32 * 32, 7 + 4 * 32]
    assert payloads[0][:7] == bytes.fromhex("00000000c080a0")
    assert payloads[0][7:39] == frames[0]
    assert payloads[1][:7] == bytes.fromhex("00000001c08084")


def test_entry_beats(tmp_path):
    beats = entry_beats(1, bytes(range(1, 12)), True)
    assert beats == [(0x0102030405060708, 8, 0, 0, 1), (0x090A0B0000000000, 3, 1, 1, 1)]
    write_entry_hex(tmp_path / "entries.hex", [(1, bytes(range(1, 12)), True)])
    assert (tmp_path / "entries.hex").read_text().split() == \
        ["00480102030405060708", "0073090a0b0000000000"]


# ============================================================================
# Sizes and budget
# ============================================================================

def test_largest_entries():
    assert largest_entry_sizes() == {"BookUpdate": 21, "InstrumentStatus": 10, "Snapshot": 342,
                                     "Trade": 20}
    assert largest_payload() == 1382


def test_worst_case_datagram_on_the_wire():
    # trades and deletes alternate, so every entry after the first has a template ID
    encoder = ChannelEncoder()
    payloads = []
    for index in range(8):
        price = 0xFFFFFFFF if index % 2 == 0 else 0
        payloads += encoder.push(update(15, price, 0xFFFFFFFF, 0xF0000000 + index,
                                        action=3 if index % 2 == 0 else 2, side=1,
                                        instrument=255, eom=index == 7))
    [payload] = payloads
    assert len(payload) == 7 + 20 + 22 + 3 * (21 + 22)
    wire = len(feed_frame(payload, default_port(0, "A"))) + 12
    assert wire == 244 and wire - len(payload) == 66

    budget = feed_budget()
    assert budget["wire_bytes"] == 244 and budget["fixed_bytes"] == 66
    assert round(budget["updates_per_second"]) == 4_098_361
    assert budget["updates_per_second"] > 4_000_000
    assert feed_budget(body_bytes=8 * 22)["wire_bytes"] == 249
