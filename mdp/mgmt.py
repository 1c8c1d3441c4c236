# ============================================================================
# mgmt.py : management requests, replies and ARP
# ============================================================================

import struct
from dataclasses import dataclass, field

from .frames import (ETHERTYPE_ARP, ETHERTYPE_IPV4, ethernet_frame, udp_datagram,
                     parse_frame, FrameCheckError)

# ============================================================================
# Codes
# ============================================================================

MAGIC = 0x4D50
OP_READ = 1
OP_WRITE = 2
REPLY_FLAG = 0x80
MAX_WORDS = 64

STATUS_OK = 0
STATUS_BAD_REQUEST = 1
STATUS_UNMAPPED = 2

MGMT_PORT = 5555
MGMT_MAC = bytes((0x02, 0x00, 0x00, 0x00, 0x0C, 0x00))
MGMT_IP = bytes((10, 0, 3, 1))
MGMT_TTL = 64

ARP_REQUEST = 1
ARP_REPLY = 2
BROADCAST = b"\xFF" * 6


# ============================================================================
# Request and reply payloads
# ============================================================================

@dataclass
class Request:
    operation: int
    count: int
    tag: int
    address: int
    data: list = field(default_factory=list)
    magic: int = MAGIC


@dataclass
class Reply:
    operation: int
    status: int
    tag: int
    address: int
    data: list = field(default_factory=list)


def encode_request(request):
    payload = struct.pack(">HBBII", request.magic, request.operation, request.count,
                          request.tag, request.address)
    return payload + b"".join(struct.pack(">I", word) for word in request.data)


def decode_request(payload):
    """Request from a UDP payload, or None when it gets no reply."""
    if len(payload) < 12:
        return None
    magic, operation, count, tag, address = struct.unpack(">HBBII", payload[:12])
    if magic != MAGIC or operation not in (OP_READ, OP_WRITE):
        return Request(operation, count, tag, address, magic=magic)
    data_words = count if operation == OP_WRITE else 0
    if not 1 <= count <= MAX_WORDS or len(payload) != 12 + 4 * data_words:
        return None
    data = list(struct.unpack(">%dI" % data_words, payload[12:]))
    return Request(operation, count, tag, address, data)


def encode_reply(reply):
    payload = struct.pack(">HBBII", MAGIC, reply.operation | REPLY_FLAG, reply.status,
                          reply.tag, reply.address)
    return payload + b"".join(struct.pack(">I", word) for word in reply.data)


def decode_reply(payload):
    magic, operation, status, tag, address = struct.unpack(">HBBII", payload[:12])
    if magic != MAGIC or not operation & REPLY_FLAG or (len(payload) - 12) % 4:
        raise ValueError("not a management reply")
    data = list(struct.unpack(">%dI" % ((len(payload) - 12) // 4), payload[12:]))
    return Reply(operation & 0x7F, status, tag, address, data)


def serve(request, read, write):
    """Reply to a decoded request. read(address) gives a word or None when unmapped,
    write(address, word) returns False when unmapped."""
    if request.magic != MAGIC or request.operation not in (OP_READ, OP_WRITE):
        return Reply(request.operation, STATUS_BAD_REQUEST, request.tag, request.address)
    status = STATUS_OK
    data = []
    for index in range(request.count):
        address = (request.address + index) & 0xFFFFFFFF
        if request.operation == OP_READ:
            word = read(address)
            if word is None:
                status = STATUS_UNMAPPED
                word = 0
            data.append(word)
        elif not write(address, request.data[index]):
            status = STATUS_UNMAPPED
    return Reply(request.operation, status, request.tag, request.address, data)


# ============================================================================
# Frames
# ============================================================================

def udp_frame(src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port, payload,
              ttl=MGMT_TTL, preamble=True):
    body = udp_datagram(src_ip, dst_ip, src_port, dst_port, ttl, payload)
    return ethernet_frame(dst_mac, src_mac, ETHERTYPE_IPV4, body, preamble)


def request_frame(request, host_mac, host_ip, host_port, preamble=True):
    """Host-to-port request frame, for the receive side of a testbench."""
    return udp_frame(host_mac, MGMT_MAC, host_ip, MGMT_IP, host_port, MGMT_PORT,
                     encode_request(request), preamble=preamble)


def reply_frame(reply, host_mac, host_ip, host_port, preamble=True):
    """Reply frame as the port sends it back to the requester."""
    return udp_frame(MGMT_MAC, host_mac, MGMT_IP, host_ip, MGMT_PORT, host_port,
                     encode_reply(reply), preamble=preamble)


def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation,
                       sender_mac, sender_ip, target_mac, target_ip)


def arp_request_frame(host_mac, host_ip, target_ip=MGMT_IP, preamble=True):
    body = arp_packet(ARP_REQUEST, host_mac, host_ip, bytes(6), target_ip)
    return ethernet_frame(BROADCAST, host_mac, ETHERTYPE_ARP, body, preamble)


def arp_reply_frame(host_mac, host_ip, own_mac=MGMT_MAC, own_ip=MGMT_IP, preamble=True):
    body = arp_packet(ARP_REPLY, own_mac, own_ip, host_mac, host_ip)
    return ethernet_frame(host_mac, own_mac, ETHERTYPE_ARP, body, preamble)


def answer_frame(frame, read, write, own_mac=MGMT_MAC, own_ip=MGMT_IP, preamble=True):
    """Frame the port sends for a received frame, or None when it stays silent."""
    try:
        parsed = parse_frame(frame, preamble)
    except FrameCheckError:
        return None

    if parsed.ethertype == ETHERTYPE_ARP:
        fields = struct.unpack(">HHBBH6s4s6s4s", parsed.body[:28])
        if fields[4] != ARP_REQUEST or fields[8] != own_ip:
            return None
        return arp_reply_frame(fields[5], fields[6], own_mac, own_ip, preamble)

    if parsed.dst_mac != own_mac or parsed.dst_ip != own_ip or parsed.dst_port != MGMT_PORT:
        return None
    request = decode_request(parsed.payload)
    if request is None:
        return None
    return udp_frame(own_mac, parsed.src_mac, own_ip, parsed.src_ip, MGMT_PORT,
                     parsed.src_port, encode_reply(serve(request, read, write)),
                     preamble=preamble)
