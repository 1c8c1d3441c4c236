# ============================================================================
# fast.py : FAST stop-bit integers and presence maps
# ============================================================================

STOP = 0x80
PMAP_TID = 0x40


class DecodeError(ValueError):
    """A stop-bit field that runs past the end of its buffer."""


# ============================================================================
# Encode
# ============================================================================

def encode_uint(value):
    """Unsigned stop-bit integer in the fewest bytes."""
    if value < 0:
        raise ValueError("negative value for an unsigned field")
    groups = [value & 0x7F]
    value >>= 7
    while value:
        groups.append(value & 0x7F)
        value >>= 7
    groups.reverse()
    groups[-1] |= STOP
    return bytes(groups)


def encode_int(value):
    """Signed stop-bit integer, two's complement, first data bit the sign."""
    count = 1
    while not -(1 << (7 * count - 1)) <= value < (1 << (7 * count - 1)):
        count += 1
    value &= (1 << (7 * count)) - 1
    groups = [(value >> (7 * shift)) & 0x7F for shift in range(count - 1, -1, -1)]
    groups[-1] |= STOP
    return bytes(groups)


def uint_size(value):
    return len(encode_uint(value))


def int_size(value):
    return len(encode_int(value))


def encode_pmap(tid_present):
    """One-byte presence map, bit 6 set when a template ID follows."""
    return bytes((STOP | (PMAP_TID if tid_present else 0),))


# ============================================================================
# Decode
# ============================================================================

def _groups(buffer, offset):
    start = offset
    while True:
        if offset >= len(buffer):
            raise DecodeError("stop bit missing in field at offset %d" % start)
        byte = buffer[offset]
        offset += 1
        yield byte & 0x7F, offset
        if byte & STOP:
            return


def decode_uint(buffer, offset=0):
    """(value, next offset) of an unsigned stop-bit integer."""
    value = 0
    for group, offset in _groups(buffer, offset):
        value = (value << 7) | group
    return value, offset


def decode_int(buffer, offset=0):
    """(value, next offset) of a signed stop-bit integer."""
    value = 0
    bits = 0
    for group, offset in _groups(buffer, offset):
        value = (value << 7) | group
        bits += 7
    if value >> (bits - 1):
        value -= 1 << bits
    return value, offset


def decode_pmap(buffer, offset=0):
    """(tid_present, next offset) of a one-byte presence map."""
    if offset >= len(buffer):
        raise DecodeError("presence map missing at offset %d" % offset)
    byte = buffer[offset]
    if not byte & STOP:
        raise DecodeError("presence map longer than one byte at offset %d" % offset)
    return bool(byte & PMAP_TID), offset + 1
