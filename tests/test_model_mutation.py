# ============================================================================
# test_model_mutation.py : planted faults that the model tests must catch
# ============================================================================

import pytest

import mdp.book
import mdp.crc
import mdp.encoder
import mdp.fast
import mdp.frames
from mdp.crc import ones_sum

from test_model_book import check_new_beyond_empty_level, check_sequence_wrap
from test_model_crc import check_crc32c_values
from test_model_encoder import check_close_at_64_entries, check_worked_example
from test_model_frames import check_zero_checksum_sent_as_ffff

# ============================================================================
# Broken copies
# ============================================================================

_check = mdp.book.Book.check


def unsigned_difference(a, b):
    return (a - b) & 0xFFFFFFFF


def no_empty_level_rule(self, record):
    reason = _check(self, record)
    return 0 if reason == mdp.book.REASON_ORDER and record.action == 0 else reason


def udp_checksum_without_ffff(src_ip, dst_ip, udp_header, payload):
    pseudo = src_ip + dst_ip + bytes((0, 17)) + (len(udp_header) + len(payload)).to_bytes(2, "big")
    return ~ones_sum(payload, ones_sum(udp_header, ones_sum(pseudo))) & 0xFFFF


def uint_without_stop(value):
    coded = bytearray(mdp.fast.encode_uint(value))
    coded[-1] &= 0x7F
    return bytes(coded)


CORRUPT_TABLE = tuple(value ^ (1 if index == 0x31 else 0)
                      for index, value in enumerate(mdp.crc.CRC32C_TABLE))

MUTANTS = [
    ("signed sequence compare", mdp.book, "seq_diff", unsigned_difference, check_sequence_wrap),
    ("new beyond empty level", mdp.book.Book, "check", no_empty_level_rule,
     check_new_beyond_empty_level),
    ("UDP zero checksum", mdp.frames, "udp_checksum", udp_checksum_without_ffff,
     check_zero_checksum_sent_as_ffff),
    ("close at 64 entries", mdp.encoder, "DGRAM_ENTRIES", 65, check_close_at_64_entries),
    ("stop bit", mdp.encoder, "encode_uint", uint_without_stop, check_worked_example),
    ("CRC-32C table", mdp.crc, "CRC32C_TABLE", CORRUPT_TABLE, check_crc32c_values),
]


@pytest.mark.parametrize("name, owner, attribute, replacement, check", MUTANTS,
                         ids=[mutant[0] for mutant in MUTANTS])
def test_mutant_is_caught(name, owner, attribute, replacement, check, monkeypatch):
    check()
    monkeypatch.setattr(owner, attribute, replacement)
    with pytest.raises(AssertionError):
        check()
