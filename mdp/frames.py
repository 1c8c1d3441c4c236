# ============================================================================
# frames.py : Ethernet, IPv4 and UDP framing of feed datagrams
# ============================================================================

import struct
from dataclasses import dataclass

from .crc import crc32, ones_sum, internet_checksum

# ============================================================================
# Constants
# ============================================================================

PREAMBLE = b"\x55" * 7 + b"\xD5"
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
IP_PROTOCOL_UDP = 17
IP_FLAGS_DF = 0x4000
MIN_FRAME = 60
GAP_BYTES = 12


class FrameCheckError(ValueError):
    """A captured frame whose preamble, FCS, lengths or checksums are wrong."""


def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip_bytes(text):
    return bytes(int(part) for part in text.split("."))


# ============================================================================
# Port registers
# ============================================================================

@dataclass
class PortConfig:
    """Port registers, as port_cfg_t."""
    dst_mac: bytes
    src_mac: bytes
    src_ip: bytes
    dst_ip: bytes
    src_port: int
    dst_port: int
    ttl: int = 16
    enable: bool = True


def default_port(pair, port):
    """Reset values of port 'A' or 'B' of pair 0..3."""
    group = {"A": 1, "B": 2}[port]
    return PortConfig(
        dst_mac=bytes((0x01, 0x00, 0x5E, 0x00, group, pair)),
        src_mac=bytes((0x02, 0x00, 0x00, 0x00, 0x09 + group, pair)),
        src_ip=bytes((10, 0, group, pair)),
        dst_ip=bytes((239, 0, group, pair)),
        src_port=20000 + pair,
        dst_port=20000 + pair,
        ttl=16)


def default_ports():
    """Reset configuration of every feed port, keyed 'A0' to 'B3'."""
    return {port + str(pair): default_port(pair, port)
            for port in "AB" for pair in range(4)}


# ============================================================================
# Frame build
# ============================================================================

def ipv4_header(src_ip, dst_ip, ttl, payload_length, identification=0):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + payload_length,
                                   identification, IP_FLAGS_DF, ttl,
                                   IP_PROTOCOL_UDP, 0, src_ip, dst_ip))
    struct.pack_into(">H", header, 10, internet_checksum(header))
    return bytes(header)


def udp_checksum(src_ip, dst_ip, udp_header, payload):
    """UDP checksum over the pseudo-header, header and payload, 0 sent as 0xFFFF."""
    pseudo = src_ip + dst_ip + struct.pack(">BBH", 0, IP_PROTOCOL_UDP, len(udp_header) + len(payload))
    total = ones_sum(pseudo)
    total = ones_sum(udp_header, total)
    total = ones_sum(payload, total)
    value = ~total & 0xFFFF
    return value or 0xFFFF


def ethernet_frame(dst_mac, src_mac, ethertype, body, preamble=True):
    """Frame with padding to 60 bytes and FCS, with preamble and SFD if asked."""
    frame = dst_mac + src_mac + struct.pack(">H", ethertype) + body
    if len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    frame += struct.pack("<I", crc32(frame))
    return PREAMBLE + frame if preamble else frame


def udp_datagram(src_ip, dst_ip, src_port, dst_port, ttl, payload):
    """IPv4 header, UDP header and payload."""
    length = 8 + len(payload)
    udp = struct.pack(">HHHH", src_port, dst_port, length, 0)
    udp = udp[:6] + struct.pack(">H", udp_checksum(src_ip, dst_ip, udp, payload))
    return ipv4_header(src_ip, dst_ip, ttl, length) + udp + payload


def feed_frame(payload, config, preamble=True):
    """Wire bytes of one datagram on one port, preamble to FCS."""
    body = udp_datagram(config.src_ip, config.dst_ip, config.src_port,
                        config.dst_port, config.ttl, bytes(payload))
    return ethernet_frame(config.dst_mac, config.src_mac, ETHERTYPE_IPV4, body, preamble)


# ============================================================================
# Frame check
# ============================================================================

@dataclass
class ParsedFrame:
    dst_mac: bytes
    src_mac: bytes
    ethertype: int
    src_ip: bytes = b""
    dst_ip: bytes = b""
    ttl: int = 0
    src_port: int = 0
    dst_port: int = 0
    payload: bytes = b""
    body: bytes = b""


def parse_frame(data, preamble=True):
    """Check a captured frame and return its fields. Raises FrameCheckError."""
    data = bytes(data)
    if preamble:
        if data[:8] != PREAMBLE:
            raise FrameCheckError("bad preamble or SFD")
        data = data[8:]
    if len(data) < MIN_FRAME + 4:
        raise FrameCheckError("frame of %d bytes is short" % len(data))
    if struct.unpack("<I", data[-4:])[0] != crc32(data[:-4]):
        raise FrameCheckError("FCS error")
    data = data[:-4]
    frame = ParsedFrame(data[0:6], data[6:12], struct.unpack(">H", data[12:14])[0],
                        body=data[14:])
    if frame.ethertype != ETHERTYPE_IPV4:
        return frame

    ip = data[14:34]
    if ip[0] != 0x45:
        raise FrameCheckError("IPv4 version or header length 0x%02X" % ip[0])
    if internet_checksum(ip) != 0:
        raise FrameCheckError("IPv4 header checksum error")
    total = struct.unpack(">H", ip[2:4])[0]
    if 14 + total > len(data):
        raise FrameCheckError("IPv4 total length %d past the frame" % total)
    if ip[9] != IP_PROTOCOL_UDP:
        raise FrameCheckError("IP protocol %d is not UDP" % ip[9])
    frame.ttl = ip[8]
    frame.src_ip = ip[12:16]
    frame.dst_ip = ip[16:20]

    udp = data[34:42]
    src_port, dst_port, length, checksum = struct.unpack(">HHHH", udp)
    if length != total - 20:
        raise FrameCheckError("UDP length %d against IPv4 length %d" % (length, total))
    payload = data[42:42 + length - 8]
    if checksum == 0:
        raise FrameCheckError("UDP checksum absent")
    computed = udp_checksum(frame.src_ip, frame.dst_ip, udp[:6] + b"\x00\x00", payload)
    if computed != checksum:
        raise FrameCheckError("UDP checksum 0x%04X, expected 0x%04X" % (checksum, computed))
    padding = data[42 + len(payload):]
    if any(padding):
        raise FrameCheckError("nonzero padding")
    frame.src_port = src_port
    frame.dst_port = dst_port
    frame.payload = payload
    return frame


def parse_feed_frame(data, config=None, preamble=True):
    """Payload of a captured feed frame, its headers checked against config."""
    frame = parse_frame(data, preamble)
    if frame.ethertype != ETHERTYPE_IPV4:
        raise FrameCheckError("EtherType 0x%04X is not IPv4" % frame.ethertype)
    if config is not None:
        expected = (config.dst_mac, config.src_mac, config.src_ip, config.dst_ip,
                    config.src_port, config.dst_port, config.ttl)
        seen = (frame.dst_mac, frame.src_mac, frame.src_ip, frame.dst_ip,
                frame.src_port, frame.dst_port, frame.ttl)
        if expected != seen:
            raise FrameCheckError("headers %r differ from the port registers %r" % (seen, expected))
    return frame.payload


# ============================================================================
# RGMII
# ============================================================================

def rgmii_cycles(frames, gap=GAP_BYTES):
    """TXC cycles (ctl_rise, txd_rise, ctl_fall, txd_fall) of frames sent back to back."""
    cycles = []
    for frame in frames:
        for byte in frame:
            cycles.append((1, byte & 0xF, 1, byte >> 4))
        cycles.extend([(0, 0, 0, 0)] * gap)
    return cycles


def rgmii_frames(cycles):
    """Frames (preamble to FCS) from captured TXC cycles. Raises on TX_ER."""
    frames = []
    current = bytearray()
    active = False
    for ctl_rise, data_rise, ctl_fall, data_fall in cycles:
        if ctl_rise:
            if not ctl_fall:
                raise FrameCheckError("TX_ER asserted in frame %d" % len(frames))
            current.append((data_rise & 0xF) | ((data_fall & 0xF) << 4))
            active = True
        else:
            if ctl_fall:
                raise FrameCheckError("TX_ER asserted between frames")
            if active:
                frames.append(bytes(current))
                current = bytearray()
                active = False
    if active:
        frames.append(bytes(current))
    return frames


def write_rgmii_hex(path, cycles):
    """One TXC cycle a line: {ctl_fall, ctl_rise, txd_fall, txd_rise} as 3 hex digits."""
    with open(path, "w") as out:
        for ctl_rise, data_rise, ctl_fall, data_fall in cycles:
            out.write("%03x\n" % ((ctl_fall << 9) | (ctl_rise << 8) | (data_fall << 4) | data_rise))


def write_frames_hex(path, frames):
    """One byte a line as {last, first, byte}, three hex digits, for $readmemh."""
    with open(path, "w") as out:
        for frame in frames:
            for index, byte in enumerate(frame):
                flags = (index == 0) | ((index == len(frame) - 1) << 1)
                out.write("%03x\n" % ((flags << 8) | byte))
