# ============================================================================
# link.py : link lanes, back channel and record FIFO slots
# ============================================================================

import struct
from dataclasses import dataclass

from .crc import crc32c
from .record import TRAIN_WORD, FRAME_BYTES, marker_frame, pack_record

# ============================================================================
# Codes
# ============================================================================

LANES = 4
TRAINING_WORDS = 128
TRAINING_WORDS_START = 256

SLOT_RECORD = 0
SLOT_MARKER = 1
SLOT_FAULT = 2
SLOT_WORDS = 8

FAULT_CRC = 1
FAULT_FRAMING = 2
FAULT_CLOCK = 3

BACK_RESUME = 1
BACK_REJOIN = 2
BACK_CREDIT = 3
BACK_PREAMBLE = 0x5555
BACK_SYNC = 0xF628
BACK_BITS = 160


class BackChannelError(ValueError):
    """A back-channel message with a bad preamble, sync or CRC."""


# ============================================================================
# Half-words and lanes
# ============================================================================

def frame_words(frame):
    """32-bit words of a frame, W0 first."""
    return list(struct.unpack(">%dI" % (len(frame) // 4), frame))


def words_to_halfwords(words):
    """16-bit half-words in link order, the high half of each word first."""
    halves = []
    for word in words:
        halves.append(word >> 16)
        halves.append(word & 0xFFFF)
    return halves


def frames_to_halfwords(frames):
    halves = []
    for frame in frames:
        halves.extend(words_to_halfwords(frame_words(frame)))
    return halves


def training_halfwords(count=TRAINING_WORDS):
    return words_to_halfwords([TRAIN_WORD] * count)


def epoch_halfwords(epoch, next_cseq, frames, training=TRAINING_WORDS):
    """Training, the marker of the epoch and then frames, as half-words."""
    return (training_halfwords(training)
            + frames_to_halfwords([marker_frame(epoch, next_cseq)] + list(frames)))


def record_halfwords(records):
    return frames_to_halfwords([pack_record(record) for record in records])


def halfwords_to_lanes(halves):
    """Bit sequence of each lane, bits 4L+3 down to 4L of every half-word."""
    lanes = [[] for _ in range(LANES)]
    for half in halves:
        for lane in range(LANES):
            nibble = (half >> (4 * lane)) & 0xF
            lanes[lane].extend(((nibble >> 3) & 1, (nibble >> 2) & 1,
                                (nibble >> 1) & 1, nibble & 1))
    return lanes


def lanes_to_halfwords(lanes):
    """Inverse of halfwords_to_lanes for aligned lanes."""
    count = min(len(lane) for lane in lanes) // 4
    halves = []
    for index in range(count):
        half = 0
        for lane in range(LANES):
            bits = lanes[lane][4 * index:4 * index + 4]
            nibble = (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3]
            half |= nibble << (4 * lane)
        halves.append(half)
    return halves


def halfwords_to_frames(halves):
    """32-byte frames from half-words that start on a frame boundary."""
    data = b"".join(struct.pack(">H", half) for half in halves)
    return [data[offset:offset + FRAME_BYTES]
            for offset in range(0, len(data) - FRAME_BYTES + 1, FRAME_BYTES)]


# ============================================================================
# Record FIFO slots
# ============================================================================

def slot_words(kind, frame):
    """Eight 36-bit slot words, the kind in bits 35:32 of the first."""
    words = frame_words(frame)
    words[0] |= (kind & 0xF) << 32
    return words


def record_slot(record):
    return slot_words(SLOT_RECORD, pack_record(record))


def marker_slot(epoch, next_cseq):
    return slot_words(SLOT_MARKER, marker_frame(epoch, next_cseq))


def fault_slot(cause):
    """Fault token. Only the kind and the cause are nonzero."""
    return [SLOT_FAULT << 32, cause & 0xFF, 0, 0, 0, 0, 0, 0]


def slot_kind(words):
    return (words[0] >> 32) & 0xF


# ============================================================================
# Back channel
# ============================================================================

@dataclass
class BackMessage:
    """Back-channel message: resume, rejoin or credit."""
    kind: int
    epoch: int
    ack: int = 0
    credit: int = 0


def back_encode(message):
    """20 bytes of one back-channel message, sent most significant bit first."""
    fields = struct.pack(">BBQH", message.kind & 0xFF, message.epoch & 0xFF,
                         message.ack & 0xFFFFFFFFFFFFFFFF, message.credit & 0xFFFF)
    return struct.pack(">HH", BACK_PREAMBLE, BACK_SYNC) + fields + struct.pack(">I", crc32c(fields))


def back_decode(data):
    """Message from 20 bytes. Raises BackChannelError."""
    data = bytes(data)
    if len(data) != BACK_BITS // 8:
        raise BackChannelError("message of %d bytes" % len(data))
    preamble, sync = struct.unpack(">HH", data[:4])
    if preamble != BACK_PREAMBLE or sync != BACK_SYNC:
        raise BackChannelError("bad preamble or sync")
    fields = data[4:16]
    if struct.unpack(">I", data[16:20])[0] != crc32c(fields):
        raise BackChannelError("CRC error")
    kind, epoch, ack, credit = struct.unpack(">BBQH", fields)
    return BackMessage(kind, epoch, ack, credit)


def bytes_to_bits(data):
    return [(byte >> shift) & 1 for byte in data for shift in range(7, -1, -1)]


def bits_to_bytes(bits):
    return bytes(int("".join(str(bit) for bit in bits[offset:offset + 8]), 2)
                 for offset in range(0, len(bits) - 7, 8))


def back_bits(messages):
    """NRZ bit stream of messages sent back to back."""
    bits = []
    for message in messages:
        bits.extend(bytes_to_bits(back_encode(message)))
    return bits


def back_scan(bits):
    """Messages found in a captured bit stream, and the count of CRC failures."""
    pattern = bytes_to_bits(struct.pack(">HH", BACK_PREAMBLE, BACK_SYNC))
    text = "".join(str(bit) for bit in bits)
    key = "".join(str(bit) for bit in pattern)
    messages = []
    failures = 0
    position = text.find(key)
    while position >= 0 and position + BACK_BITS <= len(text):
        try:
            messages.append(back_decode(bits_to_bytes(bits[position:position + BACK_BITS])))
            position = text.find(key, position + BACK_BITS)
        except BackChannelError:
            failures += 1
            position = text.find(key, position + 1)
    return messages, failures


# ============================================================================
# $readmemh files
# ============================================================================

def write_hex(path, values, digits):
    """One value a line, zero-padded to digits hex digits."""
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value))


def write_halfword_hex(path, halves):
    write_hex(path, halves, 4)


def write_slot_hex(path, slots):
    """Slots as 36-bit words, nine hex digits a line."""
    write_hex(path, [word for slot in slots for word in slot], 9)
