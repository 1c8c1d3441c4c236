# ============================================================================
# capture.py : libpcap and testbench frame capture files
# ============================================================================

import struct
import zlib
from dataclasses import dataclass

PCAP_MICRO = 0xA1B2C3D4
PCAP_NANO = 0xA1B23C4D
PCAPNG = 0x0A0D0D0A
LINKTYPE_ETHERNET = 1
GLOBAL_HEADER = 24
RECORD_HEADER = 16
LARGEST_RECORD = 262144

PREAMBLE = b"\x55" * 7 + b"\xD5"
WIRE_BYTE_NS = 8
GAP_BYTES = 12


class CaptureError(Exception):
    """A capture file that is bad or cut short, with its path and byte offset."""

    def __init__(self, path, offset, text):
        super().__init__("%s: offset %d: %s" % (path, offset, text))
        self.path = path
        self.offset = offset


@dataclass
class CapturedFrame:
    time_ns: int
    data: bytes
    wire_length: int
    port: str = ""


def strip_fcs(data):
    """(frame without FCS, True) when the last four bytes are a valid FCS, else (data, False)."""
    data = bytes(data)
    if len(data) < 5:
        return data, False
    body, fcs = data[:-4], data[-4:]
    if struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF) == fcs:
        return body, True
    return data, False


# ============================================================================
# Classic libpcap
# ============================================================================

def _read_pcap(path, content, port):
    magic_le = struct.unpack("<I", content[:4])[0]
    magic_be = struct.unpack(">I", content[:4])[0]
    if PCAP_MICRO in (magic_le, magic_be):
        order, scale = ("<" if magic_le == PCAP_MICRO else ">"), 1000
    else:
        order, scale = ("<" if magic_le == PCAP_NANO else ">"), 1
    fraction_limit = 1000000000 // scale
    if len(content) < GLOBAL_HEADER:
        raise CaptureError(path, len(content), "global header cut short at %d of %d bytes"
                           % (len(content), GLOBAL_HEADER))
    link_type = struct.unpack(order + "HHiIII", content[4:GLOBAL_HEADER])[5]
    if link_type != LINKTYPE_ETHERNET:
        raise CaptureError(path, 20, "link type %d is not Ethernet (1)" % link_type)

    frames = []
    offset = GLOBAL_HEADER
    while offset < len(content):
        if len(content) - offset < RECORD_HEADER:
            raise CaptureError(path, offset, "record header cut short at %d of %d bytes"
                               % (len(content) - offset, RECORD_HEADER))
        seconds, fraction, included, original = struct.unpack(
            order + "IIII", content[offset:offset + RECORD_HEADER])
        if fraction >= fraction_limit:
            raise CaptureError(path, offset + 4, "timestamp fraction %d out of range" % fraction)
        if included > LARGEST_RECORD or included > original:
            raise CaptureError(path, offset + 8, "record of %d bytes captured of %d"
                               % (included, original))
        start = offset + RECORD_HEADER
        if len(content) - start < included:
            raise CaptureError(path, start, "record data cut short at %d of %d bytes"
                               % (len(content) - start, included))
        frames.append(CapturedFrame(seconds * 1000000000 + fraction * scale,
                                    content[start:start + included], original, port or ""))
        offset = start + included
    return frames


def write_pcap(path, frames, nanosecond=True):
    """Classic libpcap file of Ethernet frames, given as CapturedFrame or (time_ns, data)."""
    magic = PCAP_NANO if nanosecond else PCAP_MICRO
    scale = 1 if nanosecond else 1000
    with open(path, "wb") as out:
        out.write(struct.pack("<IHHiIII", magic, 2, 4, 0, 0, LARGEST_RECORD, LINKTYPE_ETHERNET))
        for frame in frames:
            if isinstance(frame, CapturedFrame):
                time_ns, data, original = frame.time_ns, bytes(frame.data), frame.wire_length
            else:
                time_ns, data = frame
                data = bytes(data)
                original = len(data)
            seconds, fraction = divmod(time_ns, 1000000000)
            out.write(struct.pack("<IIII", seconds, fraction // scale, len(data),
                                  max(original, len(data))))
            out.write(data)


# ============================================================================
# Testbench frame files
# ============================================================================

def _lines(content):
    """(byte offset, text) of every line."""
    offset = 0
    for line in content.split(b"\n"):
        yield offset, line
        offset += len(line) + 1


def _without_preamble(data):
    if data.startswith(PREAMBLE):
        return data[len(PREAMBLE):]
    return data


def _read_frame_log(path, content, port):
    if not port:
        raise CaptureError(path, 0, "a frame log holds every port, so a port must be named")
    frames = []
    for offset, raw in _lines(content):
        parts = raw.split()
        if not parts or parts[0] != b"F":
            continue
        if len(parts) not in (7, 8):
            raise CaptureError(path, offset, "frame line of %d fields" % len(parts))
        if parts[1].decode("ascii", "replace") != port:
            continue
        try:
            start_ps = int(float(parts[2]))
            length = int(parts[6])
            data = bytes.fromhex(parts[7].decode("ascii")) if len(parts) == 8 else b""
        except ValueError as error:
            raise CaptureError(path, offset, "frame line does not parse (%s)" % error)
        if len(data) != length:
            raise CaptureError(path, offset, "frame line of %d bytes says %d" % (len(data), length))
        if not data:
            continue
        data = _without_preamble(data)
        frames.append(CapturedFrame(start_ps // 1000, data, len(data), port))
    return frames


def _read_frames_hex(path, content, port):
    """Frames of one byte a line, {last, first, byte} in hex. The file carries no time, so
    every frame is placed back to back on a 1 Gb/s wire from zero, preamble and gap included."""
    frames = []
    current = None
    current_offset = 0
    time_ns = 0
    for offset, raw in _lines(content):
        line = raw.strip()
        if not line or line.startswith(b"//"):
            continue
        try:
            value = int(line, 16)
        except ValueError:
            raise CaptureError(path, offset, "line is not a hex byte")
        if value >> 10:
            raise CaptureError(path, offset, "value 0x%X above 10 bits" % value)
        if value >> 8 & 1:
            if current is not None:
                raise CaptureError(path, offset, "frame starts inside a frame")
            current, current_offset = bytearray(), offset
        if current is None:
            raise CaptureError(path, offset, "byte outside a frame")
        current.append(value & 0xFF)
        if value >> 9 & 1:
            data = _without_preamble(bytes(current))
            frames.append(CapturedFrame(time_ns, data, len(data), port or ""))
            time_ns += (len(current) + GAP_BYTES) * WIRE_BYTE_NS
            current = None
    if current is not None:
        raise CaptureError(path, current_offset, "file ends inside the frame that starts here")
    return frames


# ============================================================================
# Any capture
# ============================================================================

def read_capture(path, port=None):
    """Frames of a classic libpcap file or of a testbench frame file, in file order.

    A frame log (lines "F <port> <start_ps> ...") needs the port to keep. Hex
    frame files carry no time, so their frames are placed back to back on a
    1 Gb/s wire from zero.
    """
    try:
        with open(path, "rb") as source:
            content = source.read()
    except OSError as error:
        raise CaptureError(path, 0, "cannot be read (%s)" % error.strerror)
    if not content:
        raise CaptureError(path, 0, "file is empty")

    if len(content) >= 4:
        magics = struct.unpack("<I", content[:4]) + struct.unpack(">I", content[:4])
        if PCAP_MICRO in magics or PCAP_NANO in magics:
            return _read_pcap(path, content, port)
        if PCAPNG in magics:
            raise CaptureError(path, 0, "pcapng is not read, only classic libpcap")

    # text frame files
    try:
        content.decode("ascii")
    except UnicodeDecodeError as error:
        raise CaptureError(path, error.start, "neither a libpcap file nor a text frame file")
    for _, raw in _lines(content):
        line = raw.strip()
        if not line or line.startswith(b"//"):
            continue
        if line.startswith(b"F "):
            return _read_frame_log(path, content, port)
        break
    return _read_frames_hex(path, content, port)
