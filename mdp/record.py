# ============================================================================
# record.py : link frames and the decoded record
# ============================================================================

import struct
from dataclasses import dataclass

from .crc import crc32c

# ============================================================================
# Codes
# ============================================================================

FRAME_BYTES = 32

FRAME_RECORD = 0xA1
FRAME_IDLE = 0xA2
FRAME_MARKER = 0xA3
TRAIN_WORD = 0x11117777

ACT_NEW = 0
ACT_CHANGE = 1
ACT_DELETE = 2
ACT_TRADE = 3

SIDE_BID = 0
SIDE_ASK = 1

LEVELS = 16
INSTRUMENTS = 256


class FrameError(ValueError):
    """A link frame that fails its CRC or has an unexpected type."""


# ============================================================================
# Record
# ============================================================================

@dataclass
class Record:
    """One price-level record, level coded 0..15 for levels 1..16."""
    action: int = ACT_NEW
    side: int = SIDE_BID
    eom: int = 0
    level: int = 0
    instrument: int = 0
    price: int = 0
    size: int = 0
    iseq: int = 0
    cseq: int = 0

    def pack(self):
        """32-byte record frame with its CRC."""
        return pack_record(self)


def _seal(words):
    body = struct.pack(">7I", *words)
    return body + struct.pack(">I", crc32c(body))


def pack_record(record):
    """32-byte record frame with its CRC."""
    word0 = ((FRAME_RECORD << 24) | ((record.action & 3) << 20)
             | ((record.side & 1) << 19) | ((record.eom & 1) << 16)
             | ((record.level & 0xF) << 8) | (record.instrument & 0xFF))
    return _seal((word0, record.price & 0xFFFFFFFF, record.size & 0xFFFFFFFF,
                  record.iseq & 0xFFFFFFFF, (record.cseq >> 32) & 0xFFFFFFFF,
                  record.cseq & 0xFFFFFFFF, 0))


def idle_frame():
    """Idle frame, sent when the engine has no record."""
    return _seal((FRAME_IDLE << 24, 0, 0, 0, 0, 0, 0))


def marker_frame(epoch, next_cseq):
    """Start-of-epoch marker carrying the channel sequence of the next record."""
    return _seal((FRAME_MARKER << 24, epoch & 0xFF, 0, 0,
                  (next_cseq >> 32) & 0xFFFFFFFF, next_cseq & 0xFFFFFFFF, 0))


# ============================================================================
# Unpack
# ============================================================================

def frame_crc_ok(frame):
    """True when W7 holds the CRC-32C of bytes 0 to 27."""
    return len(frame) == FRAME_BYTES and \
        struct.unpack(">I", frame[28:32])[0] == crc32c(frame[:28])


def unpack_record(frame):
    """Record from a 32-byte frame. Raises FrameError on a bad CRC or type."""
    if not frame_crc_ok(frame):
        raise FrameError("record frame CRC error")
    words = struct.unpack(">8I", frame)
    if words[0] >> 24 != FRAME_RECORD:
        raise FrameError("frame type 0x%02X is not a record" % (words[0] >> 24))
    word0 = words[0]
    return Record(action=(word0 >> 20) & 3, side=(word0 >> 19) & 1,
                  eom=(word0 >> 16) & 1, level=(word0 >> 8) & 0xF,
                  instrument=word0 & 0xFF, price=words[1], size=words[2],
                  iseq=words[3], cseq=(words[4] << 32) | words[5])


def unpack_marker(frame):
    """(epoch, next_cseq) from a marker frame. Raises FrameError."""
    if not frame_crc_ok(frame):
        raise FrameError("marker frame CRC error")
    words = struct.unpack(">8I", frame)
    if words[0] >> 24 != FRAME_MARKER:
        raise FrameError("frame type 0x%02X is not a marker" % (words[0] >> 24))
    return words[1] & 0xFF, (words[4] << 32) | words[5]


# ============================================================================
# record_t
# ============================================================================

# Field widths of record_t, most significant first.
RECORD_T_FIELDS = (("action", 2), ("side", 1), ("eom", 1), ("level", 4),
                   ("instrument", 8), ("price", 32), ("size", 32),
                   ("iseq", 32), ("cseq", 64))


def pack_struct(values, fields):
    """Pack named values into one integer laid out like a packed struct."""
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def unpack_struct(word, fields):
    """Dictionary of named fields from a packed-struct integer."""
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


def struct_width(fields):
    return sum(width for _, width in fields)


def record_t(record):
    """The record as the 176-bit record_t integer."""
    return pack_struct(vars(record), RECORD_T_FIELDS)
