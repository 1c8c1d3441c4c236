# ============================================================================
# test_model_record.py : record frames, idle, marker and record_t
# ============================================================================

import random

import pytest

from mdp.record import (FrameError, Record, frame_crc_ok, idle_frame, marker_frame,
                        pack_record, record_t, unpack_marker, unpack_record,
                        RECORD_T_FIELDS, unpack_struct, struct_width)


def bitwise_crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


EXAMPLE = Record(action=1, side=1, eom=1, level=3, instrument=0x2A, price=0x01020304,
                 size=5, iseq=0x0A0B0C0D, cseq=0x1122334455667788)


def test_pack_layout():
    frame = pack_record(EXAMPLE)
    body = bytes.fromhex("a119032a 01020304 00000005 0a0b0c0d"
                         "11223344 55667788 00000000".replace(" ", ""))
    assert frame[:28] == body
    assert frame[28:] == bitwise_crc32c(body).to_bytes(4, "big")


def test_round_trip_random():
    rng = random.Random(3)
    for _ in range(500):
        record = Record(rng.randrange(4), rng.randrange(2), rng.randrange(2),
                        rng.randrange(16), rng.randrange(256), rng.getrandbits(32),
                        rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(64))
        assert unpack_record(pack_record(record)) == record


def test_corrupted_crc_detected():
    frame = bytearray(pack_record(EXAMPLE))
    for bit in (0, 17, 100, 223, 255):
        broken = bytearray(frame)
        broken[bit // 8] ^= 0x80 >> (bit % 8)
        assert not frame_crc_ok(bytes(broken))
        with pytest.raises(FrameError):
            unpack_record(bytes(broken))


def test_reserved_bits_not_checked():
    frame = bytearray(pack_record(EXAMPLE))
    frame[1] |= 0xC0
    frame[24] = 0x5A
    frame[28:] = bitwise_crc32c(bytes(frame[:28])).to_bytes(4, "big")
    assert unpack_record(bytes(frame)) == EXAMPLE


def test_idle_and_marker():
    idle = idle_frame()
    assert idle[:28] == b"\xa2" + bytes(27) and frame_crc_ok(idle)
    marker = marker_frame(7, 0x100000005)
    assert marker[:8] == bytes.fromhex("a300000000000007")
    assert marker[16:24] == bytes.fromhex("0000000100000005")
    assert unpack_marker(marker) == (7, 0x100000005)
    with pytest.raises(FrameError):
        unpack_record(marker)


def test_record_t_layout():
    assert struct_width(RECORD_T_FIELDS) == 176
    word = record_t(EXAMPLE)
    assert word >> 168 == 0b01_1_1_0011
    assert (word >> 160) & 0xFF == 0x2A
    assert word & ((1 << 64) - 1) == EXAMPLE.cseq
    assert unpack_struct(word, RECORD_T_FIELDS) == vars(EXAMPLE)
