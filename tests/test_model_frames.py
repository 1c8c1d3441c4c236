# ============================================================================
# test_model_frames.py : feed frames, checksums and RGMII
# ============================================================================

import struct
import zlib

import pytest

from mdp.frames import (FrameCheckError, default_port, default_ports, feed_frame,
                        parse_feed_frame, rgmii_cycles, rgmii_frames, write_rgmii_hex)


def checksum16(data):
    """Independent Internet checksum, word by word."""
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) + data[index + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return 0xFFFF - total


def check_frame(wire, payload, pair, port):
    """Every header field and check value of one wire frame, computed here."""
    assert wire[:8] == b"\x55" * 7 + b"\xd5"
    frame = wire[8:]
    assert struct.unpack("<I", frame[-4:])[0] == zlib.crc32(frame[:-4])
    assert len(frame) == max(60, 42 + len(payload)) + 4

    group = 1 if port == "A" else 2
    assert frame[0:6] == bytes((0x01, 0x00, 0x5E, 0x00, group, pair))
    assert frame[6:12] == bytes((0x02, 0x00, 0x00, 0x00, 0x09 + group, pair))
    assert frame[12:14] == b"\x08\x00"

    ip = frame[14:34]
    assert ip[:2] == b"\x45\x00"
    assert struct.unpack(">H", ip[2:4])[0] == 28 + len(payload)
    assert ip[4:10] == bytes((0, 0, 0x40, 0, 16, 17))
    assert ip[12:16] == bytes((10, 0, group, pair)) and ip[16:20] == bytes((239, 0, group, pair))
    stored = struct.unpack(">H", ip[10:12])[0]
    assert stored == checksum16(ip[:10] + b"\x00\x00" + ip[12:])

    udp = frame[34:42]
    assert struct.unpack(">HHH", udp[:6]) == (20000 + pair, 20000 + pair, 8 + len(payload))
    pseudo = ip[12:20] + bytes((0, 17)) + struct.pack(">H", 8 + len(payload))
    expected = checksum16(pseudo + udp[:6] + b"\x00\x00" + payload) or 0xFFFF
    assert struct.unpack(">H", udp[6:8])[0] == expected
    assert frame[42:42 + len(payload)] == payload
    assert not any(frame[42 + len(payload):-4])


# ============================================================================
# Build
# ============================================================================

@pytest.mark.parametrize("length", [12, 17, 18, 19, 241, 1031])
def test_frame_fields_every_port(length):
    payload = bytes((index * 37 + length) & 0xFF for index in range(length))
    for name, config in default_ports().items():
        wire = feed_frame(payload, config)
        check_frame(wire, payload, int(name[1]), name[0])
        assert parse_feed_frame(wire, config) == payload


def zero_sum_payload():
    """Payload whose UDP checksum computes to zero on port A0."""
    config = default_port(0, "A")
    payload = bytearray(b"\x00\x00\x00\x07\xc0\x81\x81" + bytes(11))
    pseudo = config.src_ip + config.dst_ip + bytes((0, 17)) + struct.pack(">H", 8 + len(payload))
    udp = struct.pack(">HHHH", config.src_port, config.dst_port, 8 + len(payload), 0)
    partial = 0xFFFF - checksum16(pseudo + udp + bytes(payload))
    payload[-2:] = struct.pack(">H", 0xFFFF - partial)
    assert checksum16(pseudo + udp + bytes(payload)) == 0
    return bytes(payload)


def check_zero_checksum_sent_as_ffff():
    payload = zero_sum_payload()
    wire = feed_frame(payload, default_port(0, "A"))
    assert wire[8 + 40:8 + 42] == b"\xff\xff"
    check_frame(wire, payload, 0, "A")


def test_zero_checksum_sent_as_ffff():
    check_zero_checksum_sent_as_ffff()


# ============================================================================
# Parse
# ============================================================================

def test_parse_rejects_damage():
    config = default_port(1, "B")
    payload = bytes(range(40))
    wire = feed_frame(payload, config)
    for offset, error in ((3, "preamble"), (20, "FCS"), (len(wire) - 1, "FCS")):
        broken = bytearray(wire)
        broken[offset] ^= 0x01
        with pytest.raises(FrameCheckError, match=error):
            parse_feed_frame(bytes(broken), config)

    with pytest.raises(FrameCheckError, match="port registers"):
        parse_feed_frame(wire, default_port(1, "A"))


def test_parse_rejects_bad_checksums_with_good_fcs():
    config = default_port(2, "A")
    frame = bytearray(feed_frame(bytes(range(30)), config, preamble=False))[:-4]
    frame[14 + 8] ^= 1                       # TTL without its checksum
    resealed = bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)))
    with pytest.raises(FrameCheckError, match="IPv4 header checksum"):
        parse_feed_frame(resealed, preamble=False)

    frame = bytearray(feed_frame(bytes(range(30)), config, preamble=False))[:-4]
    frame[50] ^= 1                           # payload without its UDP checksum
    resealed = bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)))
    with pytest.raises(FrameCheckError, match="UDP checksum"):
        parse_feed_frame(resealed, preamble=False)


# ============================================================================
# RGMII
# ============================================================================

def test_rgmii_nibbles_and_round_trip(tmp_path):
    frames = [feed_frame(bytes(range(20)), default_port(0, "A")),
              feed_frame(bytes(range(90)), default_port(0, "B"))]
    cycles = rgmii_cycles(frames)
    assert cycles[0] == (1, 0x5, 1, 0x5) and cycles[7] == (1, 0x5, 1, 0xD)
    assert cycles[len(frames[0])] == (0, 0, 0, 0)
    assert rgmii_frames(cycles) == frames

    write_rgmii_hex(tmp_path / "rgmii.hex", cycles[:8])
    assert (tmp_path / "rgmii.hex").read_text().split()[-1] == "3d5"

    cycles[30] = (1, cycles[30][1], 0, cycles[30][3])
    with pytest.raises(FrameCheckError, match="TX_ER"):
        rgmii_frames(cycles)
