# ============================================================================
# test_capture.py : capture files and feed datagram selection
# ============================================================================

import struct

import pytest

from mdp import mgmt
from mdp.capture import CaptureError, CapturedFrame, read_capture, strip_fcs, write_pcap
from mdp.decoder import DecodeError, decode_payload
from mdp.encoder import Datagram
from mdp.frames import (default_port, default_ports, ethernet_frame, feed_frame, udp_datagram,
                        write_frames_hex)
from mdp.member import feed_datagrams
from mdp.templates import by_name, default_templates

TEMPLATES = by_name(default_templates())

MAGIC_US = 0xA1B2C3D4
MAGIC_NS = 0xA1B23C4D
LINK_ETHERNET = 1
GLOBAL_HEADER = 24
RECORD_HEADER = 16


# ============================================================================
# Feed frames from the encoder
# ============================================================================

def book_update(instrument, side, level, price, size, iseq, action=0):
    return {"Action": action, "Side": side, "Instrument": instrument, "Level": level,
            "Price": price, "Size": size, "InstrumentSeq": iseq}


def payload(sequence, count=2, instrument=7):
    datagram = Datagram(sequence)
    for index in range(count):
        datagram.add(TEMPLATES["BookUpdate"],
                     book_update(instrument, index & 1, 1, 1000 + 10 * (index & 1), 5 + index,
                                 1 + index))
    return datagram.close()


def wire_frame(data, port="A0", fcs=True):
    """Frame from destination MAC, with or without its FCS."""
    frame = feed_frame(data, default_ports()[port], preamble=False)
    return frame if fcs else frame[:-4]


# ============================================================================
# Classic libpcap bytes
# ============================================================================

def pcap_header(nanosecond=True, order="<", link=LINK_ETHERNET, snaplen=65535):
    magic = MAGIC_NS if nanosecond else MAGIC_US
    return struct.pack(order + "IHHiIII", magic, 2, 4, 0, 0, snaplen, link)


def pcap_record(time_ns, data, wire_length=None, nanosecond=True, order="<"):
    seconds, fraction = divmod(time_ns, 1_000_000_000)
    if not nanosecond:
        fraction //= 1000
    wire_length = len(data) if wire_length is None else wire_length
    return struct.pack(order + "IIII", seconds, fraction, len(data), wire_length) + data


def pcap_bytes(records, nanosecond=True, order="<", link=LINK_ETHERNET):
    out = pcap_header(nanosecond, order, link)
    for time_ns, data, wire_length in records:
        out += pcap_record(time_ns, data, wire_length, nanosecond, order)
    return out


def write_file(tmp_path, name, data):
    path = tmp_path / name
    path.write_bytes(data) if isinstance(data, bytes) else path.write_text(data)
    return path


# ============================================================================
# Classic libpcap
# ============================================================================

@pytest.mark.parametrize("nanosecond", [True, False])
@pytest.mark.parametrize("order", ["<", ">"])
@pytest.mark.parametrize("fcs", [True, False])
def test_pcap_read(tmp_path, nanosecond, order, fcs):
    frames = [wire_frame(payload(sequence), fcs=fcs) for sequence in (5, 6, 7)]
    times = [1_700_000_000_123_456_000, 1_700_000_000_999_999_000, 1_700_000_001_000_001_000]
    if nanosecond:
        times = [time + 789 for time in times]
    wire_lengths = [len(frames[0]), len(frames[1]) + (0 if fcs else 4), 1514]
    path = write_file(tmp_path, "capture.pcap",
                      pcap_bytes(zip(times, frames, wire_lengths), nanosecond, order))

    captured = read_capture(path)
    assert [item.time_ns for item in captured] == times
    assert [item.data for item in captured] == frames
    assert [item.wire_length for item in captured] == wire_lengths


def test_pcap_port_name(tmp_path):
    path = write_file(tmp_path, "capture_B2.pcap",
                      pcap_bytes([(64, wire_frame(payload(0), "B2"), None)]))
    assert read_capture(path, port="B2")[0].port == "B2"


def test_pcap_without_records(tmp_path):
    path = write_file(tmp_path, "empty.pcap", pcap_header())
    assert read_capture(path) == []


@pytest.mark.parametrize("nanosecond", [True, False])
def test_pcap_write_and_read_back(tmp_path, nanosecond):
    frames = [wire_frame(payload(sequence)) for sequence in range(4)]
    times = [0, 8_000, 1_000_000_000, 4_000_000_123_000]
    path = tmp_path / "out.pcap"
    items = [CapturedFrame(times[0], frames[0], len(frames[0]), "A0")]
    items += list(zip(times[1:], frames[1:]))
    write_pcap(path, items, nanosecond=nanosecond)

    raw = path.read_bytes()
    magic = MAGIC_NS if nanosecond else MAGIC_US
    order = "<" if struct.unpack("<I", raw[:4])[0] == magic else ">"
    assert struct.unpack(order + "I", raw[:4])[0] == magic
    assert struct.unpack(order + "I", raw[20:24])[0] == LINK_ETHERNET
    assert len(raw) == GLOBAL_HEADER + sum(RECORD_HEADER + len(frame) for frame in frames)

    captured = read_capture(path)
    assert [(item.time_ns, item.data, item.wire_length) for item in captured] == \
        [(time, frame, len(frame)) for time, frame in zip(times, frames)]


def test_strip_fcs():
    frame = wire_frame(payload(3))
    assert strip_fcs(frame) == (frame[:-4], True)
    assert strip_fcs(frame[:-4]) == (frame[:-4], False)
    bad = frame[:-1] + bytes((frame[-1] ^ 0x01,))
    assert strip_fcs(bad)[1] is False


# ============================================================================
# Bad and cut files
# ============================================================================

def assert_capture_error(path, offsets):
    with pytest.raises(CaptureError) as caught:
        read_capture(path)
    message = str(caught.value)
    assert str(path) in message
    assert any(str(offset) in message for offset in offsets), message


def test_bad_magic(tmp_path):
    header = bytearray(pcap_header())
    header[0] ^= 0x01
    path = write_file(tmp_path, "bad.pcap", bytes(header) + pcap_record(0, wire_frame(payload(0))))
    assert_capture_error(path, [0])


def test_pcapng_is_refused(tmp_path):
    block = struct.pack("<IIIHHq", 0x0A0D0D0A, 28, 0x1A2B3C4D, 1, 0, -1) + struct.pack("<I", 28)
    path = write_file(tmp_path, "next.pcapng", block)
    assert_capture_error(path, [0])


@pytest.mark.parametrize("link", [0, 101, 113, 127])
def test_link_type_other_than_ethernet(tmp_path, link):
    path = write_file(tmp_path, "raw.pcap",
                      pcap_bytes([(0, wire_frame(payload(0)), None)], link=link))
    assert_capture_error(path, [0, 20])


@pytest.mark.parametrize("length", [0, 4, 23])
def test_global_header_cut(tmp_path, length):
    path = write_file(tmp_path, "short.pcap", pcap_header()[:length])
    assert_capture_error(path, [0, length])


def test_record_header_cut(tmp_path):
    first = pcap_record(1000, wire_frame(payload(0)))
    data = pcap_header() + first + pcap_record(2000, wire_frame(payload(1)))[:9]
    path = write_file(tmp_path, "cut.pcap", data)
    assert_capture_error(path, [GLOBAL_HEADER + len(first)])


def test_record_data_cut(tmp_path):
    first = pcap_record(1000, wire_frame(payload(0)))
    second = pcap_record(2000, wire_frame(payload(1)))
    data = pcap_header() + first + second[:-10]
    path = write_file(tmp_path, "cut.pcap", data)
    start = GLOBAL_HEADER + len(first)
    assert_capture_error(path, [start, start + RECORD_HEADER])


# ============================================================================
# Testbench frame files
# ============================================================================

def frame_log_line(port, start_ps, cycle, error, frame):
    return "F %s %d %d %d %d %d %s\n" % (port, start_ps, cycle, start_ps, error, len(frame),
                                        frame.hex())


def test_frame_log(tmp_path):
    ports = default_ports()
    lines = []
    expected = []
    for index in range(4):
        for port in ("A0", "B0"):
            frame = feed_frame(payload(index), ports[port])
            start_ps = 1_000_000 + 800_000 * index + (8_000 if port == "B0" else 0)
            lines.append(frame_log_line(port, start_ps, 125 + 100 * index, 0, frame))
            if port == "A0":
                expected.append((start_ps // 1000, frame[8:], len(frame) - 8, "A0"))
    reply = mgmt.reply_frame(mgmt.Reply(1, 0, 9, 0x100, [1]), bytes(6), bytes(4), 40000)
    lines.insert(3, frame_log_line("M", 2_500_000, 300, 0, reply))
    path = write_file(tmp_path, "frames.log", "".join(lines))

    captured = read_capture(path, port="A0")
    assert [(item.time_ns, item.data, item.wire_length, item.port) for item in captured] == \
        expected
    assert len(read_capture(path, port="B0")) == 4


def test_frame_log_equals_its_pcap(tmp_path):
    frames = [feed_frame(payload(index), default_ports()["A3"]) for index in range(3)]
    lines = "".join(frame_log_line("A3", 5_000_000 * (index + 1), index, 0, frame)
                    for index, frame in enumerate(frames))
    log = read_capture(write_file(tmp_path, "frames.log", lines), port="A3")
    pcap = read_capture(write_file(tmp_path, "capture_A3.pcap",
                                   pcap_bytes([(5_000 * (index + 1), frame[8:], None)
                                               for index, frame in enumerate(frames)])),
                        port="A3")
    assert log == pcap


def test_frame_log_keeps_a_frame_with_error(tmp_path):
    frame = feed_frame(payload(1), default_ports()["A1"])
    cut = frame[:40]
    path = write_file(tmp_path, "frames.log", frame_log_line("A1", 4_000_000, 1, 1, cut)
                      + frame_log_line("A1", 6_000_000, 2, 0, frame))
    assert [item.data for item in read_capture(path, port="A1")] == [cut[8:], frame[8:]]


def test_frame_log_needs_port(tmp_path):
    frame = feed_frame(payload(1), default_ports()["A1"])
    path = write_file(tmp_path, "frames.log", frame_log_line("A1", 4_000_000, 1, 0, frame))
    with pytest.raises((CaptureError, ValueError, TypeError)):
        read_capture(path)


def test_hex_frame_file(tmp_path):
    frames = [feed_frame(payload(index), default_ports()["B1"]) for index in range(3)]
    path = tmp_path / "frames_B1.hex"
    write_frames_hex(path, frames)
    assert [item.data for item in read_capture(path)] == [frame[8:] for frame in frames]


def test_hex_frame_file_cut(tmp_path):
    frames = [feed_frame(payload(index), default_ports()["B1"]) for index in range(2)]
    path = tmp_path / "frames_B1.hex"
    write_frames_hex(path, frames)
    text = path.read_text().splitlines()
    path.write_text("\n".join(text[:-5]) + "\n")
    with pytest.raises(CaptureError):
        read_capture(path)


# ============================================================================
# Feed datagrams among other frames
# ============================================================================

def arp_frame():
    return mgmt.arp_request_frame(bytes.fromhex("020000000001"), bytes((10, 0, 3, 2)),
                                  preamble=False)


def other_udp_frame(dst_ip, port, data):
    config = default_port(0, "A")
    body = udp_datagram(config.src_ip, dst_ip, port, port, 16, data)
    return ethernet_frame(config.dst_mac, config.src_mac, 0x0800, body, preamble=False)


def test_feed_datagrams_skip_other_frames():
    pair0 = [payload(sequence) for sequence in range(4)]
    reply = mgmt.reply_frame(mgmt.Reply(1, 0, 9, 0x100, [5]), bytes.fromhex("020000000001"),
                             bytes((10, 0, 3, 2)), 20000, preamble=False)
    items = [
        (100, wire_frame(pair0[0], "A0")),
        (200, arp_frame()),
        (300, wire_frame(pair0[1], "B0", fcs=False)),
        (400, wire_frame(payload(9), "A1")),
        (500, other_udp_frame(bytes((239, 0, 1, 0)), 20001, pair0[2])),
        (600, reply),
        (700, wire_frame(pair0[2], "A0", fcs=False)),
        (800, other_udp_frame(bytes((239, 0, 3, 0)), 20000, pair0[3])),
        (900, wire_frame(pair0[3], "B0")),
    ]
    frames = [CapturedFrame(time, data, len(data)) for time, data in items]
    counts = {}
    kept = feed_datagrams(frames, 0, counts)
    assert [time for time, _ in kept] == [100, 300, 700, 900]
    assert [item.sequence for _, item in kept] == [0, 1, 2, 3]
    assert kept[0][1] == decode_payload(pair0[0])
    assert counts["skipped"] == 5


def test_feed_datagrams_skip_frames_without_a_good_fcs():
    whole = wire_frame(payload(1), "A0")
    bad_fcs = whole[:-1] + bytes((whole[-1] ^ 0x80,))
    frames = [CapturedFrame(index * 1_000, data, len(data)) for index, data in
              enumerate([wire_frame(payload(0), "A0"), whole[:50], bad_fcs, whole])]
    counts = {}
    assert [time for time, _ in feed_datagrams(frames, 0, counts)] == [0, 3_000]
    assert counts["skipped"] == 2


def test_feed_datagrams_snapshot_pair():
    frames = [CapturedFrame(10 * index, data, len(data)) for index, data in
              enumerate([wire_frame(payload(1), "A3"), wire_frame(payload(1), "A0"),
                         wire_frame(payload(2), "B3", fcs=False)])]
    counts = {}
    assert [item.sequence for _, item in feed_datagrams(frames, 3, counts)] == [1, 2]
    assert counts["skipped"] == 1


def test_feed_datagram_that_does_not_decode():
    bad = bytearray(payload(4))
    bad[4] = 0x80
    frames = [CapturedFrame(0, wire_frame(bytes(bad), "A2"), 0)]
    with pytest.raises(DecodeError):
        feed_datagrams(frames, 2, {})


# ============================================================================
# Command line
# ============================================================================

def test_command_line_counts_skipped_frames(tmp_path, capsys):
    from mdp.member import main
    channel_a = write_file(tmp_path, "a0.pcap", pcap_bytes(
        [(100, wire_frame(payload(0), "A0"), None), (200, arp_frame(), None),
         (300, wire_frame(payload(1), "A0"), None)]))
    channel_b = write_file(tmp_path, "b0.pcap", pcap_bytes(
        [(150, wire_frame(payload(0), "B0"), None)]))
    snapshot_a = write_file(tmp_path, "a3.pcap", pcap_bytes([]))
    snapshot_b = write_file(tmp_path, "b3.pcap", pcap_bytes([(50, arp_frame(), None)]))
    assert main(["--channel", "0", str(channel_a), str(channel_b), str(snapshot_a),
                 str(snapshot_b)]) == 0
    out = capsys.readouterr().out
    assert "channel 0: 1 new, 1 duplicates, 0 gaps" in out
    assert " 1 joins," in out
    assert "capture %s: 3 frames, 2 datagrams, 1 skipped (0 damaged)" % channel_a in out
    assert "capture %s: 1 frames, 0 datagrams, 1 skipped (0 damaged)" % snapshot_b in out
    assert "\n    7 " in out


def test_command_line_stops_on_a_cut_capture(tmp_path, capsys):
    from mdp.member import main
    whole = pcap_bytes([(100, wire_frame(payload(0), "A0"), None)])
    cut = write_file(tmp_path, "cut.pcap", whole[:-3])
    good = write_file(tmp_path, "good.pcap", pcap_bytes([]))
    assert main(["--channel", "0", str(cut), str(good), str(good), str(good)]) == 1
    captured = capsys.readouterr()
    assert captured.out == ""
    assert "cut.pcap: offset %d" % (GLOBAL_HEADER + RECORD_HEADER) in captured.err
