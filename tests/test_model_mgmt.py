# ============================================================================
# test_model_mgmt.py : management requests, replies and ARP
# ============================================================================

import struct

from mdp.frames import parse_frame
from mdp.mgmt import (MGMT_IP, MGMT_MAC, Reply, Request, answer_frame,
                      arp_request_frame, decode_reply, decode_request,
                      encode_reply, encode_request, request_frame, serve)

HOST_MAC = bytes.fromhex("020000000099")
HOST_IP = bytes((10, 0, 3, 9))


class Registers:
    """Two mapped words at 0x10 and 0x11."""

    def __init__(self):
        self.words = {0x10: 0xCAFE0001, 0x11: 0x00000002}

    def read(self, address):
        return self.words.get(address)

    def write(self, address, word):
        if address not in self.words:
            return False
        self.words[address] = word
        return True


def test_request_layout_and_round_trip():
    request = Request(2, 2, 0x01020304, 0x10, [5, 6])
    payload = encode_request(request)
    assert payload.hex() == "4d50" "02" "02" "01020304" "00000010" "00000005" "00000006"
    assert decode_request(payload) == request


def test_length_mismatch_gets_no_reply():
    payload = encode_request(Request(1, 1, 7, 0x10))
    assert decode_request(payload + b"\x00\x00\x00\x00") is None
    assert decode_request(encode_request(Request(2, 2, 7, 0x10, [1]))) is None
    assert decode_request(encode_request(Request(1, 0, 7, 0x10))) is None
    assert decode_request(payload[:11]) is None


def test_serve_read_write_unmapped_and_bad_magic():
    registers = Registers()
    reply = serve(decode_request(encode_request(Request(1, 3, 9, 0x10))),
                  registers.read, registers.write)
    assert reply == Reply(1, 2, 9, 0x10, [0xCAFE0001, 2, 0])
    assert encode_reply(reply)[:4].hex() == "4d508102"

    reply = serve(Request(2, 1, 10, 0x11, [77]), registers.read, registers.write)
    assert reply.status == 0 and registers.words[0x11] == 77 and reply.data == []

    bad = struct.pack(">HBBII", 0x1234, 1, 1, 11, 0x10)
    reply = serve(decode_request(bad), registers.read, registers.write)
    assert reply.status == 1 and reply.data == []
    assert decode_reply(encode_reply(reply)) == reply


def test_udp_request_frame_answered():
    registers = Registers()
    frame = request_frame(Request(1, 1, 42, 0x10), HOST_MAC, HOST_IP, 40000)
    answer = parse_frame(answer_frame(frame, registers.read, registers.write))
    assert (answer.dst_mac, answer.src_mac, answer.dst_ip, answer.src_ip) == \
        (HOST_MAC, MGMT_MAC, HOST_IP, MGMT_IP)
    assert (answer.src_port, answer.dst_port) == (5555, 40000)
    assert decode_reply(answer.payload) == Reply(1, 0, 42, 0x10, [0xCAFE0001])


def test_arp():
    registers = Registers()
    answer = answer_frame(arp_request_frame(HOST_MAC, HOST_IP), registers.read, registers.write)
    parsed = parse_frame(answer)
    assert parsed.dst_mac == HOST_MAC and parsed.ethertype == 0x0806
    assert parsed.body[:28].hex() == ("0001" "0800" "06" "04" "0002" + MGMT_MAC.hex()
                                      + MGMT_IP.hex() + HOST_MAC.hex() + HOST_IP.hex())
    assert answer_frame(arp_request_frame(HOST_MAC, HOST_IP, bytes((10, 0, 3, 2))),
                        registers.read, registers.write) is None
