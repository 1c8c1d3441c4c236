# ============================================================================
# test_model_link.py : lanes, back channel and FIFO slots
# ============================================================================

import pytest

from mdp.crc import crc32c
from mdp.link import (BackChannelError, BackMessage, back_bits, back_decode,
                      back_encode, back_scan, epoch_halfwords, fault_slot,
                      halfwords_to_frames, halfwords_to_lanes,
                      lanes_to_halfwords, marker_slot, record_halfwords, record_slot,
                      slot_kind, training_halfwords, write_halfword_hex,
                      write_slot_hex, BACK_RESUME, BACK_CREDIT, FAULT_CRC)
from mdp.record import Record, pack_record, marker_frame


# ============================================================================
# Lanes
# ============================================================================

def test_training_lane_pattern():
    lanes = halfwords_to_lanes(training_halfwords(4))
    for lane in lanes:
        assert lane == [0, 0, 0, 1, 0, 1, 1, 1] * 4


def test_lane_bit_order():
    # half-word 0x8421: lane 0 nibble 1, lane 1 nibble 2, lane 2 nibble 4, lane 3 nibble 8
    lanes = halfwords_to_lanes([0x8421])
    assert lanes == [[0, 0, 0, 1], [0, 0, 1, 0], [0, 1, 0, 0], [1, 0, 0, 0]]
    assert lanes_to_halfwords(lanes) == [0x8421]


def test_halfword_order_and_round_trip():
    record = Record(eom=1, instrument=9, price=100, size=3, iseq=1, cseq=42)
    halves = record_halfwords([record])
    assert halves[:2] == [0xA101, 0x0009]
    assert len(halves) == 16
    assert halfwords_to_frames(lanes_to_halfwords(halfwords_to_lanes(halves))) == [pack_record(record)]


def test_epoch_stream():
    halves = epoch_halfwords(3, 10, [pack_record(Record(cseq=10))], training=2)
    assert halves[:4] == [0x1111, 0x7777, 0x1111, 0x7777]
    assert halfwords_to_frames(halves[4:])[0] == marker_frame(3, 10)


# ============================================================================
# FIFO slots
# ============================================================================

def test_slots():
    record = Record(instrument=1, iseq=2, cseq=3)
    slot = record_slot(record)
    assert slot_kind(slot) == 0 and slot[0] == 0xA1000001
    assert slot[7] == int.from_bytes(pack_record(record)[28:], "big")
    marker = marker_slot(5, 77)
    assert slot_kind(marker) == 1 and marker[0] == (1 << 32) | 0xA3000000
    assert marker[1] == 5 and marker[5] == 77
    assert fault_slot(FAULT_CRC) == [0x200000000, 1, 0, 0, 0, 0, 0, 0]


def test_hex_files(tmp_path):
    write_slot_hex(tmp_path / "slots.hex", [fault_slot(2)])
    assert (tmp_path / "slots.hex").read_text().split() == \
        ["200000000", "000000002"] + ["000000000"] * 6
    write_halfword_hex(tmp_path / "half.hex", [0xA101, 0x9])
    assert (tmp_path / "half.hex").read_text() == "a101\n0009\n"


# ============================================================================
# Back channel
# ============================================================================

def test_back_message_layout():
    message = BackMessage(BACK_RESUME, 7, 0x0102030405060708, 128)
    data = back_encode(message)
    fields = bytes.fromhex("0107 0102030405060708 0080".replace(" ", ""))
    assert data[:4] == bytes.fromhex("5555f628")
    assert data[4:16] == fields
    assert data[16:] == crc32c(fields).to_bytes(4, "big")
    assert len(back_bits([message])) == 160
    assert back_decode(data) == message


def test_back_message_crc_error():
    data = bytearray(back_encode(BackMessage(BACK_CREDIT, 1, 5, 9)))
    data[10] ^= 1
    with pytest.raises(BackChannelError):
        back_decode(bytes(data))


def test_back_scan_finds_messages_after_noise():
    messages = [BackMessage(BACK_RESUME, 4, 99, 120), BackMessage(BACK_CREDIT, 4, 100, 119)]
    bits = [1, 0, 1] + back_bits(messages) + [0] * 7
    found, failures = back_scan(bits)
    assert found == messages and failures == 0
    bits[3 + 60] ^= 1
    found, failures = back_scan(bits)
    assert found == messages[1:] and failures == 1
