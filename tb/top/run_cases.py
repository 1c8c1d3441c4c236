#!/usr/bin/env python3
# ============================================================================
# run_cases.py : top-level testbench runs and their checks
# ============================================================================

import argparse
import bisect
import math
import json
import os
import random
import shutil
import struct
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from mdp import decoder                                                  # noqa: E402
from mdp import mgmt                                                     # noqa: E402
from mdp.frames import (default_ports, feed_frame, parse_frame, FrameCheckError,   # noqa: E402
                        PortConfig, udp_datagram, ethernet_frame)
from mdp.book import ACCEPTED                                            # noqa: E402
from mdp.model import Publisher, Operation                               # noqa: E402
from mdp.record import Record, RECORD_T_FIELDS, unpack_struct            # noqa: E402
from mdp.encoder import SnapshotEncoder, RESTART_COPIES                  # noqa: E402
from mdp.stimulus import model_placement                                 # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# operations that the pass-through image takes too, and those placed on
# every channel at once
RESETS = ("channel_reset", "core_reset", "power_reset", "transmit_reset")
ALL_CHANNELS = ("core_reset", "power_reset")
CHANNELS = 3
PAIRS = 4
SNAPSHOT_PAIR = 3
PORTS = ["A0", "B0", "A1", "B1", "A2", "B2", "A3", "B3"]

# ============================================================================
# Limits and link timing
# ============================================================================
SKEW_LIMIT_PS = 16_000              # A/B start skew
LATENCY_LIMIT_PS = 1_000_000        # closing record to first bit, idle port
GAP_PS = 96_000                     # 12 idle bytes after a frame
FRAME_PS = 106_667                  # 32-byte frame at 300 MB/s
BYTE_PS = 8_000                     # one byte at 1 Gb/s
WIRE_FIXED = 8 + 14 + 20 + 8 + 4 + 12 + 7
WORST_WIRE = 244                    # eight entries alternating Trade and BookUpdate
LARGEST_PAYLOAD = 1382              # 64 entries alternating Trade and BookUpdate
FINAL_SNAPSHOT_PS = 30_000_000      # last delivery to a snapshot frame of the final state
TRADE = 3
HELD_FILL = 126                     # record FIFO behind a held validator, credit of 127
SWEEP_CYCLES = 256                  # validator reset sweep
PASS_READY_CYCLE = 2                # pass-through record input after a channel reset
FIRST_OFFER_EDGE = 2                # walk request valid in the first cycle after a channel reset
TX_PERIOD_PS = 8_000
RESEND_GAP = (12, 24)               # tx_clk cycles from a transmit reset to the resent preamble
WALK_REACH = 160                    # channel resets wait for the walk below this instrument
HOLD_AFTER = 32                     # records of the held channel sent before the hold
HOLD_RESETS = 30                    # transmit resets of the hold
HOLD_PERIOD_NS = 2000               # between them, below the held channel's shortest frame
CORE_PERIOD_PS = 11_111             # 90 MHz
CAPTURE_RESET_CYCLES = 4            # capture edge to the channel reset's assertion
PHY_HOLD_CYCLES = 1 << 20           # PHY resets after the power reset and every core reset
PHY_SYNC_CYCLES = 6                 # core_power_sync and core_host_sync, three flops each
PHY_RELEASE_NS = 12_000_000         # latest release of the PHY resets after power-up
RECEIVE_BURST = 8                   # 64-word reads sent back to back
WALK_SCAN = 3                       # walk state after a taken capture

# ============================================================================
# Snapshot cycle and W
# ============================================================================
# Bounds of the Interface Budgets, section 7: 768 frames of 415 bytes with
# full books and of 95 with empty ones at 1 Gb/s, and eight largest frames
# in the feed buffer and six one-beat entries ahead of a captured snapshot.
WALK_INSTRUMENTS = 768
SNAPSHOT_CYCLE_FULL_US = 2549.8
SNAPSHOT_CYCLE_EMPTY_US = 583.7
SNAPSHOT_CAPTURE_TO_PINS_NS = 30793.9

# ============================================================================
# Register map (interface specification, section 4)
# ============================================================================
REG_ID = 0x0000
REG_CONTROL = 0x0003
REG_MDIO = 0x0005
REG_REQUESTS = 0x0006
REG_LOG_TOTAL = 0x000A
CHANNEL_BASE = 0x0100
CHANNEL_STRIDE = 0x40
CHANNEL_CONTROL = 0x00
CHANNEL_STATUS = 0x01
CHANNEL_ACCEPTED = 0x0B
CHANNEL_TRADES = 0x0E
RESYNC_INSTRUMENT = 0x10
RESYNC_COMMAND = 0x12
STAGE_BASE = 0x0800
LOG_BASE = 0x1000

CONTROL_CORE_RESET = 0x001
CONTROL_TX_RESET = 0x002
CONTROL_SNAPSHOT = 0x100
CHANNEL_RESET = 0x1
CHANNEL_WORD_RESET = 0x2
CHANNEL_START_OF_DAY = 0x4
STATUS_SOD_BUSY = 0x8
MDIO_BUSY = 0x80000000
RESYNC_DONE = 0x2
RESYNC_ACCEPTED = 0x4

DEVICE_ID = 0x4D445031
MAP_VERSION = 0x00010100

HOST_MAC = bytes((0x02, 0x00, 0x00, 0x00, 0x99, 0x01))
HOST_IP = bytes((10, 0, 3, 100))
HOST_PORT = 40000

# byte offsets in a captured reply frame, preamble included
REPLY_PAYLOAD = 8 + 14 + 20 + 8
REPLY_DATA = REPLY_PAYLOAD + 12

# link events of the case format and their code in the stream file
LINK_EVENTS = {"crc_error": 1, "lane_slip": 2, "half_word_rotation": 3, "clock_loss": 4,
               "marker_lost": 5, "word_reset": 6, "overrun": 7}

# forwarded clocks: offset ppm, wander ppm, wander period ns
LINK_CLOCKS = [(150.0, 50.0, 30000.0), (-180.0, 20.0, 45000.0), (60.0, 120.0, 35000.0)]

# The engine paces its records in its own clock, so the rate runs keep every
# link clock at or above nominal. A slow clock could not offer 4 M/s.
RATE_LINK_CLOCKS = [(150.0, 50.0, 30000.0), (180.0, 20.0, 45000.0), (60.0, 60.0, 35000.0)]
MGMT_PPM = 80.0
SEED = 1                            # simulator seed of CI and the release


def seeded_clocks(clocks, seed):
    """Link clocks and management clock offset of a simulator seed.

    Seed 1 keeps the tables above. Any other seed draws each wander period
    from 20 to 60 us and the management offset from -100 to +100 ppm, so the
    clocks drift against each other differently, while every offset and
    wander amplitude, and so every rate bound, stays as listed."""
    if seed == SEED:
        return list(clocks), MGMT_PPM
    rng = random.Random(seed)
    drawn = [(offset, wander, round(rng.uniform(20000.0, 60000.0), 1)) for offset, wander, _ in clocks]
    return drawn, round(rng.uniform(-100.0, 100.0), 1)


# ============================================================================
# Runs
# ============================================================================

@dataclass
class Run:
    name: str
    case: str
    image: str
    sets: tuple = ("short",)
    timeout_us: int = 3000
    extra: dict = field(default_factory=dict)


RUNS = [
    # pass-through image: link faults, resets and plain traffic
    Run("pass_crc_in_message", "crc_in_message", "pass"),
    Run("pass_lane_slip", "lane_slip", "pass"),
    Run("pass_half_word_rotation", "half_word_rotation", "pass"),
    Run("pass_clock_loss", "clock_loss", "pass"),
    Run("pass_marker_lost", "marker_lost", "pass"),
    Run("pass_word_reset", "word_reset", "pass"),
    Run("pass_tx_reset", "tx_reset", "pass"),
    Run("pass_channel_reset", "channel_reset", "pass"),
    Run("pass_core_reset", "core_reset", "pass"),
    Run("pass_mgmt_rx_reset", "crc_in_message", "pass", extra={"mgmt_rx_reset": True}),
    Run("pass_random_small", "random_small", "pass"),
    Run("pass_phy_reset_hold", "random_small", "pass", timeout_us=14000, extra={"phy_hold": True}),

    # full image: every standard case
    Run("rejects_each_reason", "rejects_each_reason", "full"),
    Run("r1_same_instrument_64", "r1_same_instrument_64", "full"),
    Run("r10_full_side_cross", "r10_full_side_cross", "full", extra={"walk_after": True}),
    Run("resync_wrap", "resync_wrap", "full"),
    Run("resync_race", "resync_race", "full"),
    Run("quiet_resync_close", "quiet_resync_close", "full"),
    Run("crc_in_message", "crc_in_message", "full"),
    Run("lane_slip", "lane_slip", "full"),
    Run("half_word_rotation", "half_word_rotation", "full"),
    Run("clock_loss", "clock_loss", "full"),
    Run("marker_lost", "marker_lost", "full"),
    Run("word_reset", "word_reset", "full"),
    Run("fifo_overrun", "fifo_overrun", "full", extra={"unpaced": True}),
    Run("tx_reset", "tx_reset", "full"),
    Run("channel_reset", "channel_reset", "full", extra={"first_cycle": True}),
    Run("core_reset", "core_reset", "full"),
    Run("start_of_day_books", "start_of_day_books", "full", extra={"enable_delay_ns": 20000}),
    Run("mgmt_rx_reset", "crc_in_message", "full", extra={"mgmt_rx_reset": True}),
    Run("random_small", "random_small", "full"),
    Run("mgmt_protocol", "random_small", "full", extra={"mgmt_protocol": True}),
    Run("mgmt_receive_full", "random_small", "full", extra={"receive_full": True}),
    Run("held_validator", "held_validator", "full", extra={"unpaced": True, "held": 0}),

    # full image: trades
    Run("trade_levels", "trade_levels", "full"),
    Run("trade_forwarding", "trade_forwarding", "full", extra={"forwarding": True}),
    Run("trade_rejects", "trade_rejects", "full",
        extra={"final_snapshots": True, "log_reasons": (1, 4, 5, 8, 9)}),
    Run("trade_quarantine", "trade_quarantine", "full"),
    Run("trade_largest", "trade_largest", "full", extra={"largest_payload": (0,)}),

    # full image: a snapshot captured just before a channel reset
    Run("snapshot_before_reset", "snapshot_before_reset", "full", extra={"capture_reset": True}),

    # full image: restarts beyond the copy window, messages over several datagrams
    Run("restart_after_traffic", "restart_after_traffic", "full", extra={"walk_after": True}),
    Run("message_over_datagrams", "message_over_datagrams", "full", extra={"walk_after": True}),

    # full image: restarts, transmit resets and lowered resyncs
    Run("restart_within_copy_window", "restart_within_copy_window", "full",
        extra={"walk_after": True}),
    Run("tx_reset_in_flush", "tx_reset_in_flush", "full",
        extra={"unpaced": True, "complete_cut": "B0", "walk_after": True}),
    Run("lowered_resync_after_snapshot", "lowered_resync_after_snapshot", "full",
        extra={"walk_after": True}),
    Run("late_join_lowered_resync", "late_join_lowered_resync", "full", extra={"walk_after": True}),
    Run("join_after_lowered_resync", "join_after_lowered_resync", "full", extra={"walk_after": True}),
    Run("tx_reset_snapshots_queued", "tx_reset_snapshots_queued", "full", extra={"walk_after": True}),
    Run("core_reset_snapshot_mark", "core_reset_snapshot_mark", "full", extra={"walk_after": True}),
    Run("power_reset_restart", "power_reset_restart", "full", extra={"walk_after": True}),

    # full image: restart marks and copies met by resets
    Run("core_reset_mark_discard", "core_reset_mark_discard", "full", extra={"walk_after": True}),
    Run("channel_reset_in_copies", "channel_reset_in_copies", "full", extra={"walk_after": True}),
    Run("transmit_reset_in_copies", "transmit_reset_in_copies", "full", extra={"walk_after": True}),

    # outside CI: full-length runs
    Run("long_random", "random_long", "full", sets=("long",), timeout_us=400000),
    Run("long_rate", "rate_8", "full", sets=("long",), timeout_us=400000,
        extra={"rate": True, "link_clocks": RATE_LINK_CLOCKS}),
    Run("long_pass_rate", "rate_8", "pass", sets=("long",), timeout_us=400000,
        extra={"rate": True, "measure_only": True}),
    Run("long_link_burst", "link_burst", "full", sets=("long",), timeout_us=400000,
        extra={"burst": True, "link_clocks": RATE_LINK_CLOCKS}),
    Run("long_worst", "worst_8", "full", sets=("long",), timeout_us=400000,
        extra={"rate": True, "worst": True, "link_clocks": RATE_LINK_CLOCKS}),
    Run("long_restarts", "restarts_4m", "full", sets=("long",), timeout_us=400000,
        extra={"rate": True, "stretches": True, "link_clocks": RATE_LINK_CLOCKS, "opening_walks": 1,
               "walk_after": True}),
    Run("long_full_books", "full_books", "full", sets=("long",), timeout_us=400000,
        extra={"rate": True, "link_clocks": RATE_LINK_CLOCKS, "opening_walks": 2,
               "full_books": True}),
]


# ============================================================================
# Management frames
# ============================================================================

class Host:
    """Request frames of one run, each with its own tag."""

    def __init__(self):
        self.frames = []
        self.requests = []
        self.expect = []

    def add(self, operation, address, data=(), count=None, purpose="", expect=None, magic=mgmt.MAGIC):
        index = len(self.frames)
        count = len(data) if count is None else count
        request = mgmt.Request(operation, count, 0x5400 + index, address, list(data), magic)
        self.frames.append(mgmt.request_frame(request, HOST_MAC, HOST_IP, HOST_PORT))
        self.requests.append((request, purpose))
        self.expect.append(expect or {"status": mgmt.STATUS_OK})
        return index

    def raw(self, frame, purpose, expect):
        """A frame built by hand, with no request behind it."""
        index = len(self.frames)
        self.frames.append(frame)
        self.requests.append((mgmt.Request(0, 0, 0x5400 + index, 0), purpose))
        self.expect.append(expect)
        return index

    def read(self, address, count=1, purpose="", expect=None):
        return self.add(mgmt.OP_READ, address, count=count, purpose=purpose, expect=expect)

    def write(self, address, data, purpose="", expect=None):
        return self.add(mgmt.OP_WRITE, address, data=data, purpose=purpose, expect=expect)

    def tag(self, index):
        return self.requests[index][0].tag

    def write_hex(self, path):
        with open(path, "w") as out:
            for frame in self.frames:
                for index, byte in enumerate(frame):
                    flags = (index == 0) | ((index == len(frame) - 1) << 1)
                    out.write("%03x\n" % ((flags << 8) | byte))


def channel_address(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


# ============================================================================
# Plan: stimulus, script and model of one run
# ============================================================================

class Plan:
    def __init__(self, run, case, seed=SEED):
        self.run = run
        self.case = case
        self.seed = seed
        self.pass_through = run.image == "pass"
        self.host = Host()
        self.script = []
        self.notes = []
        self.channels = case["channels"]
        self.records = [[Record(**{key: item[key] for key in
                                   ("action", "side", "eom", "level", "instrument", "price",
                                    "size", "iseq", "cseq")})
                         for item in channel["records"]] for channel in self.channels]
        self.operations = [op for op in case["operations"]
                           if not self.pass_through or op["op"] in RESETS]
        self.link_events = [item for item in case["injections"] if item["kind"] in LINK_EVENTS]
        self.tx_resets = [item for item in case["injections"] if item["kind"] == "tx_reset"]
        self.sod_waits = [item for item in case["injections"] if item["kind"] == "start_of_day_wait"]
        self.enable_requests = []
        self.resync_checks = []
        self.final_reads = {}
        self.port_segments = {}
        self.build_model()
        self.build_script()

    # ------------------------------------------------------------------------
    # Model
    # ------------------------------------------------------------------------
    def places(self, op):
        if op["op"] in ALL_CHANNELS:
            return {channel: op["before_all"][channel] for channel in range(CHANNELS)}
        return {op["channel"]: op["before"]}

    def model_operation(self, op):
        if op["op"] in ALL_CHANNELS:
            return Operation(op["op"])
        if op["op"] == "transmit_reset":
            return Operation(op["op"], **model_placement(op))
        if op["op"] == "channel_reset":
            return Operation("channel_reset", op["channel"], **model_placement(op))
        if op["op"] == "start_of_day":
            return Operation("start_of_day", op["channel"])
        return Operation("resync", op["channel"], op["instrument"],
                         [tuple(level) for level in op["bids"]],
                         [tuple(level) for level in op["asks"]], op["seq"])

    def build_model(self):
        steps = []
        position = [0] * CHANNELS
        for op in self.operations:
            for channel, before in self.places(op).items():
                while position[channel] < before:
                    steps.append(("record", channel, position[channel]))
                    position[channel] += 1
            steps.append(("op", op))
        for channel in range(CHANNELS):
            while position[channel] < len(self.records[channel]):
                steps.append(("record", channel, position[channel]))
                position[channel] += 1
        self.steps = steps

        model = Publisher(pass_through=self.pass_through)
        self.closing = [dict() for _ in range(CHANNELS)]
        self.record_step = {}
        self.counts = []
        self.counter_base = [[0, 0, 0] for _ in range(CHANNELS)]
        self.trades = [0] * CHANNELS
        self.reject_base = 0
        self.model_replies = []
        for number, step in enumerate(steps):
            if step[0] == "record":
                channel, index = step[1], step[2]
                self.record_step[(channel, index)] = number
                before = len(model.payloads[channel])
                decision = model.record(channel, self.records[channel][index])
                if decision.result == ACCEPTED and self.records[channel][index].action == TRADE:
                    self.trades[channel] += 1
                for payload in range(before, len(model.payloads[channel])):
                    self.closing[channel][payload] = index
            else:
                op = step[1]
                if op["op"] in ALL_CHANNELS:
                    self.reject_base = len(model.reject_log)
                    self.counter_base = [[book.accepted_count, book.rejected_count,
                                          book.dropped_count] for book in model.books]
                    self.trades = [0] * CHANNELS
                reply = model.operation(self.model_operation(op))
                if op["op"] == "resync":
                    self.model_replies.append(reply)
            self.counts.append([len(model.payloads[channel]) for channel in range(CHANNELS)])
        self.model = model

    def checkpoint_steps(self, channel, after, wanted):
        """Steps of the checkpoints that share one place: after record 'after'
        itself, then after each operation placed before the next record. The
        last 'wanted' of them are returned, -1 standing for the start."""
        points = []
        step = self.record_step.get((channel, after))
        points.append(step if step is not None else -1)
        following = self.record_step.get((channel, after + 1), len(self.steps))
        start = (step if step is not None else -1) + 1
        for number in range(start, following):
            kind = self.steps[number]
            if kind[0] == "op" and channel in self.places(kind[1]):
                points.append(number)
        return points[-wanted:] if wanted <= len(points) else None

    # ------------------------------------------------------------------------
    # Link streams
    # ------------------------------------------------------------------------
    def gaps(self, channel):
        """Idle frames before each record, so that the feed port keeps up."""
        gaps = [0] * len(self.records[channel])
        messages = self.channels[channel]["messages"]
        # A BookUpdate after a Trade carries a template ID byte
        entry = 21
        if self.pass_through:
            entry = 32
        elif any(record.action == TRADE for record in self.records[channel]):
            entry = 22
        for number in range(1, len(messages)):
            size = messages[number - 1][1] - messages[number - 1][0] + 1
            wire_ps = (WIRE_FIXED + entry * size) * BYTE_PS
            if self.run.extra.get("burst") or self.run.extra.get("unpaced"):
                frames = 0
            elif self.run.extra.get("rate"):
                # 250 ns a record on average, 4 M records a second
                start = messages[number][0]
                frames = round(start * 250_000 / FRAME_PS) - round(
                    messages[number - 1][0] * 250_000 / FRAME_PS) - size
                frames = max(0, frames)
            else:
                frames = max(0, math.ceil(wire_ps / FRAME_PS) - size + 2)
            gaps[messages[number][0]] = frames
        return gaps

    def write_links(self, directory):
        events = {}
        for item in self.link_events:
            events[(item["channel"], item["index"])] = item
        for channel in range(CHANNELS):
            gaps = self.gaps(channel)
            with open(os.path.join(directory, "link%d.txt" % channel), "w") as out:
                for index, item in enumerate(self.channels[channel]["records"]):
                    kind, first, second = 0, 0, 0
                    event = events.get((channel, index))
                    if event is not None:
                        kind = LINK_EVENTS[event["kind"]]
                        if event["kind"] in ("crc_error", "marker_lost"):
                            first, second = event["word"], event["bit"]
                        elif event["kind"] == "lane_slip":
                            first, second = event["lane"], event["bits"]
                        elif event["kind"] == "half_word_rotation":
                            first = event["bits"]
                        elif event["kind"] == "clock_loss":
                            first, second = event["word"], event["ns"]
                        elif event["kind"] == "overrun":
                            first = event["records"]
                        elif event["kind"] == "word_reset":
                            first = event["word"]
                            second = self.host.write(channel_address(channel, CHANNEL_CONTROL),
                                                     [CHANNEL_WORD_RESET], "word reset")
                    words = struct.unpack(">8I", bytes.fromhex(item["frame"]))
                    out.write("%x %x %x %x %s\n" % (kind, first, second, gaps[index],
                                                      " ".join("%08x" % word for word in words)))

    # ------------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------------
    def emit(self, text):
        self.script.append(text)

    def request(self, index):
        self.emit("request %d %x" % (index, self.host.tag(index)))

    def poll(self, index, mask, value):
        self.emit("poll %d %d %x %x %x" % (index, REPLY_DATA, mask, value, self.host.tag(index)))

    def arm(self, reset):
        """A read that goes out in the first receive cycle after the reset ends."""
        index = self.host.read(REG_ID, 2, "first access after %s reset" % reset)
        self.emit("arm %s %d" % (reset, index))

    def closing_record(self, item):
        """Index of the record that closes the datagram holding record item."""
        channel = item["channel"]
        for number, index in sorted(self.closing[channel].items()):
            if index >= item["index"]:
                return index
        return None

    def actions(self):
        """Operations in list order, with each transmit reset placed before the
        first operation of its channel that sits after its closing record."""
        actions = [("op", op, self.places(op)) for op in self.operations]
        for item in sorted(self.tx_resets, key=lambda item: (item["channel"], item["index"])):
            closing = self.closing_record(item)
            if closing is None:
                self.notes.append("tx_reset at record %d closes no datagram" % item["index"])
                continue
            place = {item["channel"]: closing}
            position = len(actions)
            for number, action in enumerate(actions):
                if action[0] == "op" and action[2].get(item["channel"], -1) > closing:
                    position = number
                    break
            actions.insert(position, ("tx", item, place))
        return actions

    @staticmethod
    def next_place(actions, channel, start):
        for action in actions[start:]:
            if channel in action[2]:
                return action[2][channel]
        return 0x7FFFFFFF

    def build_script(self):
        clocks, mgmt_ppm = seeded_clocks(self.run.extra.get("link_clocks", LINK_CLOCKS), self.seed)
        for link, (ppm, wander, period) in enumerate(clocks):
            self.emit("link_clock %d %f %f %f" % (link, ppm, wander, period))
        self.emit("mgmt_ppm %f" % mgmt_ppm)
        actions = self.actions()
        for channel in range(CHANNELS):
            self.emit("hold %d %d" % (channel, self.next_place(actions, channel, 0)))
        self.emit("start")
        self.emit("board_reset 300")
        self.emit("delay %d" % (3000 + self.run.extra.get("enable_delay_ns", 0)))
        self.enable_snapshots()
        for item in self.link_events:
            if item["kind"] in ("word_reset", "clock_loss"):
                self.arm("link%d" % item["channel"])

        # Each channel's engine is held at the place of its next action, so
        # the action meets the record stream where the case puts it. With
        # walk_first the engines wait for one whole snapshot walk after the
        # opening operations, so that members hold every book before traffic.
        # A rate run waits only when it asks for opening walks.
        # A transmit reset that meets a core reset's restart mark is armed
        # before the snapshot enable that sends the mark.
        self.mark_discards = {}
        for (kind, item, _), following in zip(actions, actions[1:]):
            if (kind == "op" and item["op"] == "core_reset" and following[0] == "op"
                    and following[1]["op"] == "transmit_reset" and "mark" in following[1]):
                self.mark_discards[id(item)] = following[1]

        opening = 0
        walks = self.run.extra.get("opening_walks", 0 if self.run.extra.get("rate") else 1)
        if not self.pass_through and walks:
            while opening < len(actions) and all(place == 0 for place in actions[opening][2].values()):
                opening += 1
        for number, (kind, item, places) in enumerate(actions):
            if kind == "op":
                for channel, before in places.items():
                    self.emit("delivered %d %d" % (channel, before))
                release = []
                if item.get("release"):
                    release = ["hold %d %d" % (channel, self.next_place(actions, channel, number + 1))
                               for channel in places]
                self.operation(item, places, release)
                if number < opening:
                    if number == opening - 1:
                        self.emit("frames_more A3 %d" % (walks * WALK_INSTRUMENTS + 3))
                        if self.run.extra.get("mgmt_protocol"):
                            self.management_protocol(self.counts[self.steps.index(("op", item))])
                        if self.run.extra.get("receive_full"):
                            self.receive_full()
                        for channel in range(CHANNELS):
                            self.emit("hold %d %d" % (channel, self.next_place(actions, channel, opening)))
                    continue
                for channel in places:
                    self.emit("hold %d %d" % (channel, self.next_place(actions, channel, number + 1)))
            else:
                channel = item["channel"]
                self.emit("delivered %d %d" % (channel, places[channel]))
                self.emit("quiet 1000")
                self.emit("hold %d %d" % (channel, self.next_place(actions, channel, number + 1)))
                self.transmit_reset(item, places[channel])

        if "held" in self.run.extra:
            self.hold_feeds(self.run.extra["held"])
        if self.run.extra.get("mgmt_rx_reset"):
            self.management_receive_reset()

        # end of run: every record acknowledged, then the counters and log
        for channel in range(CHANNELS):
            self.emit("acked %d %d" % (channel, len(self.records[channel])))
        self.emit("quiet 6000")
        if self.run.extra.get("walk_after") or self.run.extra.get("final_snapshots"):
            # one more whole walk, so that every book touched is snapshot
            if self.run.extra.get("final_snapshots"):
                self.emit("delay %d" % (FINAL_SNAPSHOT_PS // 1000))
            self.emit("frames_more A3 %d" % (3 * 256 + 3))
        if self.run.extra.get("phy_hold"):
            self.emit("phy_release %d" % PHY_RELEASE_NS)
        index = self.host.read(REG_ID, 3, "identity")
        self.final_reads["identity"] = index
        self.request(index)
        for channel in range(CHANNELS):
            index = self.host.read(channel_address(channel, CHANNEL_STATUS), CHANNEL_TRADES,
                                   "channel %d" % channel)
            self.final_reads["channel%d" % channel] = index
            self.request(index)
        index = self.host.read(REG_LOG_TOTAL, 1, "log total")
        self.final_reads["log_total"] = index
        self.request(index)
        rejects = len(self.model.reject_log) - self.reject_base
        self.final_reads["log"] = []
        if rejects > 512:
            self.notes.append("%d rejects wrap the 512-entry log, its entries are not read" % rejects)
            rejects = 0
        for number in range(min(rejects, 64)):
            index = self.host.read(LOG_BASE + 8 * number, 5, "log entry %d" % number)
            self.final_reads["log"].append(index)
            self.request(index)
        self.emit("finish 3000")

    def operation(self, op, places, release=()):
        kind = op["op"]
        channel = op["channel"]
        if kind == "channel_reset" and op.get("in_flush"):
            self.flush_transmit_reset(op, places)
            return
        if kind == "channel_reset" and "copies" in op:
            self.copies_channel_reset(op, places)
            return
        if kind == "transmit_reset" and "copies" in op:
            self.arm("tx")
            self.emit("copies_unlock %d %d %d" % (SNAPSHOT_PAIR, op["copies"], op["hold_ns"]))
            self.emit("delay 3000")
            return
        if kind == "transmit_reset" and "mark" in op:
            # armed with the core reset before it
            self.emit("delay 3000")
            self.emit("quiet 3000")
            return
        if kind == "transmit_reset":
            self.held_transmit_reset(op)
            return
        if kind == "resync" and "after_capture" in op:
            self.resync_after_capture(op)
            return
        if kind in ("channel_reset", "core_reset", "power_reset"):
            # The datagrams closed before the reset leave first, and the
            # engine rejoins at the record the operation sits before.
            self.emit("quiet 3000")
            for link, before in places.items():
                self.emit("floor %d %d" % (link, before))
            if kind == "power_reset":
                # The board reset also resets the management receiver, so
                # the first access goes out when that reset ends, and the
                # script waits for it before its next request.
                self.arm("mgmt_rx")
                self.emit("board_reset 300")
                self.emit("reset_end mgmt_rx")
                self.emit("delay 2000")
                self.enable_snapshots()
                return
            if kind == "channel_reset" and "capture" in op:
                # The testbench forces the reset line for one cycle right
                # after the validator's capture of the instrument for the walk.
                self.arm("chan%d" % channel)
                self.emit("capture_reset %d %d" % (channel, op["capture"]))
                self.emit("delay 2000")
                return
            if kind == "channel_reset" and op.get("pulse"):
                # The testbench forces the register bank's reset line for one
                # cycle at the phase of the walk that it works out itself.
                self.arm("chan%d" % channel)
                self.emit("chan_pulse %d %d" % (channel, WALK_REACH))
                self.emit("delay 2000")
                return
            if kind == "channel_reset":
                if not self.pass_through:
                    self.emit("walk_at %d %d" % (channel, WALK_REACH))
                self.arm("chan%d" % channel)
                index = self.host.write(channel_address(channel, CHANNEL_CONTROL), [CHANNEL_RESET],
                                        "channel reset")
            else:
                self.arm("core")
                index = self.host.write(REG_CONTROL, [CONTROL_CORE_RESET | self.snapshot_bit()],
                                        "core reset")
            self.request(index)
            self.emit("delay 2000")
            if kind == "core_reset":
                following = self.mark_discards.get(id(op))
                if following is not None:
                    self.arm("tx")
                    self.emit("mark_unlock %s %d" % (following["mark"], following["hold_ns"]))
                self.enable_snapshots()
        elif kind == "start_of_day":
            index = self.host.write(channel_address(channel, CHANNEL_CONTROL), [CHANNEL_START_OF_DAY],
                                    "start of day")
            self.request(index)
            # The command is running by the time its reply is back, so the
            # records sent from here on wait in the record FIFO.
            for line in release:
                self.emit(line)
            index = self.host.read(channel_address(channel, CHANNEL_STATUS), 1, "start-of-day poll")
            self.poll(index, STATUS_SOD_BUSY, 0)
        elif kind == "resync":
            self.stage_resync(op)
            index = self.host.write(channel_address(channel, RESYNC_INSTRUMENT),
                                    [op["instrument"], op["seq"] & 0xFFFFFFFF, 1], "resync command")
            self.request(index)
            index = self.host.read(channel_address(channel, RESYNC_COMMAND), 2, "resync poll")
            self.poll(index, RESYNC_DONE, RESYNC_DONE)
            self.resync_checks.append((op, index))

    def flush_transmit_reset(self, op, places):
        """Channel reset whose flush meets a transmit reset. Once a frame of
        the pair starts with two datagrams or more queued behind it, the
        host asks for the channel reset, and for a transmit reset as soon as
        the reader sees the flush request, so the reset cuts that frame and
        the flush then retires it and those behind it unsent."""
        channel = op["channel"]
        for link, before in places.items():
            self.emit("floor %d %d" % (link, before))
        written = self.counts[self.steps.index(("op", op)) - 1][channel]
        self.emit("frame_queued %d %d %d" % (channel, op["in_flush"], written))
        index = self.host.write(channel_address(channel, CHANNEL_CONTROL), [CHANNEL_RESET],
                                "channel reset in the frame")
        self.emit("mgmt %d" % index)
        self.emit("flush_seen %d 0" % channel)
        self.arm("tx")
        index = self.host.write(REG_CONTROL, [CONTROL_TX_RESET | self.snapshot_bit()],
                                "transmit reset in the flush")
        self.emit("mgmt %d" % index)
        self.emit("delay 3000")
        self.emit("quiet 3000")

    def copies_channel_reset(self, op, places):
        """Channel reset forced by the testbench once the channel's packer has
        closed the number of power-up copies that the case names."""
        channel = op["channel"]
        for link, before in places.items():
            self.emit("floor %d %d" % (link, before))
        self.arm("chan%d" % channel)
        self.emit("copies_reset %d %d" % (channel, op["copies"]))
        self.emit("delay 2000")

    def held_transmit_reset(self, op):
        """Transmit reset held by a lost lock of the transmit PLL, once the
        snapshot pair has the datagrams asked for queued."""
        self.emit("quiet 3000")
        self.emit("queued %d %d" % (SNAPSHOT_PAIR, op.get("queued", 1)))
        self.arm("tx")
        self.emit("tx_unlock %d" % op["hold_ns"])
        self.emit("delay 3000")

    def resync_after_capture(self, op):
        """Resync whose command is written as soon as the walk has captured
        the instrument, so that the snapshot leaves after the resync."""
        channel = op["channel"]
        self.stage_resync(op)
        index = self.host.write(channel_address(channel, RESYNC_INSTRUMENT),
                                [op["instrument"], op["seq"] & 0xFFFFFFFF, 1], "resync command")
        self.emit("capture_wait %d %d" % (channel, op["after_capture"]))
        self.request(index)
        index = self.host.read(channel_address(channel, RESYNC_COMMAND), 2, "resync poll")
        self.poll(index, RESYNC_DONE, RESYNC_DONE)
        self.resync_checks.append((op, index))

    def stage_resync(self, op):
        words = []
        for side in ("bids", "asks"):
            levels = [tuple(level) for level in op[side]] + [(0, 0)] * (16 - len(op[side]))
            for price, size in levels:
                words.extend((price & 0xFFFFFFFF, size & 0xFFFFFFFF))
        index = self.host.write(STAGE_BASE + CHANNEL_STRIDE * op["channel"], words, "resync staging")
        self.request(index)

    def enable_snapshots(self):
        # The functional specification has the walk running after reset, while
        # the register map resets the enable bit to zero, so it is set here.
        if not self.pass_through:
            index = self.host.write(REG_CONTROL, [CONTROL_SNAPSHOT], "snapshot enable")
            self.enable_requests.append(index)
            self.request(index)

    def transmit_reset(self, item, closing):
        # The request leaves as the datagram's closing record starts on the
        # link. It takes about 1.5 us to act, which puts the reset inside the
        # frame, some 0.8 us after its first bit.
        channel = item["channel"]
        self.emit("sent %d %d" % (channel, closing + 1))
        self.arm("tx")
        index = self.host.write(REG_CONTROL, [CONTROL_TX_RESET | self.snapshot_bit()],
                                "transmit reset")
        self.emit("mgmt %d" % index)
        self.emit("delay 3000")

    def hold_feeds(self, channel):
        """Transmit resets closer together than the held channel's shortest
        frame takes on the wire, so that its pair retires nothing, its feed
        buffer fills and the packer holds the validator (functional
        specification, section 8.5: the core domain sees only backpressure)."""
        self.emit("sent %d %d" % (channel, HOLD_AFTER))
        for number in range(HOLD_RESETS):
            index = self.host.write(REG_CONTROL, [CONTROL_TX_RESET | self.snapshot_bit()],
                                    "transmit reset %d of the hold" % number)
            self.emit("mgmt %d" % index)
            self.emit("delay %d" % HOLD_PERIOD_NS)

    def snapshot_bit(self):
        return 0 if self.pass_through else CONTROL_SNAPSHOT

    def management_protocol(self, closed):
        """Requests of section 7 of the functional specification, and the port
        registers of port B2, while every engine is held."""
        host = self.host
        base = 0x0210 + 0x20 * 2
        default = default_ports()["B2"]
        fresh = PortConfig(dst_mac=bytes((0x01, 0x00, 0x5E, 0x7F, 0x00, 0x22)),
                           src_mac=bytes((0x02, 0x00, 0x00, 0x00, 0x0B, 0x22)),
                           src_ip=bytes((10, 9, 2, 2)), dst_ip=bytes((239, 9, 2, 2)),
                           src_port=30002, dst_port=30012, ttl=5)

        def words(config, enable):
            return [int(enable), int.from_bytes(config.dst_mac[:2], "big"),
                    int.from_bytes(config.dst_mac[2:], "big"), int.from_bytes(config.src_mac[:2], "big"),
                    int.from_bytes(config.src_mac[2:], "big"), int.from_bytes(config.src_ip, "big"),
                    int.from_bytes(config.dst_ip, "big"), (config.src_port << 16) | config.dst_port,
                    config.ttl]

        # port registers: ignored while enabled, taken while disabled
        self.request(host.write(base + 2, [0xDEADBEEF], "port write while enabled"))
        self.request(host.read(base, 9, "port registers at reset",
                               {"status": 0, "data": words(default, 1)}))
        self.request(host.write(base, [0], "port disable"))
        self.request(host.write(base + 1, words(fresh, 0)[1:], "port registers"))
        self.request(host.read(base, 9, "port registers written", {"status": 0, "data": words(fresh, 0)}))
        self.request(host.write(base, [1], "port enable"))
        self.port_segments["B2"] = [(0, default), (closed[2], fresh)]

        # ARP and the request rules
        self.request_raw(host.raw(mgmt.arp_request_frame(HOST_MAC, HOST_IP), "ARP request",
                                  {"arp": mgmt.arp_reply_frame(HOST_MAC, HOST_IP)}))
        self.request(host.add(mgmt.OP_READ, REG_ID, count=1, purpose="bad magic", magic=0x1234,
                              expect={"status": mgmt.STATUS_BAD_REQUEST, "data": []}))
        self.request(host.read(0x0020, 2, "unmapped read", {"status": mgmt.STATUS_UNMAPPED,
                                                           "data": [0, 0]}))
        self.request(host.read(REG_ID, 64, "64-word read", {"status": mgmt.STATUS_UNMAPPED,
                                                          "prefix": [DEVICE_ID, MAP_VERSION]}))
        silent = {"reply": False}
        for purpose, frame in self.silent_frames():
            self.emit("mgmt %d" % host.raw(frame, purpose, silent))
        self.emit("delay 4000")

        # MDIO write and read of register 4 of PHY 1
        self.request(host.write(REG_MDIO, [(1 << 21) | (4 << 16) | 0xA5C3], "MDIO write"))
        self.poll(host.read(REG_MDIO, 1, "MDIO busy poll"), MDIO_BUSY, 0)
        self.request(host.write(REG_MDIO, [(1 << 28) | (1 << 21) | (4 << 16)], "MDIO read"))
        index = host.read(REG_MDIO, 1, "MDIO read poll")
        self.poll(index, MDIO_BUSY, 0)
        host.expect[index] = {"status": 0, "mdio": 0xA5C3}

        # requests back to back, replies in order
        first = len(host.frames)
        for number in range(4):
            self.emit("mgmt %d" % host.read(REG_ID, 1 + number, "back to back %d" % number,
                                              {"status": 0, "order": first}))
        self.emit("replies_more 4")

    def silent_frames(self):
        """Frames that must get no reply (functional specification, section 7)."""
        def udp(payload, checksum=None, dst_ip=mgmt.MGMT_IP):
            body = bytearray(udp_datagram(HOST_IP, dst_ip, HOST_PORT, mgmt.MGMT_PORT, 64, payload))
            if checksum is not None:
                body[26:28] = struct.pack(">H", checksum)
            return ethernet_frame(mgmt.MGMT_MAC, HOST_MAC, 0x0800, bytes(body))

        read = mgmt.encode_request(mgmt.Request(mgmt.OP_READ, 1, 0x5EED, REG_ID))
        good = udp(read)
        bad_fcs = bytearray(good)
        bad_fcs[-1] ^= 0xFF
        return [("short payload", udp(read[:8])),
                ("count zero", udp(mgmt.encode_request(mgmt.Request(mgmt.OP_READ, 0, 0x5EED, REG_ID)))),
                ("write length", udp(mgmt.encode_request(mgmt.Request(mgmt.OP_WRITE, 2, 0x5EED,
                                                                      REG_CONTROL, [0])))),
                ("UDP checksum zero", udp(read, checksum=0)),
                ("UDP checksum wrong", udp(read, checksum=0x1234)),
                ("other IPv4 address", udp(read, dst_ip=bytes((10, 0, 3, 2)))),
                ("FCS error", bytes(bad_fcs))]

    def receive_full(self):
        """64-word reads sent back to back, far faster than the port answers
        them, so that some find the receive buffer full, then two more, each
        after the reply to the one before, between two reads of REQUESTS,
        DROPPED_FRAMES and DROPPED_REQUESTS (functional specification,
        section 7.2)."""
        host = self.host
        prefix = {"status": mgmt.STATUS_UNMAPPED, "prefix": [DEVICE_ID, MAP_VERSION]}
        before = host.read(REG_REQUESTS, 3, "counters before the burst")
        self.request(before)
        burst = []
        for number in range(RECEIVE_BURST):
            burst.append(host.read(REG_ID, 64, "burst %d" % number, dict(prefix, burst=True)))
            self.emit("mgmt %d" % burst[-1])
        self.emit("quiet 10000")
        for number in range(2):
            self.request(host.read(REG_ID, 64, "after the burst %d" % number, dict(prefix)))
        after = host.read(REG_REQUESTS, 3, "counters after the burst")
        self.request(after)
        self.receive_burst = (before, burst, after)

    def request_raw(self, index):
        self.emit("mgmt %d" % index)
        self.emit("replies_more 1")

    def management_receive_reset(self):
        # A write request is cut by a stop of the management receive clock,
        # and a read goes out in the first cycle after the reset ends.
        first = self.host.write(REG_CONTROL, [self.snapshot_bit()], "cut by the receive reset")
        self.emit("sent 0 %d" % min(20, len(self.records[0])))
        self.emit("mgmt %d" % first)
        self.emit("delay 200")
        self.arm("mgmt_rx")
        self.emit("mgmt_clock_stop 1500")
        self.emit("reset_end mgmt_rx")
        self.emit("delay 5000")
        self.mgmt_rx_cut = first

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        self.write_links(directory)
        self.host.write_hex(os.path.join(directory, "mgmt.hex"))
        with open(os.path.join(directory, "script.txt"), "w") as out:
            out.write("\n".join(self.script) + "\n")


# ============================================================================
# Logs
# ============================================================================

@dataclass
class Frame:
    port: str
    start: int
    cycle: int
    end: int
    error: int
    data: bytes


def read_frames(path):
    frames = {port: [] for port in PORTS + ["M"]}
    with open(path) as source:
        for line in source:
            parts = line.split()
            if len(parts) < 7 or parts[0] != "F":
                continue
            data = bytes.fromhex(parts[7]) if len(parts) > 7 else b""
            frames[parts[1]].append(Frame(parts[1], int(parts[2]), int(parts[3]), int(parts[4]),
                                          int(parts[5]), data))
    return frames


@dataclass
class Events:
    deliveries: list
    resets: list
    sends: list
    errors: list
    counters: dict
    ended: bool
    end_time: int
    requests: list = field(default_factory=list)
    issues: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
    turns: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    back: list = field(default_factory=lambda: [[] for _ in range(CHANNELS)])
    pulses: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    capture_resets: list = field(default_factory=list)
    retires: list = field(default_factory=lambda: [[] for _ in range(PAIRS)])
    capture_waits: list = field(default_factory=list)
    unlocks: list = field(default_factory=list)
    reset_edges: list = field(default_factory=list)
    placements: list = field(default_factory=list)
    waits: list = field(default_factory=list)


@dataclass
class Placement:
    time: int           # ps
    pair: int
    what: str           # chan (reset asserted), core (core reset ended), discard (request rose)
    closed: int         # datagrams the packer closed since the power reset
    taken: int          # restart copies that the skid handed out
    unretired: bool     # pair 3's restart mark still owed for want of a retire
    pending: bool       # the walk's restart mark not yet started
    entries_open: int   # walk entries whose last beat has not left the walk


@dataclass
class Retire:
    time: int           # tx_clk edge of the retire, ps
    discard: bool       # retired unsent by a flush
    skip: bool          # retired without a frame
    port_a: bool        # sent on A
    port_b: bool        # sent on B

    @property
    def sent(self):
        return not self.discard and (self.port_a or self.port_b)


def read_events(path):
    deliveries = [[] for _ in range(CHANNELS)]
    resets = []
    sends = [dict() for _ in range(CHANNELS)]
    errors = []
    counters = {}
    ended = False
    end_time = 0
    requests = []
    issues = [[] for _ in range(CHANNELS)]
    turns = []
    releases = []
    back = [[] for _ in range(CHANNELS)]
    pulses = []
    captures = []
    capture_resets = []
    retires = [[] for _ in range(PAIRS)]
    capture_waits = []
    unlocks = []
    reset_edges = []
    placements = []
    waits = []
    with open(path) as source:
        for line in source:
            parts = line.split()
            if not parts:
                continue
            tag = parts[0]
            if tag == "D":
                fields = unpack_struct(int(parts[4], 16), RECORD_T_FIELDS)
                deliveries[int(parts[1])].append((int(parts[2]), fields))
            elif tag == "V":
                fields = unpack_struct(int(parts[3], 16), RECORD_T_FIELDS)
                issues[int(parts[1])].append((int(parts[2]), fields))
            elif tag == "R":
                resets.append((int(parts[1]), parts[2], int(parts[3])))
                reset_edges.append((int(parts[1]), parts[2], int(parts[3]), int(parts[4])))
            elif tag == "S":
                sends[int(parts[1])].setdefault(int(parts[2]), []).append((int(parts[4]), int(parts[5])))
            elif tag in ("E", "A"):
                errors.append(line.strip())
            elif tag == "C":
                counters[parts[1]] = parts[2:]
            elif tag == "T":
                end_time = int(parts[1])
            elif tag == "Z":
                ended = True
            elif tag == "H" and len(parts) > 3 and parts[2] == "request":
                requests.append((int(parts[1]), int(parts[3])))
            elif tag == "W":
                turns.append(tuple(int(part) for part in parts[1:6]))
            elif tag == "X":
                releases.append((int(parts[1]), parts[2], int(parts[3]), int(parts[4]), int(parts[5])))
            elif tag == "B":
                back[int(parts[1])].append(tuple(int(part) for part in parts[2:7]))
            elif tag == "F":
                pulses.append((int(parts[1]), parts[2], int(parts[3]), int(parts[4]), int(parts[5])))
            elif tag == "P":
                captures.append((int(parts[1]), int(parts[2]), int(parts[3])))
            elif tag == "K":
                capture_resets.append((int(parts[1]), parts[2], int(parts[3]), int(parts[4]),
                                       int(parts[5])))
            elif tag == "J":
                capture_waits.append((int(parts[1]), int(parts[2]), int(parts[3])))
            elif tag == "U":
                unlocks.append((int(parts[1]), int(parts[2])))
            elif tag == "O":
                placements.append(Placement(int(parts[1]), int(parts[2]), parts[3],
                                            *(int(part) for part in parts[4:6]),
                                            parts[6] == "1", parts[7] == "1", int(parts[8])))
            elif tag == "G":
                waits.append((int(parts[1]), parts[2], int(parts[3]), int(parts[4])))
            elif tag == "N":
                retires[int(parts[1])].append(Retire(int(parts[2]), parts[3] == "1", parts[4] == "1",
                                                     parts[5] == "1", parts[6] == "1"))
    return Events(deliveries, resets, sends, errors, counters, ended, end_time, requests, issues,
                  turns, releases, back, pulses, captures, capture_resets, retires, capture_waits,
                  unlocks, reset_edges, placements, waits)


def reset_windows(events, name):
    """(assert, release) times of a reset net, from the event log."""
    windows = []
    start = None
    for moment, net, level in events.resets:
        if net != name:
            continue
        if level and start is None:
            start = moment
        elif not level and start is not None:
            windows.append((start, moment))
            start = None
    if start is not None:
        windows.append((start, events.end_time))
    return windows


# ============================================================================
# Checks
# ============================================================================

class Result:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []
        self.metrics = {}

    def fail(self, text):
        self.failures.append(text)

    def check(self, condition, text):
        if not condition:
            self.fail(text)
        return condition


def clean_port_frames(frames, tx_windows, result, port):
    """Frames of a port without those cut by a transmit reset and their resends.

    A frame that ends inside a transmit reset is dropped when it is cut. On a
    channel pair the first frame after each transmit reset may repeat the
    datagram of the last frame before it, which the specification allows
    (section 6.4). The snapshot pair sends nothing again, so a repeat is kept
    there and fails the snapshot checks.
    """
    resend = not port.endswith(str(SNAPSHOT_PAIR))
    kept = []
    after_reset = False
    for frame in frames:
        inside = any(start - 16000 <= frame.end <= end + 16000 for start, end in tx_windows)
        try:
            parse_frame(frame.data)
            whole = not frame.error
        except FrameCheckError:
            whole = False
        if not whole:
            if inside:
                result.notes.append("%s: frame cut by the transmit reset at %d ns"
                                    % (port, frame.start // 1000))
                after_reset = True
                continue
            result.fail("%s: damaged frame at %d ns outside any transmit reset"
                        % (port, frame.start // 1000))
            continue
        if any(start <= frame.start <= end + 16000 for start, end in tx_windows):
            after_reset = True
        if resend and after_reset and kept and frame.data == kept[-1].data:
            result.notes.append("%s: datagram sent again after the transmit reset" % port)
            after_reset = False
            continue
        after_reset = False
        kept.append(frame)
    return kept


def first_difference(seen, expected):
    for position in range(min(len(seen), len(expected))):
        if seen[position] != expected[position]:
            return position
    return min(len(seen), len(expected))


def compare_frames(result, port, seen, expected, config):
    """Frame by frame, byte for byte. On a difference, a second pass tells
    whether the frames would match with the model's packet sequence numbers
    replaced by those seen, to help find the cause."""
    exact = True
    for index in range(max(len(seen), len(expected))):
        if index >= len(seen):
            result.fail("%s: %d of %d expected frames seen, first missing is number %d"
                        % (port, len(seen), len(expected), index))
            exact = False
            break
        if index >= len(expected):
            result.fail("%s: %d frames beyond the %d expected" % (port, len(seen) - len(expected),
                                                                 len(expected)))
            exact = False
            break
        if seen[index].data != expected[index]:
            result.fail("%s: frame %d differs from the model at byte %d (%d bytes seen, %d expected)"
                        % (port, index, first_difference(seen[index].data, expected[index]),
                           len(seen[index].data), len(expected[index])))
            exact = False
            break
    if exact:
        return True

    renumbered = 0
    for index in range(min(len(seen), len(expected))):
        try:
            payload = parse_frame(seen[index].data).payload
            wanted = bytearray(parse_frame(expected[index]).payload)
        except FrameCheckError:
            break
        wanted[0:4] = payload[0:4]
        if payload != bytes(wanted):
            break
        renumbered += 1
    if renumbered == min(len(seen), len(expected)):
        result.notes.append("%s: all %d frames match the model apart from the packet sequence"
                            " numbers (first seen %d)" % (port, renumbered,
                                                          struct.unpack(">I", parse_frame(seen[0].data).payload[:4])[0]
                                                          if seen else -1))
    else:
        result.fail("%s: frame %d differs from the model beyond its packet sequence number"
                    % (port, renumbered))
    return False


def check_deliveries(plan, events, result):
    for channel in range(CHANNELS):
        records = plan.records[channel]
        seen = events.deliveries[channel]
        expected_cseq = [record.cseq for record in records]
        got = [fields["cseq"] for _, fields in seen]
        if got != expected_cseq:
            first = next((index for index in range(min(len(got), len(expected_cseq)))
                          if got[index] != expected_cseq[index]), min(len(got), len(expected_cseq)))
            result.fail("channel %d: %d records delivered for %d sent, first difference at %d"
                        " (gap or duplicate)" % (channel, len(got), len(expected_cseq), first))
            continue
        for index, (_, fields) in enumerate(seen):
            if Record(**fields) != records[index]:
                result.fail("channel %d: record %d delivered with other fields" % (channel, index))
                break


def retire_table(plan, events, result):
    """Datagrams of each channel pair that the reader retired unsent, and
    those sent on each port, from the N lines of the event log.

    The packer's write count and the reader's retire count are never reset,
    so the n-th retire of a pair is the n-th datagram that its packer closed,
    which is payload n of the model. A flush (channel, core or power reset,
    or the snapshot pair's discard) retires its datagrams unsent with the
    discard flag, and they keep their numbers. Without a retire log (gate
    netlist) no datagram may be missing."""
    plan.unsent = [set() for _ in range(PAIRS)]
    plan.sent_on = {}
    logged = "retire_log" in events.counters
    if logged:
        total = sum(len(items) for items in events.retires)
        result.check(int(events.counters["retire_log"][0]) == total,
                     "%s retires counted, %d logged" % (events.counters["retire_log"][0], total))
    else:
        result.notes.append("no retire log, so no datagram may be missing")
    for channel in range(CHANNELS):
        payloads = len(plan.model.payloads[channel])
        retires = events.retires[channel]
        if logged:
            result.check(len(retires) == payloads, "pair %d: %d datagrams retired, the model closed %d"
                         % (channel, len(retires), payloads))
        for side in "AB":
            plan.sent_on["%s%d" % (side, channel)] = [
                number for number in range(payloads)
                if not logged or (number < len(retires) and not retires[number].discard
                                  and (retires[number].port_a if side == "A" else retires[number].port_b))]
        plan.unsent[channel] = {number for number, item in enumerate(retires[:payloads]) if not item.sent}
    for pair in range(PAIRS):
        discarded = sum(1 for item in events.retires[pair] if item.discard)
        if discarded:
            result.metrics["discarded_%d" % pair] = discarded
    plan.present = [[number for number in range(len(plan.model.payloads[channel]))
                     if number not in plan.unsent[channel]] for channel in range(CHANNELS)]


def check_feeds(plan, frames, events, result):
    tx_windows = reset_windows(events, "tx")
    clean = {}
    for port in PORTS:
        clean[port] = clean_port_frames(frames[port], tx_windows, result, port)
    for channel in range(CHANNELS):
        for side in "AB":
            port = "%s%d" % (side, channel)
            expected = []
            for number in plan.sent_on[port]:
                config = plan.model.ports[port]
                if port in plan.port_segments:
                    config = [item for start, item in plan.port_segments[port] if start <= number][-1]
                if config is not None and config.enable:
                    expected.append(feed_frame(plan.model.payloads[channel][number], config))
            compare_frames(result, port, clean[port], expected, plan.model.ports[port])
    return clean


def check_skew(clean, result):
    worst = 0
    for pair in range(PAIRS):
        side_a = clean["A%d" % pair]
        side_b = clean["B%d" % pair]
        for frame_a, frame_b in zip(side_a, side_b):
            skew = abs(frame_a.start - frame_b.start)
            worst = max(worst, skew)
            if skew > SKEW_LIMIT_PS:
                result.fail("pair %d: A/B start skew %.1f ns above 16 ns" % (pair, skew / 1000))
                break
    result.metrics["skew_ns"] = worst / 1000


def check_latency(plan, frames, clean, events, result):
    """Closing record's last bit at the link pins to the frame's first bit, idle port.

    Records that the case sends while a start of day runs wait in the record
    FIFO by design, so the datagrams they close are not held to the bound."""
    worst = None
    measured = 0
    waiting = {(item["channel"], item["index"] + offset)
               for item in plan.sod_waits for offset in range(item["count"])}
    for channel in range(CHANNELS):
        deliveries = {fields["cseq"]: moment for moment, fields in events.deliveries[channel]}
        for side in "AB":
            port = "%s%d" % (side, channel)
            previous_end = None
            sent = plan.sent_on[port]
            for position, frame in enumerate(clean[port]):
                if position >= len(sent):
                    break
                index = plan.closing[channel].get(sent[position])
                busy_until = previous_end
                previous_end = frame.end
                if index is None or (channel, index) in waiting:
                    continue
                cseq = plan.records[channel][index].cseq
                delivered = deliveries.get(cseq)
                sends = [last for first, last in events.sends[channel].get(cseq, [])
                         if delivered is None or last <= delivered]
                if not sends:
                    continue
                arrival = sends[-1]
                wait = (frame.start - arrival) / 1000
                if wait > result.metrics.get("wait_ns", 0):
                    result.metrics["wait_ns"] = round(wait, 1)
                if busy_until is not None and busy_until + GAP_PS > arrival:
                    continue
                if any(start <= frame.start for start, _ in reset_windows(events, "tx")
                       if start >= arrival):
                    continue
                latency = frame.start - arrival
                measured += 1
                if worst is None or latency > worst:
                    worst = latency
                if latency > LATENCY_LIMIT_PS:
                    result.fail("%s: datagram %d left %.0f ns after its closing record, above 1 us"
                                % (port, sent[position], latency / 1000))
    result.metrics["latency_ns"] = None if worst is None else round(worst / 1000, 1)
    result.metrics["latency_samples"] = measured


def check_snapshot_enable(plan, frames, events, result):
    """Nothing on the snapshot pair from power-on or a core reset until the
    host's next snapshot enable request."""
    if plan.pass_through:
        return
    enables = sorted(moment for moment, index in events.requests if index in plan.enable_requests)
    starts = [0] + [end for _, end in reset_windows(events, "core")]
    for start in starts:
        later = [moment for moment in enables if moment > start]
        if not result.check(later, "no snapshot enable request after the reset at %d ns"
                            % (start // 1000)):
            return
        for port in ("A3", "B3"):
            early = [frame.start for frame in frames[port] if start < frame.start < later[0]]
            if early:
                result.fail("%s: frame at %d ns before snapshot enable at %d ns"
                            % (port, early[0] // 1000, later[0] // 1000))
                return
        if start == 0:
            result.metrics["enable_after_us"] = round(later[0] / 1e6, 1)


FORWARDING_PS = 120_000            # one slot of eight core cycles is 88.9 ns, two 177.8 ns
ACTION_NAMES = "NCDT"


def check_forwarding(plan, events, result):
    """Pairs of records on one instrument that the validator issued in
    consecutive slots, where one of the two is a trade. A trade after a new,
    a change, a delete and a trade, and each of them after a trade, each on
    the same and on the opposite side, must all be seen."""
    wanted = set()
    for action in range(4):
        for same in (True, False):
            wanted.add((action, TRADE, same))
            wanted.add((TRADE, action, same))
    seen = set()
    for channel in range(CHANNELS):
        issues = events.issues[channel]
        for (before, first), (after, second) in zip(issues, issues[1:]):
            if after - before < FORWARDING_PS and first["instrument"] == second["instrument"]:
                seen.add((first["action"], second["action"], first["side"] == second["side"]))
    missing = sorted(wanted - seen)
    result.metrics["forwarded_pairs"] = "%d/%d" % (len(wanted & seen), len(wanted))
    result.check(not missing, "pairs never taken in consecutive slots: %s"
                 % ", ".join("%s>%s %s" % (ACTION_NAMES[first], ACTION_NAMES[second],
                                          "same" if same else "opposite")
                             for first, second, same in missing))


def check_start_of_day(plan, events, result):
    """Records sent while a start of day runs must have waited in the FIFO:
    some arrive before the first of them is taken by the validator."""
    for item in plan.sod_waits:
        channel, first = item["channel"], item["index"]
        taken = [moment for moment, fields in events.deliveries[channel]
                 if fields["cseq"] == plan.records[channel][first].cseq]
        if not result.check(taken, "channel %d: record %d after the start of day never taken"
                            % (channel, first)):
            continue
        arrived = 0
        for record in plan.records[channel][first:first + item["count"]]:
            sends = events.sends[channel].get(record.cseq, [])
            if sends and sends[0][1] < taken[0]:
                arrived += 1
        result.metrics["sod_waiting_%d" % channel] = arrived
        result.check(arrived >= 2, "channel %d: %d records waited in the FIFO during the start"
                     " of day" % (channel, arrived))


def check_snapshots(plan, frames, clean, events, result):
    if plan.pass_through:
        for port in ("A3", "B3"):
            result.check(not frames[port], "%s: %d frames in the pass-through image"
                         % (port, len(frames[port])))
        return

    # per-channel models, stepped on demand
    models = []
    positions = []
    for channel in range(CHANNELS):
        models.append(Publisher(pass_through=False))
        positions.append(0)
    steps = [[number for number, step in enumerate(plan.steps)
              if (step[0] == "record" and step[1] == channel)
              or (step[0] == "op" and channel in plan.places(step[1]))]
             for channel in range(CHANNELS)]

    def advance(channel):
        step = plan.steps[steps[channel][positions[channel]]]
        positions[channel] += 1
        model = models[channel]
        if step[0] == "record":
            model.record(channel, plan.records[channel][step[2]])
        else:
            model.operation(plan.model_operation(step[1]))

    def state_matches(state, values):
        return (values["Status"] == state.status and values["InstrumentSeq"] == state.iseq
                and values["ChannelSeq"] == state.cseq
                and [(item["Price"], item["Size"]) for item in values["BidLevels"]] == state.bids
                and [(item["Price"], item["Size"]) for item in values["AskLevels"]] == state.asks)

    taken = 0
    plan.snapshot_points = [[] for _ in range(CHANNELS)]
    for port in ("A3", "B3"):
        config = plan.model.ports[port]
        walk = []
        if port == "B3":
            positions = [0] * CHANNELS
            models = [Publisher(pass_through=False) for _ in range(CHANNELS)]
        for frame in clean[port]:
            try:
                payload = decoder.decode_payload(parse_frame(frame.data).payload)
            except (FrameCheckError, decoder.DecodeError) as problem:
                result.fail("%s: snapshot frame at %d ns does not decode: %s"
                            % (port, frame.start // 1000, problem))
                return
            if decoder.is_restart(payload):
                if not result.check(frame.data == feed_frame(restart_mark(payload.sequence), config),
                                    "%s: restart mark %d differs from the model bytes"
                                    % (port, payload.sequence)):
                    return
                walk.append((frame.start, None))
                continue
            if len(payload.entries) != 1 or payload.entries[0].name != "Snapshot":
                result.fail("%s: snapshot datagram %d holds %d entries"
                            % (port, payload.sequence, len(payload.entries)))
                return
            values = payload.entries[0].values
            channel = values["Channel"]
            instrument = values["Instrument"]
            if channel >= CHANNELS:
                result.fail("%s: snapshot of channel %d" % (port, channel))
                return
            while True:
                state = models[channel].books[channel].snapshot(instrument)
                if state_matches(state, values):
                    break
                if positions[channel] >= len(steps[channel]):
                    result.fail("%s: snapshot %d of channel %d instrument %d matches no point of"
                                " the record order" % (port, payload.sequence, channel, instrument))
                    return
                advance(channel)
            walk.append((frame.start, channel * 256 + instrument))
            if port == "A3":
                point = steps[channel][positions[channel] - 1] if positions[channel] else -1
                plan.snapshot_points[channel].append((point, payload))
            encoder = SnapshotEncoder()
            encoder.datagram.sequence = payload.sequence
            expected = feed_frame(encoder.push(state), config)
            if frame.data != expected:
                result.fail("%s: snapshot datagram %d differs from the model bytes"
                            % (port, payload.sequence))
                return
            taken += 1
        if not check_walk_order(port, walk, events, result):
            return
    result.metrics["snapshots"] = taken


def restart_mark(sequence):
    """Payload of the snapshot pair's restart mark under a given number."""
    encoder = SnapshotEncoder()
    encoder.datagram.sequence = sequence
    return encoder.restart()[0]


def power_windows(events):
    """Core reset windows that a power reset made: the one of power-on and
    each that starts inside a board reset."""
    boards = reset_windows(events, "board")
    return [window for number, window in enumerate(reset_windows(events, "core"))
            if number == 0 or any(begin <= window[0] <= end for begin, end in boards)]


def check_final_snapshots(plan, clean, events, result):
    """Snapshots sent well after the last record of their channel must show
    the final book, status and sequences. A quarantined instrument must show
    Status 1, which a walk matched to an earlier point could hide."""
    last = []
    for channel in range(CHANNELS):
        moments = [moment for moment, _ in events.deliveries[channel]]
        ends = [end for _, end in reset_windows(events, "core") + reset_windows(events, "chan%d" % channel)]
        last.append(max(moments + ends + [0]) + FINAL_SNAPSHOT_PS)
    compared = {}
    for frame in clean["A3"]:
        payload = decoder.decode_payload(parse_frame(frame.data).payload)
        if decoder.is_restart(payload):
            continue
        values = payload.entries[0].values
        channel, instrument = values["Channel"], values["Instrument"]
        if channel >= CHANNELS or frame.start <= last[channel]:
            continue
        state = plan.model.books[channel].snapshot(instrument)
        seen = (values["Status"], values["InstrumentSeq"], values["ChannelSeq"],
                [(item["Price"], item["Size"]) for item in values["BidLevels"]],
                [(item["Price"], item["Size"]) for item in values["AskLevels"]])
        wanted = (state.status, state.iseq, state.cseq, state.bids, state.asks)
        if seen != wanted:
            result.fail("A3: final snapshot of channel %d instrument %d shows status %d sequence %d,"
                        " the final book has status %d sequence %d%s"
                        % (channel, instrument, seen[0], seen[1], wanted[0], wanted[1],
                           "" if seen[3:] == wanted[3:] else ", and its levels differ"))
            return
        compared[(channel, instrument)] = values["Status"]
    result.metrics["final_snapshots"] = len(compared)
    result.metrics["final_quarantined"] = sum(1 for status in compared.values() if status == 1)
    result.check(len(compared) == CHANNELS * 256, "%d of %d instruments snapshot after the last record"
                 % (len(compared), CHANNELS * 256))


def check_walk_order(port, walk, events, result):
    """Restart marks and walk order of the snapshot pair.

    Every core reset is followed by one whole restart mark or more before
    any snapshot, and every power reset, power-on included, by up to 17
    copies of it, fewer only where a discard took some
    (check_snapshot_numbers). A transmit reset after the reset and before
    the first snapshot may send the mark once more. After the mark the walk
    starts at instrument 0 of channel 0 and then steps one instrument at a
    time, all of channel 0, then 1, then 2. An instrument is missing from the
    frames only where the walk's own turns show it skipped
    (check_walk_turns). Without a turn log (gate netlist) no instrument may
    be missing."""
    core = reset_windows(events, "core")
    power = power_windows(events)
    transmit = reset_windows(events, "tx")
    walk_size = CHANNELS * 256
    logged = "walk_turns" in events.counters
    previous = None
    marked = False
    snapshot_sent = False
    marks_left = 0
    last_start = 0
    for start, position in walk:
        ended = [window for window in core if last_start < window[1] <= start]
        if ended:
            marked = False
            snapshot_sent = False
            previous = None
            marks_left = RESTART_COPIES if ended[-1] in power else 1
        if not snapshot_sent:
            after = max([last_start] + [window[1] for window in ended])
            marks_left += sum(1 for begin, _ in transmit if after < begin <= start)
        if position is None:
            if not result.check(marks_left > 0 and not snapshot_sent,
                                "%s: restart mark at %d ns after %s" % (port, start // 1000,
                                "a snapshot" if snapshot_sent else
                                "its copies" if marked else "no reset")):
                return False
            marks_left -= 1
            marked = True
            previous = walk_size - 1
            last_start = start
            continue
        snapshot_sent = True
        if not result.check(marked, "%s: snapshot at %d ns before the restart mark"
                            % (port, start // 1000)):
            return False
        wanted = (previous + 1) % walk_size
        if wanted != position and not logged:
            result.fail("%s: snapshot of channel %d instrument %d at %d ns where the walk holds"
                        " channel %d instrument %d, and no turn log shows a skip"
                        % (port, position // 256, position % 256, start // 1000,
                           wanted // 256, wanted % 256))
            return False
        previous = position
        last_start = start
    result.metrics.setdefault("walk_steps", 0)
    result.metrics["walk_steps"] += len(walk)
    if logged:
        return check_walk_turns(port, walk, events, result)
    result.notes.append("%s: no walk turn log, so no skip is allowed" % port)
    return True


def check_walk_turns(port, walk, events, result):
    """The walk's turns against the reset nets and the frames of one port.

    A turn runs from the step onto an instrument to the step off it. The walk
    skips an instrument only when its channel is in reset while the walk is
    at it and has not yet taken the capture (snapshot_publisher states IDLE,
    REQUEST and WAIT), so a turn without a capture must overlap a reset of
    its channel. Turns step one instrument at a time and start again at
    instrument 0 after a core reset. Every captured turn gives one frame, in
    order, unless a core reset or a transmit reset after the capture flushed
    or discarded it, or the capture came while the walk was held for the
    snapshot pair's discard, which drops the entry in hand."""
    turns = events.turns
    transmit = reset_windows(events, "tx")[1:]
    held = reset_windows(events, "hold")
    walk_size = CHANNELS * 256
    if not result.check(int(events.counters["walk_turns"][0]) == len(turns) and turns,
                        "%s: %d walk turns counted, %d logged" % (port, int(events.counters["walk_turns"][0]),
                                                                 len(turns))):
        return False
    core = reset_windows(events, "core")
    channels = [reset_windows(events, "chan%d" % channel) for channel in range(CHANNELS)]
    previous = None
    skipped = 0
    for start, end, channel, instrument, captured in turns:
        position = channel * 256 + instrument
        if previous is not None:
            restarted = any(previous[1] < release <= end for _, release in core)
            wanted = 0 if restarted else (previous[0] + 1) % walk_size
            if not result.check(position == wanted, "%s: walk turn at %d ns on channel %d instrument %d"
                                " where the walk holds channel %d instrument %d"
                                % (port, end // 1000, channel, instrument, wanted // 256, wanted % 256)):
                return False
        if not captured:
            if not any(begin <= end and release >= start for begin, release in channels[channel]):
                result.fail("%s: walk skipped channel %d instrument %d from %d to %d ns with the"
                            " channel out of reset" % (port, channel, instrument, start // 1000,
                                                       end // 1000))
                return False
            skipped += 1
        previous = (position, end)
    result.metrics["walk_skips"] = skipped

    taken = [(end, channel * 256 + instrument) for _, end, channel, instrument, captured in turns
             if captured]
    index = 0
    for start, position in walk:
        if position is None:
            continue
        while index < len(taken) and taken[index][1] != position:
            flushed = (any(taken[index][0] < begin < start for begin, _ in core + transmit)
                       or any(begin <= taken[index][0] <= end for begin, end in held))
            if not flushed:
                result.fail("%s: channel %d instrument %d captured at %d ns and never sent"
                            % (port, taken[index][1] // 256, taken[index][1] % 256,
                               taken[index][0] // 1000))
                return False
            index += 1
        if not result.check(index < len(taken) and taken[index][0] < start,
                            "%s: snapshot of channel %d instrument %d at %d ns with no capture"
                            " before it" % (port, position // 256, position % 256, start // 1000)):
            return False
        index += 1
    return True


END_MARGIN_PS = 1_000_000


def check_snapshot_numbers(plan, clean, events, result):
    """Packet sequence of the snapshot pair against its retire log, and no
    snapshot sent after a transmit reset that was captured before it.

    The whole frames of A3 follow the pair's retires that sent on A, in
    order. Between two of them the number steps by one plus the datagrams
    that the pair retired unsent in between, unless a power reset lies
    between them, after which it starts again at zero and can have stepped
    over at most those retired unsent. A snapshot frame whose capture
    precedes the start of a transmit reset must start before that reset."""
    if plan.pass_through:
        return
    retires = events.retires[SNAPSHOT_PAIR]
    if "retire_log" not in events.counters:
        result.notes.append("no retire log, so the snapshot pair's numbers are not checked")
        return
    power = [start for start, _ in power_windows(events)[1:]]
    for port in ("A3", "B3"):
        side = port[0]
        frames = clean[port]
        sent = [number for number, item in enumerate(retires)
                if not item.discard and (item.port_a if side == "A" else item.port_b)]
        # The walk never stops, so the last frame can still be leaving the
        # pins when the simulation ends.
        while len(sent) > len(frames) and retires[sent[-1]].time > events.end_time - END_MARGIN_PS:
            sent.pop()
        if not result.check(len(sent) == len(frames), "%s: %d frames, the reader sent %d"
                            % (port, len(frames), len(sent))):
            return
        previous = None
        for ordinal, frame in zip(sent, frames):
            number = decoder.decode_payload(parse_frame(frame.data).payload).sequence
            if previous is not None:
                last_ordinal, last_number, last_start = previous
                skipped = sum(1 for item in retires[last_ordinal + 1:ordinal] if not item.sent)
                if any(last_start < moment < frame.start for moment in power):
                    good = number <= skipped
                else:
                    good = number == (last_number + 1 + skipped) & 0xFFFFFFFF
                if not result.check(good, "%s: snapshot pair datagram %d at %d ns after %d with %d"
                                    " retired unsent between them" % (port, number, frame.start // 1000,
                                                                      last_number, skipped)):
                    return
            previous = (ordinal, number, frame.start)

    # After a power reset the numbers 0 to 16 are restart marks or retired
    # unsent, and the first snapshot comes after them.
    epochs = [end for _, end in power_windows(events)] + [events.end_time]
    for begin, end in zip(epochs, epochs[1:]):
        items = [decoder.decode_payload(parse_frame(frame.data).payload) for frame in clean["A3"]
                 if begin < frame.start < end]
        early = [payload.sequence for payload in items
                 if payload.sequence < RESTART_COPIES and not decoder.is_restart(payload)]
        if not result.check(not early, "A3: after the power reset at %d ns, datagrams %s are not"
                            " restart marks" % (begin // 1000, early[:4])):
            return
        if items:
            marks = sum(1 for payload in items if decoder.is_restart(payload)
                        and payload.sequence < RESTART_COPIES)
            result.metrics["power_marks"] = "/".join(
                filter(None, (result.metrics.get("power_marks"), str(marks))))

    sent = getattr(plan, "snapshots_sent", {})
    for start, _ in reset_windows(events, "tx")[1:]:
        for port, items in sent.items():
            late = [item for item in items if item.capture < start < item.start]
            if late:
                item = late[0]
                result.fail("%s: snapshot of channel %d instrument %d captured at %d ns sent at %d ns,"
                            " after the transmit reset at %d ns" % (port, item.position // 256,
                                                                     item.position % 256,
                                                                     item.capture // 1000,
                                                                     item.start // 1000, start // 1000))
                return
    for port, items in sent.items():
        order = [item.capture for item in items]
        result.check(order == sorted(order), "%s: snapshots sent out of capture order" % port)
    result.metrics["snapshot_discards"] = sum(1 for item in retires if item.discard)


def check_case_findings(plan, clean, events, result):
    """The event that each restart case is built to show must have happened.

    A channel reset in a flush retires the cut frame and those behind it
    unsent. A held transmit reset lasts its time with snapshots queued and
    discards them. A resync after a capture goes out on its channel pair
    before the snapshot of that capture leaves."""
    for op in plan.operations:
        if op["op"] == "channel_reset" and op.get("in_flush"):
            discarded = sum(1 for item in events.retires[op["channel"]] if item.discard)
            result.check(discarded >= op["in_flush"] + 1, "pair %d: %d datagrams retired unsent by the"
                         " flush, the cut one and %d behind it expected" % (op["channel"], discarded,
                                                                           op["in_flush"]))
        if op["op"] == "transmit_reset":
            longest = max((end - start for start, end in reset_windows(events, "tx")[1:]), default=0)
            result.metrics["tx_hold_ns"] = round(longest / 1000, 1)
            result.check(events.unlocks and longest >= op["hold_ns"] * 1000,
                         "transmit reset held %.1f ns, %d asked" % (longest / 1000, op["hold_ns"]))
            if "queued" in op:
                result.check(any(item.discard for item in events.retires[SNAPSHOT_PAIR]),
                             "the held transmit reset discarded no snapshot datagram")
        if "copies" in op or "mark" in op:
            check_placement(plan, events, result, op)
        if op["op"] == "resync" and "after_capture" in op:
            check_snapshot_after_resync(plan, clean, events, result, op)
            joins = [item for item in plan.case["injections"] if item["kind"] == "late_join"
                     and item["channel"] == op["channel"] and item["index"] >= op["before"]]
            if joins:
                check_snapshot_after_join(plan, clean, events, result, op, joins[0])


def check_placement(plan, events, result, op):
    """A reset that the case places among the restart datagrams must have met
    them where the model takes it (O lines of the event log).

    A channel reset or pair 3's discard placed after copies closed must find
    exactly that many closed, none taken and not closed, and on pair 3 a
    retire already seen. A discard placed at a core reset's restart mark must
    find the mark started by the walk and not yet closed ("walk"), or closed
    once and not retired ("wire")."""
    if op["op"] == "channel_reset":
        pair, what = op["channel"], "chan"
    else:
        pair, what = SNAPSHOT_PAIR, "discard"
    if "copies" in op:
        waits = [moment for moment, name, wait_pair, _ in events.waits
                 if name == "closed" and wait_pair == pair]
        if not result.check(waits, "pair %d: no wait for %d copies closed logged" % (pair, op["copies"])):
            return
        start = waits[0]
        wanted = (op["copies"], op["copies"], False)
    else:
        waits = [moment for moment, name, _, _ in events.waits if name == "mark_" + op["mark"]]
        number = sum(1 for item in plan.operations[:plan.operations.index(op)]
                     if item.get("mark") == op["mark"])
        if not result.check(number < len(waits), "no wait for the restart mark in the %s logged"
                            % op["mark"]):
            return
        start = waits[number]
        cores = [item for item in events.placements if item.what == "core" and item.time < start]
        if not result.check(cores, "no core reset before the wait for the restart mark"):
            return
        closed = cores[-1].closed + (op["mark"] == "wire")
        wanted = (closed, cores[-1].taken, True)
    found = [item for item in events.placements
             if item.pair == pair and item.what == what and item.time >= start]
    if not result.check(found, "pair %d: no %s logged for the reset placed among the restart"
                        " datagrams" % (pair, what)):
        return
    item = found[0]
    seen = (item.closed, item.taken, item.unretired)
    if pair != SNAPSHOT_PAIR:
        seen, wanted = seen[:2], wanted[:2]
    name = "placement_%s" % (op.get("mark") or "copies_%d" % pair)
    result.metrics[name] = "%d/%d/%d/%d/%d" % (item.closed, item.taken, item.unretired, item.pending,
                                               item.entries_open)
    result.check(seen == wanted and (op.get("mark") != "walk" or not item.pending),
                 "pair %d: %s at %d ns found %s (closed, copies taken, mark owed) and walk mark"
                 " pending %d; the case places it at %s%s"
                 % (pair, what, item.time // 1000, seen, item.pending, wanted,
                    " with the mark started" if op.get("mark") == "walk" else ""))


def check_snapshot_after_resync(plan, clean, events, result, op):
    channel, instrument = op["channel"], op["after_capture"]
    waits = [moment for moment, wait_channel, number in events.capture_waits
             if (wait_channel, number) == (channel, instrument)]
    if not result.check(waits, "no capture of channel %d instrument %d waited for" % (channel, instrument)):
        return
    captured = waits[0]
    snapshot = [item for item in getattr(plan, "snapshots_sent", {}).get("A3", [])
                if item.capture == captured and item.position == channel * 256 + instrument]
    resync = None
    for frame in clean["A%d" % channel]:
        if frame.start < captured:
            continue
        entries = decoder.decode_payload(parse_frame(frame.data).payload).entries
        if any(entry.name == "InstrumentStatus" and entry.values["Instrument"] == instrument
               and entry.values["Status"] == decoder.STATUS_RESYNCED for entry in entries):
            resync = frame
            break
    if not result.check(snapshot and resync, "channel %d instrument %d: no snapshot of the capture at %d ns"
                        " or no resync after it" % (channel, instrument, captured // 1000)):
        return
    result.metrics["snapshot_after_resync_ns"] = round((snapshot[0].start - resync.end) / 1000, 1)
    result.check(snapshot[0].start > resync.end, "channel %d instrument %d: the snapshot captured at %d ns"
                 " left at %d ns, before the end of the resync datagram at %d ns"
                 % (channel, instrument, captured // 1000, snapshot[0].start // 1000, resync.end // 1000))


def check_snapshot_after_join(plan, clean, events, result, op, note):
    """A member that joins at the datagram after a lowering resync must take
    the snapshot captured before the resync after its join. The join
    datagram carries the note's record, and the snapshot is the one of the
    waited capture, whose InstrumentSeq lies above the resync's."""
    channel, instrument = op["channel"], op["after_capture"]
    record = plan.records[note["channel"]][note["index"]]
    waits = [moment for moment, wait_channel, number in events.capture_waits
             if (wait_channel, number) == (channel, instrument)]
    if not waits:
        return
    captured = waits[0]

    # first copy of the join datagram on either port of the channel pair
    join = None
    for port in ("A%d" % channel, "B%d" % channel):
        for frame in clean[port]:
            if frame.start < captured:
                continue
            entries = decoder.decode_payload(parse_frame(frame.data).payload).entries
            if any(entry.name in ("BookUpdate", "Trade") and entry.values["Instrument"] == record.instrument
                   and entry.values["InstrumentSeq"] == record.iseq for entry in entries):
                join = frame.start if join is None else min(join, frame.start)
                break
    snapshots = []
    for port in ("A3", "B3"):
        for item in getattr(plan, "snapshots_sent", {}).get(port, []):
            if item.capture == captured and item.position == channel * 256 + instrument:
                frame = next(frame for frame in clean[port] if frame.start == item.start)
                values = decoder.decode_payload(parse_frame(frame.data).payload).entries[0].values
                snapshots.append((item.start, port, values["InstrumentSeq"]))
    if not result.check(join is not None and len(snapshots) == 2,
                        "channel %d: no join datagram with instrument %d at %d, or no snapshot of the capture"
                        " at %d ns on A3 and B3" % (channel, record.instrument, record.iseq, captured // 1000)):
        return
    first = min(snapshots)
    result.metrics["snapshot_after_join_ns"] = round((first[0] - join) / 1000, 1)
    result.check(first[0] > join, "channel %d instrument %d: the snapshot captured at %d ns before the resync"
                 " starts on %s at %d ns, before the join datagram at %d ns"
                 % (channel, instrument, captured // 1000, first[1], first[0] // 1000, join // 1000))
    lowered = (first[2] - op["seq"]) & 0xFFFFFFFF
    result.check(0 < lowered < 1 << 31, "channel %d instrument %d: the snapshot before the resync shows"
                 " InstrumentSeq %d, not above the resync's %d" % (channel, instrument, first[2], op["seq"]))


# ============================================================================
# Captures
# ============================================================================

PCAP_HEADER = struct.Struct("<IHHiIII")
PCAP_FIELDS = (0xA1B23C4D, 2, 4, 0, 0, 65535, 1)
PREAMBLE = b"\x55" * 7 + b"\xd5"


def capture_data(frame):
    """Frame bytes as its capture holds them, without the preamble and SFD
    when all eight bytes are there."""
    return frame.data[len(PREAMBLE):] if frame.data.startswith(PREAMBLE) else frame.data


def check_captures(directory, frames, result):
    """Each feed port's classic libpcap capture against the frame log.

    The file must exist, carry the nanosecond magic and the Ethernet link
    type, read back through mdp.capture.read_capture, and hold exactly the
    frames that the frame log has for its port, damaged ones included, each
    stamped with the first TXC edge of its preamble in whole nanoseconds."""
    try:
        from mdp.capture import read_capture, CaptureError
    except ImportError as problem:
        result.fail("captures not read back: %s" % problem)
        return
    total = 0
    for port in PORTS:
        path = os.path.join(directory, "capture_%s.pcap" % port)
        if not result.check(os.path.exists(path), "%s: no capture file" % port):
            continue
        with open(path, "rb") as source:
            header = source.read(PCAP_HEADER.size)
        if len(header) < PCAP_HEADER.size or PCAP_HEADER.unpack(header) != PCAP_FIELDS:
            result.fail("%s: capture header %s is not a nanosecond Ethernet capture"
                        % (port, header.hex()))
            continue
        try:
            captured = read_capture(path)
        except (CaptureError, NotImplementedError) as problem:
            result.fail("%s: capture does not read back: %s" % (port, problem))
            continue
        logged = frames[port]
        if len(captured) != len(logged):
            result.fail("%s: capture holds %d frames, the frame log %d"
                        % (port, len(captured), len(logged)))
            continue
        for number, (item, frame) in enumerate(zip(captured, logged)):
            data = capture_data(frame)
            if (item.time_ns, item.data, item.wire_length) != (frame.start // 1000, data, len(data)):
                result.fail("%s: captured frame %d (%d ns, %d bytes) differs from the frame log"
                            " (%d ns, %d bytes)" % (port, number, item.time_ns, len(item.data),
                                                    frame.start // 1000, len(data)))
                break
        total += len(captured)
    result.metrics["captured_frames"] = total


def write_unsent(plan, directory):
    """Numbers of the channel datagrams that each pair retired unsent, for
    the member runs."""
    numbers = {str(channel): sorted(struct.unpack(">I", plan.model.payloads[channel][number][:4])[0]
                                    for number in plan.unsent[channel])
               for channel in range(CHANNELS)}
    with open(os.path.join(directory, "retired_unsent.json"), "w") as out:
        json.dump(numbers, out, indent=1)


def complete_cut_frame(plan, directory, frames, events, result):
    """Stands in for a port that finished the frame which a transmit reset
    cut during a flush. The first frame of the port cut by a transmit reset
    whose datagram the flush then retired unsent is written whole into the
    port's capture, with the model's bytes and the cut frame's time. The
    capture as the testbench wrote it is kept as original_capture_<port>.pcap
    and the edit is listed in capture_edits.json."""
    port = plan.run.extra["complete_cut"]
    pair = int(port[1])
    retires = events.retires[pair]
    target = None
    for start, end in reset_windows(events, "tx")[1:]:
        cut = [frame for frame in frames[port] if start - 16000 <= frame.end <= end + 16000
               and not whole_frame(frame)]
        following = [number for number, item in enumerate(retires) if item.time > end]
        if cut and following and retires[following[0]].discard:
            target = (cut[0], following[0])
            break
    if not result.check(target is not None, "%s: no frame cut by a transmit reset and then retired"
                        " unsent, so no capture to complete" % port):
        return
    frame, number = target
    payload = plan.model.payloads[pair][number]
    whole = capture_data(Frame(port, 0, 0, 0, 0, feed_frame(payload, plan.model.ports[port])))
    path = os.path.join(directory, "capture_%s.pcap" % port)
    with open(path, "rb") as source:
        content = source.read()
    offset = PCAP_HEADER.size
    records = []
    while offset + 16 <= len(content):
        seconds, fraction, length, _ = struct.unpack_from("<IIII", content, offset)
        records.append((seconds * 1_000_000_000 + fraction, content[offset + 16:offset + 16 + length]))
        offset += 16 + length
    moment = frame.start // 1000
    places = [index for index, (time_ns, data) in enumerate(records)
              if time_ns == moment and data == capture_data(frame)]
    if not result.check(len(places) == 1, "%s: the cut frame at %d ns is in the capture %d times"
                        % (port, moment, len(places))):
        return
    records[places[0]] = (moment, whole)
    os.replace(path, os.path.join(directory, "original_capture_%s.pcap" % port))
    with open(path, "wb") as out:
        out.write(content[:PCAP_HEADER.size])
        for time_ns, data in records:
            out.write(struct.pack("<IIII", time_ns // 1_000_000_000, time_ns % 1_000_000_000,
                                  len(data), len(data)) + data)
    sequence = struct.unpack(">I", payload[:4])[0]
    with open(os.path.join(directory, "capture_edits.json"), "w") as out:
        json.dump([{"port": port, "time_ns": moment, "pair": pair, "sequence": sequence,
                    "edit": "cut frame replaced by the whole frame of the datagram retired unsent"}],
                  out, indent=1)
    result.metrics["completed_sequence"] = sequence
    result.notes.append("%s: frame cut at %d ns written whole into the capture (packet %d)"
                        % (port, moment, sequence))


# ============================================================================
# Snapshot cycle and W
# ============================================================================

@dataclass
class Sent:
    start: int          # first preamble nibble at the pins, ps
    capture: int        # capture edge of its rows, ps
    position: int       # channel x 256 + instrument
    levels: int         # occupied levels of both sides


def check_capture_probe(events, result):
    """Every captured turn of the walk holds exactly one P line of its
    channel and instrument. A P line outside every turn is allowed only in
    the turn still open at the end or one cut by a core reset."""
    turns = events.turns
    ends = [turn[1] for turn in turns]
    counts = [0] * len(turns)
    core = reset_windows(events, "core")
    for moment, channel, instrument in events.captures:
        number = bisect.bisect_left(ends, moment)
        if number == len(turns):
            continue
        start, _, turn_channel, turn_instrument, captured = turns[number]
        if start <= moment:
            if not result.check(captured and (turn_channel, turn_instrument) == (channel, instrument),
                                "capture of channel %d instrument %d at %d ns inside the turn of"
                                " channel %d instrument %d" % (channel, instrument, moment // 1000,
                                                               turn_channel, turn_instrument)):
                return False
            counts[number] += 1
        elif not any(moment <= begin <= start for begin, _ in core):
            result.fail("capture of channel %d instrument %d at %d ns outside every walk turn"
                        % (channel, instrument, moment // 1000))
            return False
    wrong = [number for number, turn in enumerate(turns) if turn[4] and counts[number] != 1]
    if wrong:
        start, end, channel, instrument, _ = turns[wrong[0]]
        result.fail("%d captured walk turns without exactly one capture line, the first channel %d"
                    " instrument %d from %d to %d ns" % (len(wrong), channel, instrument,
                                                         start // 1000, end // 1000))
        return False
    result.metrics["snapshot_captures"] = len(events.captures)
    return True


def captured_snapshots(port, clean, events, result):
    """Snapshot frames of a port, each with the last capture of its
    instrument before its first bit. A capture gives one frame on each port
    of the pair, so a frame with no capture of its own fails."""
    captures = sorted(events.captures)
    latest = {}
    used = set()
    index = 0
    sent = []
    for frame in clean[port]:
        while index < len(captures) and captures[index][0] < frame.start:
            moment, channel, instrument = captures[index]
            latest[channel * 256 + instrument] = moment
            index += 1
        payload = decoder.decode_payload(parse_frame(frame.data).payload)
        if decoder.is_restart(payload):
            continue
        values = payload.entries[0].values
        position = values["Channel"] * 256 + values["Instrument"]
        moment = latest.get(position)
        if moment is None or (position, moment) in used:
            result.fail("%s: snapshot of channel %d instrument %d at %d ns has no capture of its own"
                        % (port, position // 256, position % 256, frame.start // 1000))
            return None
        used.add((position, moment))
        sent.append(Sent(frame.start, moment, position, values["BidCount"] + values["AskCount"]))
    return sent


def check_capture_to_pins(plan, clean, events, result):
    """W's first term: from each snapshot's capture to its first bit on A3
    and B3, the largest over the run, against the specification's bound.
    Without a walk turn log (gate netlist) there are no capture lines."""
    if plan.pass_through or "walk_turns" not in events.counters:
        return
    if not check_capture_probe(events, result):
        return
    worst = None
    plan.snapshots_sent = {}
    for port in ("A3", "B3"):
        sent = captured_snapshots(port, clean, events, result)
        if sent is None:
            return
        plan.snapshots_sent[port] = sent
        for item in sent:
            if worst is None or item.start - item.capture > worst[0]:
                worst = (item.start - item.capture, port, item)
    if not result.check(worst is not None, "no snapshot frame, so no capture-to-pins time"):
        return
    delay, port, item = worst
    result.metrics["snapshot_capture_to_pins_ns"] = round(delay / 1000, 1)
    result.check(delay <= SNAPSHOT_CAPTURE_TO_PINS_NS * 1000,
                 "%s: snapshot of channel %d instrument %d left %.1f ns after its capture, above %.1f ns"
                 % (port, item.position // 256, item.position % 256, delay / 1000,
                    SNAPSHOT_CAPTURE_TO_PINS_NS))


def complete_walks(sent, begin, end):
    """(first, last) indexes of the walks in sent that step through all 768
    instruments in order with every capture inside the window."""
    walks = []
    first = None
    for index, item in enumerate(sent):
        if item.position == 0:
            first = index
        elif first is not None and item.position != sent[index - 1].position + 1:
            first = None
        if first is not None and item.position == WALK_INSTRUMENTS - 1:
            if begin <= sent[first].capture and item.capture <= end:
                walks.append((first, index))
            first = None
    return walks


def walk_cycle(sent, walks):
    """Time between successive snapshots of each instrument at the pins,
    over every two complete walks that follow each other."""
    samples = []
    for (first, last), (following, _) in zip(walks, walks[1:]):
        if following == last + 1:
            samples += [sent[following + offset].start - sent[first + offset].start
                        for offset in range(WALK_INSTRUMENTS)]
    return samples


def check_snapshot_cycle(plan, events, result):
    """Snapshot cycle at the A3 pins with empty books, before the first
    record, and with full books, from one microsecond after every channel's
    books are full to the last record taken. Each figure is the largest and
    the mean time between successive snapshots of one instrument over pairs
    of complete walks, and each must exist and keep within its bound. The
    full-book walks must be two at least and every snapshot in them must
    show 31 or 32 levels (a delete and its new may straddle a capture)."""
    sent = getattr(plan, "snapshots_sent", {}).get("A3")
    if not result.check(sent, "no A3 snapshots matched to their captures, so no snapshot cycle"):
        return
    full_after = plan.case.get("books_full_after")
    if not result.check(full_after and len(full_after) == CHANNELS,
                        "the case does not say where its books are full"):
        return
    if not result.check(all(events.deliveries), "a channel took no record"):
        return
    full_at = []
    for channel in range(CHANNELS):
        cseq = plan.records[channel][full_after[channel] - 1].cseq
        taken = [moment for moment, fields in events.deliveries[channel] if fields["cseq"] == cseq]
        if not result.check(taken, "channel %d: last record of the fill never taken" % channel):
            return
        full_at.append(taken[0])
    first_record = min(deliveries[0][0] for deliveries in events.deliveries)
    last_record = min(deliveries[-1][0] for deliveries in events.deliveries)

    windows = {"empty": (0, first_record), "full": (max(full_at) + 1_000_000, last_record)}
    bounds = {"empty": SNAPSHOT_CYCLE_EMPTY_US, "full": SNAPSHOT_CYCLE_FULL_US}
    for name, (begin, end) in windows.items():
        walks = complete_walks(sent, begin, end)
        samples = walk_cycle(sent, walks)
        levels = [sent[index].levels for first, last in walks for index in range(first, last + 1)]
        if name == "full":
            result.metrics["snapshot_walks"] = len(walks)
            result.check(len(walks) >= 2, "%d complete walks with full books, 2 needed" % len(walks))
            if levels:
                result.metrics["snapshot_full_levels"] = min(levels)
            result.check(levels and min(levels) >= 2 * 16 - 1,
                         "a snapshot of a full-book walk shows %s levels" % (min(levels) if levels else None))
        else:
            result.check(not levels or max(levels) == 0,
                         "a snapshot of an empty-book walk shows %d levels" % max(levels or [0]))
        if not result.check(samples, "no snapshot cycle with %s books: %d complete walks between %d and"
                            " %d us" % (name, len(walks), begin // 1_000_000, end // 1_000_000)):
            continue
        largest = max(samples) / 1e6
        result.metrics["snapshot_cycle_%s_us" % name] = round(largest, 2)
        result.metrics["snapshot_cycle_%s_mean_us" % name] = round(sum(samples) / len(samples) / 1e6, 2)
        result.check(largest <= bounds[name], "snapshot cycle with %s books %.2f us, above %.2f us"
                     % (name, largest, bounds[name]))


def check_capture_reset(plan, clean, events, result):
    """A snapshot captured just before a channel reset is sent after it.

    Each K line must find the walk in SCAN at the first edge of its pulse,
    so the walk took the capture, and the channel's reset asserted at most
    CAPTURE_RESET_CYCLES core cycles after the capture edge. The next
    snapshot of the instrument on A3 and B3 must start after the reset
    asserted and show the book as it stood before it (good, with levels),
    while the reset has quarantined the instrument. Its first bit is given
    against the reset and against the first datagram of the channel's own
    pair after the reset."""
    asked = [op for op in plan.operations if op["op"] == "channel_reset" and "capture" in op]
    result.check(len(events.capture_resets) == len(asked), "%d channel resets behind a capture logged,"
                 " the case has %d" % (len(events.capture_resets), len(asked)))
    for moment, name, instrument, captured, state in events.capture_resets:
        channel = int(name[4:])
        starts = [start for start, _ in reset_windows(events, name) if start > captured]
        if not result.check(starts, "%s: no reset after the capture at %d ns" % (name, captured // 1000)):
            continue
        cycles = (starts[0] - captured) / CORE_PERIOD_PS
        result.metrics["capture_reset_cycles"] = round(cycles, 1)
        result.check(state == WALK_SCAN, "%s: walk in state %d at the first edge of the pulse, so it did"
                     " not take the capture" % (name, state))
        result.check(0 < cycles <= CAPTURE_RESET_CYCLES, "%s: reset asserted %.1f core cycles after the"
                     " capture, %d at most" % (name, cycles, CAPTURE_RESET_CYCLES))
        restart = [frame.start for frame in clean["A%d" % channel] if frame.start > starts[0]]
        for port in ("A3", "B3"):
            later = [frame for frame in clean[port] if frame.start > captured
                     and snapshot_position(frame) == (channel, instrument)]
            if not result.check(later, "%s: no snapshot of channel %d instrument %d after its capture"
                                % (port, channel, instrument)):
                continue
            frame = later[0]
            values = decoder.decode_payload(parse_frame(frame.data).payload).entries[0].values
            side = port[0].lower()
            result.metrics["stale_after_reset_ns_%s" % side] = round((frame.start - starts[0]) / 1000, 1)
            if restart:
                result.metrics["stale_after_restart_ns_%s" % side] = round((frame.start - restart[0]) / 1000, 1)
            result.check(frame.start > starts[0], "%s: snapshot captured before the reset of channel %d"
                         " left at %d ns, before the reset at %d ns" % (port, channel, frame.start // 1000,
                                                                       starts[0] // 1000))
            result.check(values["Status"] == 0 and values["BidCount"] + values["AskCount"] > 0,
                         "%s: snapshot captured before the reset shows status %d and %d levels, not the"
                         " good book before it" % (port, values["Status"],
                                                   values["BidCount"] + values["AskCount"]))


def check_first_access(plan, events, result):
    """The ports behind a channel reset in the first cycles after it ends.

    Cycles count core edges from the first edge after the release. The
    pass-through record input is ready at the second edge, and the record
    stage of the full image only after the validator's reset sweep. A
    request of the walk standing at the release is held by its valid and
    taken only after the sweep. Channel resets of the case wait for the walk
    to reach their channel, so in the full image each must find a request,
    and with first_cycle one of them must find it valid in the first cycle
    after the release (seen at the second edge, because the walk itself
    sees the release at the first). A forced one-cycle reset (F line) is
    placed by the testbench so that the walk's request must be offered in
    that first cycle, and every such reset of the case must show it."""
    asked = sum(1 for op in plan.operations if op["op"] == "channel_reset" and not op.get("in_flush")
                and "copies" not in op)
    forced = sum(1 for op in plan.operations if op["op"] == "channel_reset" and op.get("pulse"))
    result.check(len(events.pulses) == forced, "%d forced channel resets logged, the case has %d"
                 % (len(events.pulses), forced))
    found = 0
    first = 0
    for moment, name, ready, offered, taken in events.releases:
        channel = int(name[4:])
        if plan.pass_through:
            result.check(ready == PASS_READY_CYCLE, "%s: pass-through record input ready at edge %d"
                         " after the reset at %d ns, expected %d" % (name, ready, moment // 1000,
                                                                     PASS_READY_CYCLE))
            continue
        result.check(ready > SWEEP_CYCLES, "%s: record stage ready at edge %d after the reset at"
                     " %d ns, inside the %d-cycle sweep" % (name, ready, moment // 1000, SWEEP_CYCLES))
        if offered:
            result.check(taken > SWEEP_CYCLES, "%s: walk request offered at edge %d taken at edge %d"
                         " after the reset at %d ns, inside the sweep" % (name, offered, taken,
                                                                          moment // 1000))
            result.metrics["walk_request_%d" % channel] = "%d/%d" % (offered, taken)
            found += 1
            first += offered == FIRST_OFFER_EDGE
        result.metrics["record_ready_%d" % channel] = ready
    if not plan.pass_through and asked:
        result.check(found >= asked, "%d of %d channel resets found a walk request at their release"
                     % (found, asked))
    if not plan.pass_through:
        for moment, name, length, planned, state in events.pulses:
            after = [item for item in events.releases if item[1] == name and item[0] > moment]
            if not result.check(after, "%s: no release logged after the forced reset at %d ns"
                                % (name, moment // 1000)):
                continue
            _, _, _, offered, taken = after[0]
            result.check(offered == FIRST_OFFER_EDGE and taken > SWEEP_CYCLES,
                         "%s: forced reset at %d ns (%d edges in reset, walk in state %d at the"
                         " first): walk request offered at edge %d and taken at edge %d, expected"
                         " offered at edge %d and taken after the %d-cycle sweep"
                         % (name, moment // 1000, length, state, offered, taken, FIRST_OFFER_EDGE,
                            SWEEP_CYCLES))
            result.metrics["forced_request_%s" % name[4:]] = "%d/%d" % (offered, taken)
    if plan.run.extra.get("first_cycle"):
        result.check(forced > 0, "the case has no forced channel reset")
        result.check(first > 0, "no walk request offered in the first cycle after a channel reset")


def check_tx_resend(plan, frames, events, result):
    """The frame cut by each transmit reset starts again on its port after
    a full 12-byte gap from the release, within RESEND_GAP tx_clk cycles."""
    if not plan.tx_resets:
        return
    worst = None
    for start, end in reset_windows(events, "tx")[1:]:
        for port in PORTS:
            cut = [frame for frame in frames[port] if start - 16000 <= frame.end <= end + 16000
                   and not whole_frame(frame)]
            after = [frame for frame in frames[port] if frame.start > end]
            if not cut or port.endswith(str(SNAPSHOT_PAIR)):
                continue
            following = [item for item in events.retires[int(port[1])] if item.time > end]
            if following and following[0].discard:
                continue
            if not result.check(after, "%s: nothing sent after the transmit reset at %d ns"
                                % (port, end // 1000)):
                continue
            cycles = (after[0].start - end) / TX_PERIOD_PS
            worst = cycles if worst is None else max(worst, cycles)
            result.check(RESEND_GAP[0] <= cycles <= RESEND_GAP[1],
                         "%s: resent frame starts %.1f tx_clk cycles after the transmit reset,"
                         " outside %d to %d" % (port, cycles, RESEND_GAP[0], RESEND_GAP[1]))
    result.metrics["resend_cycles"] = None if worst is None else round(worst, 1)
    result.check(worst is not None, "no port had a frame cut by the transmit reset")


def whole_frame(frame):
    try:
        parse_frame(frame.data)
    except FrameCheckError:
        return False
    return not frame.error


def check_back_channel(plan, events, result):
    """After a word-domain reset the back channel sends nothing until it
    holds a fresh bundle, so the first message after the release is a
    resume of a later epoch than any before the reset."""
    for item in plan.link_events:
        if item["kind"] != "word_reset":
            continue
        link = item["channel"]
        windows = reset_windows(events, "link%d" % link)[1:]
        if not result.check(windows, "link %d: no word-domain reset after power-on" % link):
            continue
        for start, end in windows:
            before = [message for message in events.back[link] if message[0] < start]
            after = [message for message in events.back[link] if message[0] > end]
            if not result.check(before and after, "link %d: no back-channel message on both sides"
                                " of the word-domain reset at %d ns" % (link, end // 1000)):
                continue
            moment, kind, epoch = after[0][:3]
            result.metrics["back_first_%d" % link] = "%d/%d" % (kind, epoch)
            result.metrics["back_wait_ns_%d" % link] = round((moment - end) / 1000, 1)
            result.check(kind == 1 and epoch > max(message[2] for message in before),
                         "link %d: first back-channel message after the word-domain reset at %d ns"
                         " is kind %d epoch %d, not a resume of a new epoch" % (link, end // 1000,
                                                                               kind, epoch))


def check_held(plan, events, result):
    """Record FIFO of the held channel filled to the credit of 127."""
    channel = plan.run.extra["held"]
    peaks = [int(value) for value in events.counters.get("fifo_peak", [])]
    if not result.check(len(peaks) == CHANNELS, "no record FIFO peak in the event log"):
        return
    result.metrics["fifo_peak_%d" % channel] = peaks[channel]
    result.check(peaks[channel] == HELD_FILL, "channel %d: the record FIFO peaked at %d records,"
                 " a credit of 127 behind a held validator fills %d" % (channel, peaks[channel],
                                                                       HELD_FILL))


def decode_reply(frame):
    parsed = parse_frame(frame.data)
    return mgmt.decode_reply(parsed.payload)


def check_management(plan, frames, result):
    replies = {}
    order = []
    arp = []
    for frame in frames["M"]:
        try:
            parsed = parse_frame(frame.data)
            if parsed.ethertype == 0x0806:
                arp.append(frame.data)
                continue
            reply = mgmt.decode_reply(parsed.payload)
        except (FrameCheckError, ValueError, struct.error) as problem:
            result.fail("management frame at %d ns is not a reply: %s" % (frame.start // 1000, problem))
            continue
        replies.setdefault(reply.tag, []).append(reply)
        order.append(reply.tag)

    def last(index):
        items = replies.get(plan.host.tag(index), [])
        return items[-1] if items else None

    for index, (request, purpose) in enumerate(plan.host.requests):
        expect = plan.host.expect[index]
        items = replies.get(request.tag, [])
        if purpose == "cut by the receive reset":
            continue
        if "arp" in expect:
            result.check(expect["arp"] in arp, "no ARP reply, or one that differs from the model")
            continue
        if expect.get("reply") is False or expect.get("burst"):
            continue
        if not items:
            result.fail("no reply to request %d (%s)" % (index, purpose))
            continue
        for reply in items:
            if reply.status != expect["status"] or reply.address != request.address \
                    or reply.operation != request.operation:
                result.fail("reply to request %d (%s) has status %d, expected %d"
                            % (index, purpose, reply.status, expect["status"]))
                break
            if "data" in expect and reply.data != expect["data"]:
                result.fail("reply to request %d (%s) carries %s, expected %s"
                            % (index, purpose, ["0x%08X" % word for word in reply.data[:9]],
                               ["0x%08X" % word for word in expect["data"][:9]]))
                break
            if "prefix" in expect and reply.data[:len(expect["prefix"])] != expect["prefix"]:
                result.fail("reply to request %d (%s) starts with other words" % (index, purpose))
                break
            if request.operation == mgmt.OP_READ and expect["status"] != mgmt.STATUS_BAD_REQUEST \
                    and len(reply.data) != request.count:
                result.fail("reply to request %d carries %d words" % (index, len(reply.data)))
                break
        if "mdio" in expect and items[-1].data[0] & 0xFFFF != expect["mdio"]:
            result.fail("MDIO read returned 0x%04X, the PHY holds 0x%04X"
                        % (items[-1].data[0] & 0xFFFF, expect["mdio"]))
        if purpose.startswith("first access"):
            reply = items[-1]
            if reply.data[:2] != [DEVICE_ID, MAP_VERSION]:
                result.fail("%s read 0x%08X" % (purpose, reply.data[0] if reply.data else 0))
        if "order" in expect and index == expect["order"]:
            tags = [plan.host.tag(number) for number in range(index, index + 4)]
            seen = [tag for tag in order if tag in tags]
            result.check(seen == tags, "back-to-back replies out of order: %s" % seen)
    result.check(0x5EED not in replies, "a request that must be dropped was answered")

    # each link event must have left its trace in the link counters
    for item in plan.link_events:
        reply = last(plan.final_reads["channel%d" % item["channel"]])
        if reply is None:
            continue
        crc, framing, clocks, _, epochs, timeouts = reply.data[4:10]
        kind = item["kind"]
        traces = {"crc_error": crc >= 1, "marker_lost": crc >= 1 and timeouts >= 1,
                  "lane_slip": crc + framing >= 1, "half_word_rotation": crc + framing >= 1,
                  "clock_loss": clocks >= 1, "word_reset": epochs >= 2, "overrun": framing >= 1}
        if not traces[kind]:
            result.fail("channel %d: %s left no trace (CRC %d, framing %d, clock %d, epochs %d,"
                        " marker time-outs %d)" % (item["channel"], kind, crc, framing, clocks,
                                                   epochs, timeouts))
        else:
            result.notes.append("channel %d %s: CRC %d, framing %d, clock %d, epochs %d, marker"
                                " time-outs %d" % (item["channel"], kind, crc, framing, clocks,
                                                   epochs, timeouts))

    # a held channel closes no epoch
    if "held" in plan.run.extra:
        channel = plan.run.extra["held"]
        reply = last(plan.final_reads["channel%d" % channel])
        if result.check(reply is not None, "channel %d: no final read of the held channel" % channel):
            crc, framing, clocks, sequence, epochs, timeouts = reply.data[4:10]
            result.check((crc, framing, clocks, sequence, timeouts, epochs) == (0, 0, 0, 0, 0, 1),
                         "channel %d held: CRC %d, framing %d, clock %d, sequence %d, marker time-outs"
                         " %d, epochs %d, expected no fault and one epoch"
                         % (channel, crc, framing, clocks, sequence, timeouts, epochs))

    # identity
    reply = last(plan.final_reads["identity"])
    if reply is not None and reply.data[:2] != [DEVICE_ID, MAP_VERSION]:
        result.fail("ID and VERSION read 0x%08X 0x%08X" % tuple(reply.data[:2]))

    # resync outcomes
    for (op, index), model_reply in zip(plan.resync_checks, plan.model_replies):
        reply = last(index)
        if reply is None:
            continue
        command, highest = reply.data[0], reply.data[1]
        accepted = bool(command & RESYNC_ACCEPTED)
        if accepted != op["expect"]["accepted"] or accepted != model_reply.accepted:
            result.fail("resync of instrument %d at %d: accepted %d, expected %d"
                        % (op["instrument"], op["seq"], accepted, op["expect"]["accepted"]))
        elif not accepted and highest != model_reply.highest_dropped:
            result.fail("refused resync of instrument %d returned highest drop %d, expected %d"
                        % (op["instrument"], highest, model_reply.highest_dropped))

    # counters against the decisions since the last core reset
    if not plan.pass_through:
        for channel in range(CHANNELS):
            reply = last(plan.final_reads["channel%d" % channel])
            if reply is None:
                continue
            book = plan.model.books[channel]
            base = plan.counter_base[channel]
            expected = [book.accepted_count - base[0], book.rejected_count - base[1],
                        book.dropped_count - base[2], plan.trades[channel]]
            seen = (reply.data[CHANNEL_ACCEPTED - 1:CHANNEL_ACCEPTED + 2]
                    + reply.data[CHANNEL_TRADES - 1:CHANNEL_TRADES])
            if seen != expected:
                result.fail("channel %d: accepted, rejected, dropped, trades %s, expected %s"
                            % (channel, seen, expected))
            if plan.trades[channel]:
                result.metrics["trades_%d" % channel] = seen[3]

        # reject log
        rejects = plan.model.reject_log[plan.reject_base:]
        reply = last(plan.final_reads["log_total"])
        if reply is not None and reply.data[0] != len(rejects):
            result.fail("LOG_TOTAL %d, expected %d" % (reply.data[0], len(rejects)))
        seen_entries = []
        for index in plan.final_reads["log"]:
            reply = last(index)
            if reply is not None:
                seen_entries.append(reply.data)
        # The ring keeps the order of each channel's entries. The first
        # entries read hold a prefix of each channel's entries, because
        # entries of different channels interleave by time.
        for channel in range(CHANNELS):
            seen = [words for words in seen_entries if words[0] >> 24 == channel]
            mine = [entry for entry in rejects if entry.channel == channel][:len(seen)]
            wanted = [[(entry.channel << 24) | (entry.reason << 16) | (entry.instrument << 8)
                       | (entry.action << 6) | (entry.side << 5) | (entry.eom << 4) | entry.level,
                       entry.price, entry.size, entry.iseq, entry.cseq_low] for entry in mine]
            if seen != wanted:
                result.fail("channel %d: reject log differs from the model (%d entries seen, %d expected)"
                            % (channel, len(seen), len(wanted)))

        # reasons that the run must find in the log as read back
        logged = sorted({(words[0] >> 16) & 0xFF for words in seen_entries})
        for reason in plan.run.extra.get("log_reasons", ()):
            result.check(reason in logged, "no reject-log entry with reason %d read back (reasons %s)"
                         % (reason, logged))
        if plan.run.extra.get("log_reasons"):
            result.metrics["log_reasons"] = "/".join(str(reason) for reason in logged)


def check_receive_full(plan, frames, result):
    """Each request of the burst is served once, in request order, or
    dropped whole with no reply. At least one is dropped, the first is
    served and the dropped ones are one run. Between the two counter reads
    DROPPED_FRAMES grows by the dropped requests, REQUESTS by the served
    ones and the three requests after the burst, the last read included,
    and DROPPED_REQUESTS not at all."""
    before, burst, after = plan.receive_burst
    replies = {}
    order = []
    for frame in frames["M"]:
        try:
            parsed = parse_frame(frame.data)
            if parsed.ethertype == 0x0806:
                continue
            reply = mgmt.decode_reply(parsed.payload)
        except (FrameCheckError, ValueError, struct.error):
            continue
        replies.setdefault(reply.tag, []).append(reply)
        order.append(reply.tag)

    tags = [plan.host.tag(index) for index in burst]
    served = [number for number, tag in enumerate(tags) if tag in replies]
    dropped = [number for number in range(len(tags)) if number not in served]
    result.metrics["burst_served"] = "/".join(str(number) for number in served)
    result.check([tag for tag in order if tag in tags] == [tags[number] for number in served],
                 "burst replies out of request order or repeated: %s"
                 % [tags.index(tag) for tag in order if tag in tags])
    for number in served:
        reply = replies[tags[number]][0]
        result.check(reply.status == mgmt.STATUS_UNMAPPED and len(reply.data) == 64
                     and reply.data[:2] == [DEVICE_ID, MAP_VERSION],
                     "burst reply %d has status %d and %d words" % (number, reply.status, len(reply.data)))
    result.check(dropped, "no request of the burst found the receive buffer full, %d of %d served"
                 % (len(served), len(tags)))
    result.check(served[:1] == [0] and dropped == list(range(dropped[0], dropped[0] + len(dropped))),
                 "burst requests %s served, the first must be and the dropped ones must be one run" % served)

    first, last = replies.get(plan.host.tag(before)), replies.get(plan.host.tag(after))
    if not result.check(first and last, "no reply to a counter read around the burst"):
        return
    counts = (first[-1].data, last[-1].data)
    grown = [(counts[1][k] - counts[0][k]) & mask for k, mask in enumerate((0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF))]
    result.metrics["dropped_frames"] = "%d/%d" % (counts[0][1], counts[1][1])
    result.check(grown[0] == len(served) + 3, "REQUESTS grew by %d for %d served requests and 3 after the burst"
                 % (grown[0], len(served)))
    result.check(grown[1] == len(dropped), "DROPPED_FRAMES grew by %d for %d requests of the burst with no reply"
                 % (grown[1], len(dropped)))
    result.check(grown[2] == 0, "DROPPED_REQUESTS grew by %d, no reply slot was missing" % grown[2])


def check_phy_resets(plan, events, result):
    """PHY reset pins of the Interface Specification, sections 1.4 and 4.1:
    low from power-up and in every core reset, and released exactly 2^20
    core cycles after the core reset ends. After power-up that is 2^20 to
    2^20 + 6 cycles after the power reset ends, the six being the flops of
    the two core reset synchronizers (Clock and Reset Plan, section 5)."""
    edges = events.reset_edges
    cores = [(moment, level, cycle) for moment, name, level, cycle in edges if name == "core"]
    powers = [(moment, level, cycle) for moment, name, level, cycle in edges if name == "power"]

    def level_at(lines, moment):
        before = [item for item in lines if item[0] <= moment]
        return before[-1] if before else None

    for pin in range(3):
        lines = [(moment, level, cycle) for moment, name, level, cycle in edges if name == "phy%d" % pin]
        if not result.check(lines and lines[0][:2] == (0, 1), "PHY reset pin %d not low at power-up" % pin):
            continue
        for moment, level, _ in cores:
            seen = level_at(lines, moment + CORE_PERIOD_PS)
            if level and seen[1] != 1:
                result.fail("PHY reset pin %d high in the core reset at %d ns" % (pin, moment // 1000))
        releases = [item for item in lines[1:] if item[1] == 0]
        if plan.run.extra.get("phy_hold"):
            result.check(releases, "PHY reset pin %d never released" % pin)
        for moment, _, cycle in releases:
            core = level_at(cores, moment)
            if core is None or core[1]:
                result.fail("PHY reset pin %d released at %d ns outside the end of a core reset" % (pin, moment // 1000))
                continue
            result.check(cycle - core[2] == PHY_HOLD_CYCLES, "PHY reset pin %d released %d core cycles after the"
                         " core reset ended, not %d" % (pin, cycle - core[2], PHY_HOLD_CYCLES))
            power = level_at(powers, moment)
            if power is None or power[1] or any(item[0] > power[0] for item in cores if item[1]):
                continue
            held = cycle - power[2]
            result.metrics["phy_hold_cycles_%d" % pin] = held
            result.metrics["phy_release_us_%d" % pin] = round(moment / 1e6, 3)
            result.check(PHY_HOLD_CYCLES <= held <= PHY_HOLD_CYCLES + PHY_SYNC_CYCLES,
                         "PHY reset pin %d released %d core cycles after the power reset ended at %d ns, not %d to"
                         " %d" % (pin, held, power[0] // 1000, PHY_HOLD_CYCLES, PHY_HOLD_CYCLES + PHY_SYNC_CYCLES))


def check_members(plan, clean, result):
    """Member books rebuilt from the feeds, at every checkpoint of the case.

    A member takes its channel pair and the snapshot pair. Each snapshot is
    applied at the point of the record order where check_snapshots found it
    taken, and each channel datagram after the step that closed it, so the
    comparison does not depend on which port happened to send first. A book
    is compared wherever the member holds it as current. An instrument that
    the case has as current must be current for the member too.
    """
    if plan.pass_through:
        return
    compared = 0
    skipped = 0
    for channel in range(CHANNELS):
        feed_a = []
        feed_b = []
        for port, feed in (("A%d" % channel, feed_a), ("B%d" % channel, feed_b)):
            for frame in clean[port]:
                try:
                    feed.append(decoder.decode_payload(decoder.parse_frame(frame.data).payload))
                except decoder.DecodeError as problem:
                    result.fail("%s: datagram does not decode: %s" % (port, problem))
                    return
        merged, report = decoder.merge_feeds(feed_a, feed_b)

        # A datagram retired unsent leaves a gap of its own number and no other.
        payloads = plan.model.payloads[channel]
        gaps = {struct.unpack(">I", payloads[number][:4])[0] for number in plan.unsent[channel]}
        missing = [sequence for _, sequence in report["missing"] if sequence not in gaps]
        if missing or report["differ"]:
            result.fail("pair %d: missing %s, differing %s" % (channel, missing[:4],
                                                              report["differ"][:4]))
        present = plan.present[channel]
        numbers = [payload.sequence for payload in merged]
        wanted = [struct.unpack(">I", payloads[number][:4])[0] for number in present]
        if not result.check(numbers == wanted, "pair %d: %d datagrams after A/B arbitration, %d"
                            " expected, first difference at %d" % (channel, len(numbers), len(wanted),
                                                                   first_difference(numbers, wanted))):
            return

        # feed items in record order: (step, order, payload)
        items = []
        closed = 0
        for number, counts in enumerate(plan.counts):
            while closed < len(present) and present[closed] < counts[channel]:
                items.append((number, 0, merged[closed]))
                closed += 1
        for point, payload in getattr(plan, "snapshot_points", [[]] * CHANNELS)[channel]:
            items.append((point, 1, payload))
        items.sort(key=lambda item: (item[0], item[1]))

        # From the close of a datagram retired unsent to the reset whose flush
        # retired it, the member lacks its entries and holds books that the
        # reset then quarantines, so those checkpoints are not compared.
        blind = []
        for number in sorted(plan.unsent[channel]):
            first = next(step for step, counts in enumerate(plan.counts) if counts[channel] > number)
            last = next((step for step in range(first + 1, len(plan.steps))
                         if plan.steps[step][0] == "op" and plan.steps[step][1]["op"] in
                         ("channel_reset", "core_reset", "power_reset")
                         and channel in plan.places(plan.steps[step][1])), len(plan.steps))
            blind.append((first, last))

        expected = {}
        member = decoder.Member()
        position = 0
        checkpoints = [item for item in plan.case["checkpoints"] if item["channel"] == channel]
        places = {}
        for item in checkpoints:
            places[item["after"]] = places.get(item["after"], 0) + 1
        taken = {}
        for item in checkpoints:
            points = plan.checkpoint_steps(channel, item["after"], places[item["after"]])
            if points is None:
                result.fail("channel %d: checkpoints after record %d do not match the operations"
                            % (channel, item["after"]))
                return
            point = points[taken.get(item["after"], 0)]
            taken[item["after"]] = taken.get(item["after"], 0) + 1
            while position < len(items) and items[position][0] <= point:
                pair = CHANNELS if items[position][1] else channel
                member.apply(pair, items[position][2])
                position += 1
            for key, book in item["instruments"].items():
                expected[int(key)] = book
            if any(first <= point < last for first, last in blind):
                skipped += 1
                continue
            for instrument, book in expected.items():
                bids, asks, _, stale = member.books[channel].view(instrument)
                if not book["stale"] and stale:
                    result.fail("channel %d after record %d: instrument %d stale for the member"
                                % (channel, item["after"], instrument))
                    return
                if not stale:
                    compared += 1
                    if bids != [tuple(level) for level in book["bids"]] \
                            or asks != [tuple(level) for level in book["asks"]]:
                        result.fail("channel %d after record %d: member book of instrument %d"
                                    " differs from the stimulus engine's" % (channel, item["after"],
                                                                              instrument))
                        return
    result.metrics["member_books"] = compared
    if skipped:
        result.metrics["member_checkpoints_skipped"] = skipped


def check_rates(plan, events, clean, result):
    """Offered, carried and published rates of the long runs.

    A rate is taken over the n - 1 intervals between its first and last
    event. The feed is held to counts and to the datagram wait, not to its
    update rate, whose window starts and ends with a datagram and moves with
    the timing of those two."""
    strict = not plan.run.extra.get("measure_only")
    clocks = plan.run.extra.get("link_clocks", LINK_CLOCKS)
    floor = min(offset - wander for offset, wander, _ in clocks)
    result.metrics["link_ppm_floor"] = floor
    if strict:
        result.check(floor >= 0, "a link clock runs %.0f ppm below nominal, so the engine cannot"
                     " offer its rate" % -floor)

    for channel in range(CHANNELS):
        seen = events.deliveries[channel]
        sends = sorted(times[0][0] for times in events.sends[channel].values())
        if not result.check(len(seen) >= 2 and len(sends) >= 2,
                            "channel %d: %d records sent and %d taken, too few for a rate"
                            % (channel, len(sends), len(seen))):
            continue
        offered = (len(sends) - 1) / ((sends[-1] - sends[0]) / 1e12)
        if plan.run.extra.get("rate"):
            # Paced runs are timed from the first to the last message start,
            # because the last message goes out back to back and would raise
            # the rate by about 0.08 % over 20,000 records.
            starts = [plan.records[channel][first].cseq
                      for first, _ in plan.channels[channel]["messages"]]
            span = events.sends[channel][starts[-1]][0][0] - events.sends[channel][starts[0]][0][0]
            offered = (plan.channels[channel]["messages"][-1][0]
                       - plan.channels[channel]["messages"][0][0]) / (span / 1e12)
            if plan.run.extra.get("stretches"):
                offered = stretch_rate(plan, events, channel, result)
        carried = (len(seen) - 1) / ((seen[-1][0] - seen[0][0]) / 1e12)
        # rounded down to one a second, so the release check reads no rounded-up miss
        result.metrics["offered_%d" % channel] = "%.6fM" % (math.floor(offered) / 1e6)
        result.metrics["carried_%d" % channel] = "%.6fM" % (math.floor(carried) / 1e6)
        if plan.run.extra.get("rate") and strict:
            result.check(offered >= 4e6, "channel %d: offered rate %.4f M/s below 4 M/s"
                         % (channel, offered / 1e6))
        if plan.run.extra.get("burst"):
            if not result.check(len(seen) > 128, "channel %d: %d records taken, fewer than a burst"
                                " longer than the FIFO" % (channel, len(seen))):
                continue
            best = min(seen[index + 127][0] - seen[index][0] for index in range(len(seen) - 127))
            result.metrics["burst_%d" % channel] = "%.3fM" % (127 / (best / 1e12) / 1e6)
            result.check(carried >= 9.375e6, "channel %d: full-link burst carried at %.4f M/s,"
                         " below 9.375 M/s" % (channel, carried / 1e6))

        # published count, over the datagrams that records closed, so that
        # the levels of a resync before the timed part are not counted
        if plan.run.extra.get("rate") and not plan.pass_through:
            frames = clean["A%d" % channel]
            updates = 0
            first = None
            sent = plan.sent_on["A%d" % channel]
            for position, frame in enumerate(frames):
                if position >= len(sent) or sent[position] not in plan.closing[channel]:
                    continue
                payload = decoder.decode_payload(parse_frame(frame.data).payload)
                count = sum(1 for entry in payload.entries if entry.name in ("BookUpdate", "Trade"))
                if count and first is None:
                    first = frame.start
                updates += count
            accepted = sum(1 for decision in plan.model.decisions[channel]
                           if decision.result == ACCEPTED)
            result.metrics["sent_%d" % channel] = len(sends)
            result.metrics["published_%d" % channel] = updates
            if first is not None:
                span = (frames[-1].end - first) / 1e12
                result.metrics["updates_%d" % channel] = "%.3fM" % (updates / span / 1e6)
            result.check(accepted == len(sends), "channel %d: %d of %d records sent are accepted by"
                         " the model" % (channel, accepted, len(sends)))
            result.check(updates == len(sends), "channel %d: %d updates published for %d records sent"
                         % (channel, updates, len(sends)))

        if plan.run.extra.get("worst"):
            check_worst_frames(plan, channel, clean, result)

    if plan.run.extra.get("rate") and strict:
        worst = result.metrics.get("wait_ns")
        result.check(worst is not None and worst <= 2 * LATENCY_LIMIT_PS / 1000,
                     "a datagram waited %s ns behind its closing record, so the port falls behind"
                     % worst)


STRETCH_MESSAGES = 100


def stretch_rate(plan, events, channel, result):
    """Offered rate of a run whose engine waits at each host operation: the
    records over the time of the stretches of STRETCH_MESSAGES messages or
    more between two operations of the channel, each timed from its first
    to its last message start. The pacing rounds each message start to a
    whole idle frame, so a single stretch of 200 messages can read up to
    0.03 % low. The lowest stretch is reported only."""
    places = sorted({before for op in plan.operations for link, before in plan.places(op).items()
                     if link == channel})
    messages = plan.channels[channel]["messages"]
    stretches = [[]]
    for first, _ in messages:
        if stretches[-1] and any(stretches[-1][-1] < place <= first for place in places):
            stretches.append([])
        stretches[-1].append(first)
    rates = []
    records = 0
    time = 0
    for stretch in stretches:
        if len(stretch) < STRETCH_MESSAGES:
            continue
        span = (events.sends[channel][plan.records[channel][stretch[-1]].cseq][0][0]
                - events.sends[channel][plan.records[channel][stretch[0]].cseq][0][0])
        rates.append((stretch[-1] - stretch[0]) / (span / 1e12))
        records += stretch[-1] - stretch[0]
        time += span
    result.metrics["stretches_%d" % channel] = len(rates)
    if not result.check(rates, "channel %d: no stretch of %d messages between operations"
                        % (channel, STRETCH_MESSAGES)):
        return 0.0
    result.metrics["stretch_lowest_%d" % channel] = "%.6fM" % (math.floor(min(rates)) / 1e6)
    return records / (time / 1e12)


def wire_bytes(frame):
    """Bytes on the wire: the captured frame from the preamble to the FCS, and the gap."""
    return len(frame.data) + 12


def udp_payload_length(frame):
    return len(parse_frame(frame.data).payload)


def check_worst_frames(plan, channel, clean, result):
    """Datagrams that cost exactly 244 bytes on the wire, on both ports of
    the channel's pair. Every eight-record message of the worst-datagram
    case is built to give one, so each port must carry one per message."""
    messages = sum(1 for first, last in plan.channels[channel]["messages"] if last - first + 1 == 8)
    counts = {}
    for side in "AB":
        frames = clean["%s%d" % (side, channel)]
        counts[side] = sum(1 for frame in frames if wire_bytes(frame) == WORST_WIRE
                           and udp_payload_length(frame) == WORST_WIRE - WIRE_FIXED + 7)
        result.metrics["worst_frames_%s_%d" % (side.lower(), channel)] = counts[side]
    result.metrics["worst_frames_%d" % channel] = counts["A"] + counts["B"]
    for side in "AB":
        result.check(counts[side] > 0, "channel %d: no %d-byte frame on port %s%d"
                     % (channel, WORST_WIRE, side, channel))
        result.check(counts[side] == messages, "channel %d: %d of %d eight-record messages gave a"
                     " %d-byte frame on port %s%d" % (channel, counts[side], messages, WORST_WIRE,
                                                      side, channel))


def check_largest_payload(plan, clean, result):
    """The largest UDP payload on each channel port, against the case's own
    largest datagram."""
    wanted = plan.run.extra["largest_payload"]
    for channel in wanted:
        for side in "AB":
            port = "%s%d" % (side, channel)
            largest = max((udp_payload_length(frame) for frame in clean[port]), default=0)
            result.metrics["largest_payload_%s" % port] = largest
            result.check(largest == LARGEST_PAYLOAD, "%s: largest UDP payload %d bytes, expected %d"
                         % (port, largest, LARGEST_PAYLOAD))


def check_link_events(plan, events, frames, result):
    counters = events.counters
    for name in ("fifo_violations", "gray_violations"):
        values = [int(value) for value in counters.get(name, ["-1"])]
        if any(value != 0 for value in values):
            result.fail("%s %s" % (name, values))
    checks = [int(value) for value in counters.get("fifo_checks", ["0"])]
    result.metrics["fifo_checks"] = sum(checks)
    result.check(sum(checks) > 0, "the record FIFO assertion never ran")
    steps = int(counters.get("gray_steps", ["0"])[0])
    result.metrics["gray_steps"] = steps
    result.check(steps > 0, "no crossing Gray count moved, so the step assertion never ran")
    noise = [int(value) for value in counters.get("idle_noise", ["-1"])]
    if any(value != 0 for value in noise):
        result.fail("TX_CTL or TXD high between frames: %s" % noise)
    tx_windows = reset_windows(events, "tx")
    if plan.tx_resets:
        cut = sum(1 for port in PORTS for frame in frames[port]
                  if any(start - 16000 <= frame.end <= end + 16000 for start, end in tx_windows[1:]))
        result.check(cut > 0, "the transmit reset cut no frame, so the resend was not exercised")
    if plan.run.extra.get("mgmt_protocol"):
        writes, reads, shortest, value = counters.get("mdio", ["0", "0", "0", "0"])
        result.check(int(writes) == 1 and int(reads) == 1,
                     "the PHY saw %s MDIO writes and %s reads, expected one each" % (writes, reads))
        result.check(int(value, 16) == 0xA5C3, "the PHY register holds 0x%s after the write" % value)
        result.check(float(shortest) >= 400_000, "MDC period %.0f ns, below 400 ns (2.5 MHz)"
                     % (float(shortest) / 1000))
        result.metrics["mdc_period_ns"] = round(float(shortest) / 1000, 1)
    if plan.run.extra.get("mgmt_rx_reset"):
        windows = reset_windows(events, "mgmt_rx")
        result.check(len(windows) >= 2, "no management receive reset after power-on")


# ============================================================================
# Planted faults, each of which one check must catch
# ============================================================================

PLANTS = {
    "frame": "one byte of an expected A0 frame flipped",
    "fifo": "the decoded record count of link 0 forced three slots ahead of the write count",
    "member": "the size of bid level 1 of one instrument raised in every checkpoint",
    "skew": "the B start time of the first frame of each pair moved by 17 ns",
    "latency": "the start of the first A0 and B0 frames that close on a record moved 1 us later",
    "delivery": "one record delivery of channel 0 repeated",
    "port": "the TTL of port B2 forced to another value while the port is enabled",
    "walk": "the second and third snapshot frames of A3 swapped",
    "mark": "the first frame of A3, the restart mark, removed",
    "enable": "the first frame of A3 moved to 1 us after power-on",
    "sod_wait": "the validator taking each record of a start-of-day wait as soon as it arrived",
    "gray": "two bits of the descriptor write count of pair 0 flipped for one core cycle",
    "forwarding": "every record issue moved 40 ns later than the one before it",
    "final": "the first instrument that a trade reject quarantined taken as good in the final book",
    "largest": "the largest frame of A0 and B0 removed",
    "worst": "the first 244-byte frame of A0 removed",
    "skip": "the A3 and B3 frames of the first instrument captured after a channel reset removed",
    "access": "every walk request after a channel reset taken one edge after it was offered,"
              " and every pass-through record input ready at the first edge",
    "resend": "the first frame after each transmit reset started 100 ns earlier",
    "back": "the first back-channel message after each word-domain reset given the epoch before it",
    "capture": "the last record of capture_A0.pcap and the last 10 bytes of capture_A1.pcap cut"
               " off, and capture_B3.pcap removed",
    "w": "every A3 frame started later by the bound of the capture-to-pins time",
    "cycle": "every A3 frame after the books are full started later by a tenth of its time since",
    "stale": "the capture edge of every channel reset behind a capture moved 1 us earlier",
    "probe": "every tenth snapshot capture line removed",
    "unsent": "the first datagram of each channel pair that a flush retired unsent logged as sent",
    "resend3": "the last whole A3 and B3 frames before the first transmit reset after power-on sent"
               " again after it",
    "join": "the late_join note of each channel moved to the channel's last record",
    "raised": "every resync after a capture taken 200 above its sequence in the checks",
    "phy": "the first release of PHY reset pin 1 logged 2^19 core cycles earlier",
    "receive": "the reply to the second request of the receive burst taken out of the management frames",
    "mark_late": "the last restart mark of A3 before its first snapshot sent again after that"
                 " snapshot",
}


def plant_capture(directory):
    path = os.path.join(directory, "capture_A0.pcap")
    if os.path.exists(path):
        with open(path, "rb") as source:
            content = source.read()
        offset, last = PCAP_HEADER.size, None
        while offset + 16 <= len(content):
            last = offset
            offset += 16 + struct.unpack_from("<I", content, offset + 8)[0]
        if last is not None:
            with open(path, "wb") as target:
                target.write(content[:last])
    path = os.path.join(directory, "capture_A1.pcap")
    if os.path.exists(path):
        with open(path, "r+b") as target:
            target.truncate(max(0, os.path.getsize(path) - 10))
    path = os.path.join(directory, "capture_B3.pcap")
    if os.path.exists(path):
        os.remove(path)


def snapshot_position(frame):
    """(channel, instrument) of a snapshot frame, None for a restart mark."""
    try:
        payload = decoder.decode_payload(parse_frame(frame.data).payload)
    except (FrameCheckError, decoder.DecodeError):
        return None
    if decoder.is_restart(payload) or not payload.entries:
        return None
    values = payload.entries[0].values
    return values.get("Channel"), values.get("Instrument")


def plant_fault(plant, plan, frames, events):
    if plant == "frame":
        expected = plan.model.frames("A0")
        for index, frame in enumerate(expected):
            data = bytearray(frame)
            data[60] ^= 0x01
            expected[index] = bytes(data)
            break
        plan.model.frames = lambda port, original=plan.model.frames, changed=expected: \
            changed if port == "A0" else original(port)
    elif plant == "member":
        target = None
        for item in plan.case["checkpoints"]:
            for key, book in item["instruments"].items():
                if book["bids"] and target in (None, (item["channel"], key)):
                    target = (item["channel"], key)
                    book["bids"][0][1] += 1
    elif plant == "skew":
        for pair in range(PAIRS):
            if frames["B%d" % pair]:
                frames["B%d" % pair][0].start += 17_000
    elif plant == "latency":
        number = min(plan.closing[0]) if plan.closing[0] else None
        for port in ("A0", "B0"):
            if number is not None and number < len(frames[port]):
                frames[port][number].start += 1_000_000
    elif plant == "delivery":
        if events.deliveries[0]:
            events.deliveries[0].insert(1, events.deliveries[0][0])
    elif plant == "walk":
        if len(frames["A3"]) > 3:
            frames["A3"][1], frames["A3"][2] = frames["A3"][2], frames["A3"][1]
    elif plant == "mark":
        del frames["A3"][:1]
    elif plant == "mark_late":
        marks = [index for index, frame in enumerate(frames["A3"])
                 if decoder.is_restart(decoder.decode_payload(parse_frame(frame.data).payload))]
        first = next((index for index in range(len(frames["A3"])) if index not in marks), None)
        earlier = [index for index in marks if first is not None and index < first]
        if earlier:
            mark = frames["A3"][earlier[-1]]
            snapshot = frames["A3"][first]
            frames["A3"].insert(first + 1, Frame("A3", snapshot.end + 96_000, snapshot.cycle,
                                                 snapshot.end + 96_000 + mark.end - mark.start,
                                                 mark.error, mark.data))
    elif plant == "enable":
        if frames["A3"]:
            frames["A3"][0].start = 1_000_000
    elif plant == "forwarding":
        for channel in range(CHANNELS):
            events.issues[channel] = [(moment + 40_000 * index, fields) for index, (moment, fields)
                                      in enumerate(events.issues[channel])]
    elif plant == "final":
        for entry in plan.model.reject_log:
            if entry.action == TRADE:
                plan.model.books[entry.channel].quarantined[entry.instrument] = False
                break
    elif plant == "largest":
        for port in ("A0", "B0"):
            if frames[port]:
                frames[port].remove(max(frames[port], key=lambda frame: len(frame.data)))
    elif plant == "worst":
        for frame in frames["A0"]:
            if wire_bytes(frame) == WORST_WIRE:
                frames["A0"].remove(frame)
                break
    elif plant == "skip":
        releases = [(end, channel) for channel in range(CHANNELS)
                    for start, end in reset_windows(events, "chan%d" % channel) if start > 0
                    and not any(begin <= start <= finish for begin, finish in reset_windows(events, "core"))]
        turns = [turn for turn in events.turns if releases and turn[4] and turn[2] == releases[0][1]
                 and turn[0] >= releases[0][0]]
        if turns:
            _, end, channel, instrument, _ = turns[0]
            for port in ("A3", "B3"):
                for frame in frames[port]:
                    if frame.start > end and snapshot_position(frame) == (channel, instrument):
                        frames[port].remove(frame)
                        break
    elif plant == "access":
        events.releases = [(moment, name, 1 if ready == PASS_READY_CYCLE else ready, offered,
                            offered + 1 if offered else taken)
                           for moment, name, ready, offered, taken in events.releases]
    elif plant == "resend":
        for start, end in reset_windows(events, "tx")[1:]:
            for port in PORTS:
                after = [frame for frame in frames[port] if frame.start > end]
                if after:
                    after[0].start -= 100_000
    elif plant == "back":
        for link in range(CHANNELS):
            for start, end in reset_windows(events, "link%d" % link)[1:]:
                for number, message in enumerate(events.back[link]):
                    if message[0] > end:
                        events.back[link][number] = message[:2] + (message[2] - 1,) + message[3:]
                        break
    elif plant == "w":
        for frame in frames["A3"]:
            frame.start += int(SNAPSHOT_CAPTURE_TO_PINS_NS * 1000)
    elif plant == "cycle":
        full_after = plan.case.get("books_full_after") or [1] * CHANNELS
        cseqs = {plan.records[channel][full_after[channel] - 1].cseq for channel in range(CHANNELS)}
        full = max((moment for channel in range(CHANNELS) for moment, fields in events.deliveries[channel]
                    if fields["cseq"] in cseqs), default=0)
        for frame in frames["A3"]:
            if frame.start > full:
                frame.start += (frame.start - full) // 10
    elif plant == "probe":
        del events.captures[::10]
    elif plant == "unsent":
        for channel in range(CHANNELS):
            for number, item in enumerate(events.retires[channel]):
                if item.discard:
                    events.retires[channel][number] = Retire(item.time, False, False, True, True)
                    break
    elif plant == "resend3":
        windows = reset_windows(events, "tx")[1:]
        if windows:
            start, end = windows[0]
            for port in ("A3", "B3"):
                before = [frame for frame in frames[port] if frame.end < start and whole_frame(frame)]
                if before:
                    copy = Frame(port, end + 200_000, 0, end + 200_000 + before[-1].end - before[-1].start,
                                 0, before[-1].data)
                    frames[port].append(copy)
                    frames[port].sort(key=lambda frame: frame.start)
    elif plant == "stale":
        events.capture_resets = [(moment, name, instrument, captured - 1_000_000, state)
                                 for moment, name, instrument, captured, state in events.capture_resets]
    elif plant == "join":
        for item in plan.case["injections"]:
            if item["kind"] == "late_join":
                item["index"] = len(plan.records[item["channel"]]) - 1
    elif plant == "raised":
        for op in plan.operations:
            if op["op"] == "resync" and "after_capture" in op:
                op["seq"] += 200
    elif plant == "phy":
        for number, (moment, name, level, cycle) in enumerate(events.reset_edges):
            if name == "phy1" and not level:
                events.reset_edges[number] = (moment - (1 << 19) * CORE_PERIOD_PS, name, level, cycle - (1 << 19))
                break
    elif plant == "receive":
        tag = plan.host.tag(plan.receive_burst[1][1]) if hasattr(plan, "receive_burst") else None
        for frame in frames["M"]:
            try:
                reply = decode_reply(frame)
            except (FrameCheckError, ValueError, struct.error):
                continue
            if reply.tag == tag:
                frames["M"].remove(frame)
                break
    elif plant == "sod_wait":
        for channel in range(CHANNELS):
            arrivals = {cseq: times[0][1] for cseq, times in events.sends[channel].items()}
            events.deliveries[channel] = [(arrivals[fields["cseq"]] + 100_000, fields)
                                          if fields["cseq"] in arrivals else (moment, fields)
                                          for moment, fields in events.deliveries[channel]]


# ============================================================================
# One run
# ============================================================================

def execute(run, build, out_root, coverage, cases=CASES, plant=None, seed=SEED):
    result = Result(run.name)
    directory = os.path.join(out_root, run.name)
    started = time.time()
    try:
        case_path = os.path.join(cases, run.case, "case.json")
        if not os.path.exists(case_path):
            result.fail("case %s is missing (tests/cases/%s/case.json)" % (run.case, run.case))
            return result
        with open(case_path) as source:
            case = json.load(source)
        plan = Plan(run, case, seed)
        result.notes.extend(plan.notes)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        plan.write(directory)

        image = ("cov_" if coverage else "") + run.image
        binary = os.path.join(build, image, "Vtb_top")
        if not os.path.exists(binary):
            result.fail("simulator %s was not built" % binary)
            return result
        command = [binary, "+case=" + directory, "+out=" + directory,
                   "+timeout_ns=%d" % (run.timeout_us * 1000), "+verilator+seed+%d" % seed]
        if coverage:
            command.append("+verilator+coverage+file+" + os.path.join(directory, "coverage.dat"))
        if plant == "fifo":
            command.append("+force_fifo_fault=0")
        if plant == "port":
            command.append("+force_port_fault")
        if plant == "gray":
            command.append("+force_gray_fault")
        with open(os.path.join(directory, "sim.log"), "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=directory,
                                     timeout=1800)
        if process.returncode != 0:
            result.fail("simulator exited with code %d" % process.returncode)

        events_path = os.path.join(directory, "events.log")
        if not os.path.exists(events_path):
            result.fail("no event log")
            return result
        events = read_events(events_path)
        frames = read_frames(os.path.join(directory, "frames.log"))
        result.metrics["sim_us"] = round(events.end_time / 1e6, 1)
        if not events.ended:
            result.fail("simulation did not reach its end")
        for line in events.errors[:8]:
            result.fail("testbench: " + line)
        if plant == "capture":
            plant_capture(directory)
        check_captures(directory, frames, result)

        if plant:
            plant_fault(plant, plan, frames, events)
            result.notes.append("planted fault: %s" % PLANTS[plant])
        check_deliveries(plan, events, result)
        retire_table(plan, events, result)
        clean = check_feeds(plan, frames, events, result)
        check_skew(clean, result)
        check_latency(plan, frames, clean, events, result)
        check_snapshots(plan, frames, clean, events, result)
        check_capture_to_pins(plan, clean, events, result)
        check_snapshot_numbers(plan, clean, events, result)
        check_case_findings(plan, clean, events, result)
        if plan.run.extra.get("full_books"):
            check_snapshot_cycle(plan, events, result)
        if plan.run.extra.get("capture_reset"):
            check_capture_reset(plan, clean, events, result)
        if plan.run.extra.get("final_snapshots"):
            check_final_snapshots(plan, clean, events, result)
        if plan.run.extra.get("largest_payload"):
            check_largest_payload(plan, clean, result)
        check_snapshot_enable(plan, frames, events, result)
        check_start_of_day(plan, events, result)
        if plan.run.extra.get("forwarding"):
            check_forwarding(plan, events, result)
        check_management(plan, frames, result)
        if plan.run.extra.get("receive_full"):
            check_receive_full(plan, frames, result)
        check_phy_resets(plan, events, result)
        check_members(plan, clean, result)
        check_link_events(plan, events, frames, result)
        check_first_access(plan, events, result)
        check_tx_resend(plan, frames, events, result)
        check_back_channel(plan, events, result)
        write_unsent(plan, directory)
        if plan.run.extra.get("complete_cut"):
            complete_cut_frame(plan, directory, frames, events, result)
        if "held" in plan.run.extra:
            check_held(plan, events, result)
        if plan.run.extra.get("rate") or plan.run.extra.get("burst"):
            check_rates(plan, events, clean, result)
    except subprocess.TimeoutExpired:
        result.fail("simulator wall-clock time-out")
    except Exception as problem:                      # a crash of the checker is a failure
        import traceback
        result.fail("checker error: %s" % problem)
        result.notes.append(traceback.format_exc())
    finally:
        result.metrics["wall_s"] = round(time.time() - started, 1)
    return result


# ============================================================================
# Coverage
# ============================================================================

def coverage_report(build, out_root, runs):
    files = [os.path.join(out_root, run.name, "coverage.dat") for run in runs]
    files = [path for path in files if os.path.exists(path)]
    if not files:
        print("coverage: no coverage data")
        return False
    info = os.path.join(out_root, "coverage.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + files, check=True)
    lines = {}
    current = None
    with open(info) as source:
        for line in source:
            if line.startswith("SF:"):
                current = os.path.realpath(line[3:].strip())
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].strip().split(",")[:2]
                key = (current, int(number))
                lines[key] = max(lines.get(key, 0), int(count))
    rtl = os.path.realpath(os.path.join(ROOT, "rtl"))
    per_file = {}
    for (path, number), count in lines.items():
        if not path.startswith(rtl + os.sep):
            continue
        hit, total = per_file.get(path, (0, 0))
        per_file[path] = (hit + (count > 0), total + 1)
    hit = sum(value[0] for value in per_file.values())
    total = sum(value[1] for value in per_file.values())
    with open(os.path.join(out_root, "coverage.txt"), "w") as out:
        for path in sorted(per_file):
            file_hit, file_total = per_file[path]
            out.write("%-40s %5d / %5d  %5.1f %%\n" % (os.path.relpath(path, ROOT), file_hit,
                                                      file_total, 100.0 * file_hit / file_total))
        out.write("total %d / %d lines, %.1f %%\n" % (hit, total, 100.0 * hit / max(total, 1)))
    print("coverage: RTL lines %d of %d hit, %.1f %% (report %s)"
          % (hit, total, 100.0 * hit / max(total, 1), os.path.join(out_root, "coverage.txt")))
    return True


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="top-level testbench runs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--set", default="short")
    parser.add_argument("--run", action="append", help="run only these names")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--cases", default=CASES, help="case directory, tests/cases by default")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="plant a fault that a check must catch")
    parser.add_argument("--seed", type=int, default=SEED,
                        help="simulator seed (+verilator+seed) and clock draw, 1 by default")
    arguments = parser.parse_args(argv)
    if arguments.seed < 1:
        parser.error("--seed must be 1 or more")

    runs = [run for run in RUNS if arguments.set in run.sets]
    if arguments.run:
        runs = [run for run in RUNS if run.name in arguments.run]
        unknown = set(arguments.run) - {run.name for run in runs}
        for name in sorted(unknown):
            print("FAIL %s: no such run" % name)
    # Seed 1 keeps the folder names that CI and the release read.
    out_root = os.path.join(arguments.build, "runs"
                            + ("_seed%d" % arguments.seed if arguments.seed != SEED else "")
                            + ("_cov" if arguments.coverage else "")
                            + ("_" + arguments.plant if arguments.plant else ""))
    os.makedirs(out_root, exist_ok=True)

    started = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: execute(run, arguments.build, out_root,
                                                    arguments.coverage, arguments.cases,
                                                    arguments.plant, arguments.seed), runs))

    passed = 0
    failed = len(set(arguments.run or []) - {run.name for run in runs})
    summary = []
    for result in results:
        metrics = " ".join("%s=%s" % item for item in sorted(result.metrics.items()))
        if result.failures:
            failed += 1
            print("FAIL %s  %s" % (result.name, metrics))
            for text in result.failures[:12]:
                print("     - %s" % text)
        else:
            passed += 1
            print("PASS %s  %s" % (result.name, metrics))
        for text in result.notes[:6]:
            print("     . %s" % text.strip().splitlines()[-1])
        summary.append({"name": result.name, "passed": not result.failures,
                        "failures": result.failures, "metrics": result.metrics})
    with open(os.path.join(out_root, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)

    if arguments.coverage and not coverage_report(arguments.build, out_root, runs):
        failed += 1
    print("runs took %.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
