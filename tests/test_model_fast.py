# ============================================================================
# test_model_fast.py : stop-bit integers and presence maps
# ============================================================================

import pytest

from mdp.fast import (DecodeError, decode_int, decode_pmap, decode_uint,
                      encode_int, encode_pmap, encode_uint)

# Each value with its coding, worked by hand from 7-bit groups.
UNSIGNED = [
    (0, "80"),
    (1, "81"),
    (127, "ff"),
    (128, "0180"),
    (200, "01c8"),
    (16383, "7fff"),
    (16384, "010080"),
    (942755, "3945a3"),
    (0x0FFFFFFF, "7f7f7fff"),
    (0x10000000, "0100000080"),
    (0xFFFFFFFF, "0f7f7f7fff"),
    ((1 << 64) - 1, "017f7f7f7f7f7f7f7fff"),
]

SIGNED = [
    (0, "80"),
    (1, "81"),
    (-1, "ff"),
    (63, "bf"),
    (64, "00c0"),
    (-64, "c0"),
    (-65, "7fbf"),
    (100, "00e4"),
    (-4, "fc"),
    (8191, "3fff"),
    (8192, "004080"),
    (-8192, "4080"),
    (942755, "3945a3"),
    (-942755, "463add"),
    (0xFFFFFFFF, "0f7f7f7fff"),
    (-0xFFFFFFFF, "7000000081"),
]


@pytest.mark.parametrize("value, coded", UNSIGNED)
def test_unsigned(value, coded):
    assert encode_uint(value).hex() == coded
    assert decode_uint(bytes.fromhex(coded)) == (value, len(coded) // 2)


@pytest.mark.parametrize("value, coded", SIGNED)
def test_signed(value, coded):
    assert encode_int(value).hex() == coded
    assert decode_int(bytes.fromhex(coded)) == (value, len(coded) // 2)


def test_signed_round_trip_edges():
    for bits in range(1, 64):
        for value in (1 << bits, -(1 << bits), (1 << bits) - 1, -(1 << bits) + 1):
            coded = encode_int(value)
            assert decode_int(coded) == (value, len(coded))
            assert coded[-1] & 0x80 and not any(byte & 0x80 for byte in coded[:-1])


def test_unsigned_rejects_negative():
    with pytest.raises(ValueError):
        encode_uint(-1)


def test_decode_runs_past_end():
    with pytest.raises(DecodeError):
        decode_uint(bytes.fromhex("0101"))


def test_presence_map():
    assert encode_pmap(False) == b"\x80"
    assert encode_pmap(True) == b"\xc0"
    assert decode_pmap(b"\x00\xc0", 1) == (True, 2)
    with pytest.raises(DecodeError):
        decode_pmap(b"\x40")
