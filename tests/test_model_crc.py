# ============================================================================
# test_model_crc.py : CRC and checksum check values
# ============================================================================

import random
import zlib

from mdp.crc import crc32, crc32c, internet_checksum, ones_sum


def bitwise_crc(data, poly):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ poly if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


# ============================================================================
# Check values
# ============================================================================

def test_crc32c_check_value():
    check_crc32c_values()


def check_crc32c_values():
    """Check values alone miss most single table entries, so every entry is swept."""
    assert crc32c(b"123456789") == 0xE3069283
    assert crc32c(bytes(range(32))) == 0x46DD794E
    for byte in range(256):
        assert crc32c(bytes((byte,))) == bitwise_crc(bytes((byte,)), 0x82F63B78)


def test_crc32c_iscsi_vectors():
    # iSCSI CRC test patterns of 32 bytes
    assert crc32c(bytes(32)) == 0x8A9136AA
    assert crc32c(b"\xFF" * 32) == 0x62A8AB43
    assert crc32c(bytes(range(32))) == 0x46DD794E
    assert crc32c(bytes(range(31, -1, -1))) == 0x113FDB5C


def test_crc32_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_tables_against_bitwise_and_zlib():
    rng = random.Random(7)
    for length in (0, 1, 5, 28, 64, 1500):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc32c(data) == bitwise_crc(data, 0x82F63B78)
        assert crc32(data) == bitwise_crc(data, 0xEDB88320) == zlib.crc32(data)


def test_crc_continues_across_chunks():
    data = b"price-level record"
    assert crc32c(data[7:], crc32c(data[:7])) == crc32c(data)
    assert crc32(data[5:], crc32(data[:5])) == crc32(data)


# ============================================================================
# Internet checksum
# ============================================================================

def test_internet_checksum_rfc1071_example():
    data = bytes((0x00, 0x01, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7))
    assert ones_sum(data) == 0xDDF2
    assert internet_checksum(data) == 0x220D


def test_internet_checksum_odd_length_and_verify():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    checksum = internet_checksum(header)
    assert checksum == 0xB861
    patched = header[:10] + checksum.to_bytes(2, "big") + header[12:]
    assert internet_checksum(patched) == 0
    assert ones_sum(b"\x12") == 0x1200
