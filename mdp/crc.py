# ============================================================================
# crc.py : CRC-32C, CRC-32 and Internet checksum
# ============================================================================

import struct

# ============================================================================
# Tables
# ============================================================================

POLY_CRC32C = 0x82F63B78
POLY_CRC32 = 0xEDB88320


def _table(poly):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ poly if value & 1 else value >> 1
        table.append(value)
    return tuple(table)


CRC32C_TABLE = _table(POLY_CRC32C)
CRC32_TABLE = _table(POLY_CRC32)


# ============================================================================
# CRC
# ============================================================================

def _reflected(data, table, crc):
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def crc32c(data, crc=0):
    """CRC-32C (Castagnoli), reflected, as used in record frames."""
    return _reflected(data, CRC32C_TABLE, crc)


def crc32(data, crc=0):
    """CRC-32 of IEEE 802.3, reflected, as used in the Ethernet FCS."""
    return _reflected(data, CRC32_TABLE, crc)


# ============================================================================
# Internet checksum
# ============================================================================

def ones_sum(data, total=0):
    """16-bit one's-complement sum of data, zero-padded to even length."""
    if len(data) & 1:
        data = bytes(data) + b"\x00"
    total += sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    """One's complement of the one's-complement sum (RFC 1071)."""
    return ~ones_sum(data) & 0xFFFF
