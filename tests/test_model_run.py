# ============================================================================
# test_model_run.py : whole-publisher model runs
# ============================================================================

import json
import random
import time

import pytest

from mdp import model
from mdp.decoder import decode_payload
from mdp.frames import parse_feed_frame
from mdp.record import Record, pack_record

NEW, CHANGE, DELETE = 0, 1, 2
BID, ASK = 0, 1

# restart datagrams of the power-on, numbers 0 to 16
COPIES = 17
RESTART_BODY = "c0" "82" "81" "80" "80" "83" "87" "80"


def valid_stream(count, seed=1, instruments=16, first_cseq=1000):
    """Consistent records in engine messages of 8 to 16."""
    rng = random.Random(seed)
    books = {}
    iseq = [0] * 256
    records = []
    cseq = first_cseq
    while len(records) < count:
        length = rng.randint(8, 16)
        for index in range(length):
            instrument = rng.randrange(instruments)
            side = rng.randrange(2)
            row = books.setdefault(instrument, ([], []))[side]
            low, high = (5000, 9999) if side == BID else (10001, 15000)
            action = rng.choice((NEW, NEW, CHANGE, DELETE)) if row else NEW
            if action == NEW and len(row) == 16:
                action = CHANGE
            if action == NEW:
                level = rng.randint(0, len(row))
                outer = low - 1 if side == BID else high + 1
                inner = high + 1 if side == BID else low - 1
                above = row[level - 1] if level else inner
                below = row[level] if level < len(row) else outer
                lower, upper = sorted((above, below))
                if upper - lower < 2:
                    action = CHANGE
                else:
                    price = rng.randint(lower + 1, upper - 1)
                    row.insert(level, price)
                    size = rng.randint(1, 1000)
            if action == CHANGE:
                level = rng.randrange(len(row))
                price, size = row[level], rng.randint(1, 1000)
            if action == DELETE:
                level = rng.randrange(len(row))
                price, size = row.pop(level), 0
            iseq[instrument] += 1
            records.append(Record(action, side, int(index == length - 1), level, instrument,
                                  price, size, iseq[instrument], cseq))
            cseq += 1
    return records


def message(channel, *records, first_cseq=1):
    out = []
    for index, fields in enumerate(records):
        action, side, level, price, size, iseq = fields[:6]
        instrument = fields[6] if len(fields) > 6 else 1
        out.append((channel, Record(action, side, int(index == len(records) - 1), level - 1,
                                    instrument, price, size, iseq, first_cseq + index)))
    return out


# ============================================================================
# Power-on, start of day and records
# ============================================================================

def test_power_on_publishes_all_quarantined():
    publisher = model.Publisher()
    for channel in range(3):
        assert [payload.hex() for payload in publisher.payloads[channel]] == \
            ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert publisher.payloads[3] == []
    frames = publisher.all_frames()
    for port, wires in frames.items():
        config = publisher.ports[port]
        assert [parse_feed_frame(wire, config) for wire in wires] == publisher.payloads[int(port[1])]


def test_messages_close_datagrams_and_log_rejects():
    script = [model.start_of_day(0)]
    script += message(0, (NEW, BID, 1, 100, 5, 1), (NEW, ASK, 1, 104, 5, 2),
                      (NEW, BID, 1, 104, 5, 3), first_cseq=1)
    script += message(0, (CHANGE, BID, 1, 101, 5, 4), (NEW, BID, 1, 99, 9, 1, 2), first_cseq=4)
    publisher = model.run(script)
    decisions = [(decision.result, decision.reason) for decision in publisher.decisions[0]]
    assert decisions == [("accepted", 0), ("accepted", 0), ("rejected", 3),
                         ("dropped", 0), ("accepted", 0)]
    [entry] = publisher.reject_log
    assert (entry.channel, entry.reason, entry.iseq, entry.cseq_low) == (0, 3, 3, 3)
    assert publisher.payloads[0][COPIES].hex() == "00000011c08281" "8080848080"
    payloads = publisher.payloads[0][COPIES + 1:]
    assert [payload[:7].hex() for payload in payloads] == ["00000012c08183", "00000013c08181"]
    assert payloads[0].endswith(bytes.fromhex("c0" "82" "81" "81" "83" "82"))


def test_quiet_channel_resync_closes_datagram():
    script = [model.start_of_day(1)]
    script += message(1, (NEW, BID, 1, 100, 5, 1), (DELETE, BID, 3, 0, 0, 2))
    script += [model.resync(1, 1, [(100, 5), (90, 1)], [(110, 2)], 2)]
    publisher = model.run(script)
    assert publisher.replies[0].accepted
    resync = publisher.payloads[1][-1]
    assert resync[:7].hex() == "00000013c08284"
    assert resync[7:].hex() == ("80" "81" "82" "80" "82"
                                "c0" "81" "80" "80" "81" "81" "00e4" "85" "82"
                                "80" "80" "80" "81" "82" "f6" "81" "82"      # delta -10
                                "80" "80" "81" "81" "81" "94" "82" "82")     # delta +20


def test_dropped_end_of_message_closes_datagram():
    script = [model.start_of_day(2)]
    script += message(2, (NEW, BID, 1, 100, 5, 1, 7), (NEW, BID, 1, 100, 5, 5, 8), first_cseq=1)
    script += message(2, (NEW, ASK, 1, 110, 5, 2, 7), (NEW, ASK, 1, 120, 5, 1, 9),
                      (CHANGE, BID, 1, 100, 6, 6, 8), first_cseq=3)
    publisher = model.run(script)
    assert [decision.result for decision in publisher.decisions[2]] == \
        ["accepted", "rejected", "accepted", "accepted", "dropped"]
    last = publisher.payloads[2][-1]
    assert last[:7].hex() == "00000013c08182"
    assert publisher.events[2][-1].kind == 2


def test_resync_mid_message_and_refusal():
    script = [model.start_of_day(0)]
    script += message(0, (NEW, BID, 1, 100, 5, 3, 4), first_cseq=1)
    script += message(0, (NEW, BID, 1, 100, 5, 4, 4), first_cseq=2)
    script += [model.resync(0, 4, [(100, 5)], [], 3)]
    first, second = message(0, (NEW, ASK, 1, 105, 1, 1, 5), (NEW, ASK, 2, 106, 1, 2, 5),
                            first_cseq=3)
    script += [first, model.resync(0, 4, [(100, 5)], [], 4), second]
    script += message(0, (CHANGE, BID, 1, 100, 6, 4, 4), (CHANGE, BID, 1, 100, 7, 5, 4),
                      first_cseq=5)
    publisher = model.run(script)
    refused, accepted = publisher.replies
    assert not refused.accepted and refused.dropped_valid and refused.highest_dropped == 4
    assert accepted.accepted
    assert [decision.result for decision in publisher.decisions[0]] == \
        ["rejected", "dropped", "accepted", "accepted", "dropped", "accepted"]
    assert [payload[:7].hex() for payload in publisher.payloads[0][COPIES + 1:]] == \
        ["00000012c08281", "00000013c08183", "00000014c08181", "00000015c08181"]


# ============================================================================
# Link order, resets and snapshots
# ============================================================================

def test_replayed_records_are_skipped_and_skips_refused():
    records = valid_stream(40, seed=4)
    replayed = records[:20] + records[12:]
    plain = model.run_streams([records, [], []], [(0, model.start_of_day(0))])
    again = model.run_streams([replayed, [], []], [(0, model.start_of_day(0))])
    assert again.payloads == plain.payloads
    assert [decision.result for decision in again.decisions[0][20:28]] == ["replay"] * 8
    with pytest.raises(ValueError):
        model.run_streams([records[:5] + records[6:], [], []])


def test_channel_reset_drops_open_datagram_and_rejoins():
    records = valid_stream(30, seed=5)
    cut = next(index for index, record in enumerate(records) if record.eom) + 3
    publisher = model.run_streams([records, [], []],
                                  [(0, model.start_of_day(0)), (cut, model.channel_reset(0))])
    payloads = publisher.payloads[0]
    assert payloads[COPIES + 1][:4] == b"\x00\x00\x00\x12"
    assert payloads[COPIES + 2].hex() == "00000013" + RESTART_BODY
    assert len(payloads) == COPIES + 3
    assert {decision.result for decision in publisher.decisions[0][cut:]} == {"dropped"}


def test_snapshot_walk():
    records = valid_stream(200, seed=6)
    publisher = model.run_streams([records, [], []], [(0, model.start_of_day(0))])
    for operation in model.snapshot_walk():
        publisher.operation(operation)
    marks, snapshots = publisher.payloads[3][:COPIES], publisher.payloads[3][COPIES:]
    assert [mark.hex() for mark in marks] == ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert len(snapshots) == 768
    assert [payload[:4] for payload in snapshots[:2]] == [b"\x00\x00\x00\x11", b"\x00\x00\x00\x12"]
    state = publisher.books[0].snapshot(0)
    assert state.cseq == records[-1].cseq and state.iseq == publisher.books[0].last_iseq[0]
    assert snapshots[0][7:9] == bytes.fromhex("8080")
    order = [(entry.values["Channel"], entry.values["Instrument"])
             for payload in snapshots for entry in decode_payload(payload).entries]
    assert order == [(channel, instrument) for channel in range(3) for instrument in range(256)]


def test_pass_through_image():
    records = valid_stream(50, seed=7)
    publisher = model.run_streams([[], records, []], pass_through=True)
    body = b"".join(payload[7:] for payload in publisher.payloads[1])
    assert body == b"".join(pack_record(record) for record in records)
    assert publisher.payloads[0] == []


# ============================================================================
# Packet sequence across resets
# ============================================================================

def numbers(payloads):
    return [int.from_bytes(payload[:4], "big") for payload in payloads]


def test_sequence_kept_through_channel_and_core_reset():
    records = valid_stream(60, seed=10)
    cut = next(index for index, record in enumerate(records) if record.eom) + 1
    publisher = model.run_streams([records[:cut], [], []],
                                  [(0, model.start_of_day(0)), (cut, model.channel_reset(0))])
    publisher.operation(model.core_reset())
    payloads = publisher.payloads[0]
    assert numbers(payloads) == list(range(len(payloads)))
    restarts = [payload for payload in payloads[COPIES + 2:]]
    assert [payload.hex() for payload in restarts] == \
        ["%08x" % number + RESTART_BODY for number in (COPIES + 2, COPIES + 3)]
    assert numbers(publisher.payloads[1]) == list(range(COPIES + 1))
    assert publisher.payloads[1][-1].hex() == "%08x" % COPIES + RESTART_BODY


def test_snapshot_mark_after_core_reset_takes_the_next_number():
    publisher = model.Publisher()
    publisher.operation(model.snapshot(1, 4))
    publisher.operation(model.core_reset())
    publisher.operation(model.snapshot(1, 5))
    publisher.operation(model.snapshot(1, 6))
    payloads = publisher.payloads[3]
    assert numbers(payloads) == list(range(COPIES + 4))
    assert [payload.hex() for payload in payloads[:COPIES]] == \
        ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert payloads[COPIES + 1].hex() == "%08x" % (COPIES + 1) + RESTART_BODY
    assert [decode_payload(payload).entries[0].name for payload in payloads[COPIES:]] == \
        ["Snapshot", "InstrumentStatus", "Snapshot", "Snapshot"]


def test_power_reset_restarts_every_pair_at_zero_with_copies():
    records = valid_stream(40, seed=11)
    publisher = model.run_streams([records, [], []], [(0, model.start_of_day(0))])
    publisher.operation(model.snapshot(0, 1))
    before = [len(payloads) for payloads in publisher.payloads]
    publisher.operation(model.power_reset())
    for channel in range(3):
        after = publisher.payloads[channel][before[channel]:]
        assert [payload.hex() for payload in after] == \
            ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert publisher.payloads[3][before[3]:] == []
    assert all(publisher.books[0].quarantined)

    # the mark goes out when the walk next sends, as after power-on
    publisher.operation(model.snapshot(0, 1))
    marks = publisher.payloads[3][before[3]:before[3] + COPIES]
    assert [payload.hex() for payload in marks] == \
        ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert numbers(publisher.payloads[3][before[3] + COPIES:]) == [COPIES]

    # the engine rejoins and records number on from the copies
    publisher.operation(model.start_of_day(0))
    publisher.record(0, Record(NEW, BID, 1, 0, 1, 100, 5, 1, 5000))
    assert numbers(publisher.payloads[0][before[0]:]) == list(range(COPIES + 2))


def test_power_reset_of_the_pass_through_image_owes_no_copies():
    records = valid_stream(40, seed=13)
    cut = next(index for index, record in enumerate(records) if record.eom) + 1
    publisher = model.run_streams([records[:cut], [], []], [(cut, model.channel_reset(0))],
                                  pass_through=True)
    publisher.operation(model.core_reset())
    kept = len(publisher.payloads[0])
    assert kept > 0 and numbers(publisher.payloads[0]) == list(range(kept))
    publisher.operation(model.power_reset())
    assert len(publisher.payloads[0]) == kept
    publisher.record(0, Record(0, 0, 1, 0, 1, 100, 5, 1, 7000))
    assert numbers(publisher.payloads[0][kept:]) == [0]


def test_copies_must_be_closed_as_copies():
    from mdp.encoder import Datagram
    datagram = Datagram(0, COPIES)
    datagram.add_raw(0, bytes(32))
    with pytest.raises(ValueError):
        datagram.close()
    assert numbers(datagram.close_copies()) == list(range(COPIES))
    datagram.add_raw(0, bytes(32))
    assert numbers([datagram.close()]) == [COPIES]


def test_channel_reset_during_the_copies_hands_them_on():
    from mdp import stimulus
    for closed in (1, 10, COPIES):
        publisher = model.Publisher()
        shadow = stimulus.ShadowRun()
        publisher.operation(model.channel_reset(1, copies=closed))
        shadow.operation({"op": "channel_reset", "channel": 1, "copies": closed})
        publisher.operation(model.start_of_day(1))
        shadow.operation({"op": "start_of_day", "channel": 1})
        payloads = publisher.payloads[1]
        restarts = COPIES if closed < COPIES else COPIES + 1
        assert numbers(payloads) == list(range(restarts + 1))
        assert [payload.hex() for payload in payloads[:restarts]] == \
            ["%08x" % number + RESTART_BODY for number in range(restarts)]
        assert decode_payload(payloads[-1]).entries[0].values["Status"] == 4
        assert shadow.counters[1].closed == len(payloads)
        assert len(publisher.payloads[0]) == COPIES


def test_channel_reset_cannot_take_back_more_than_the_copies():
    publisher = model.Publisher()
    publisher.operation(model.start_of_day(0))
    with pytest.raises(ValueError):
        publisher.operation(model.channel_reset(0, copies=3))


def test_discard_of_an_unretired_mark_sends_it_again():
    publisher = model.Publisher()
    publisher.operation(model.snapshot(0, 1))
    publisher.operation(model.core_reset())
    # the mark inside the walk had no number, so nothing changes
    publisher.operation(model.transmit_reset(copies=0))
    # the mark closed and cut on the wire keeps its number and goes out again
    publisher.operation(model.transmit_reset(copies=1, retired=False))
    publisher.operation(model.snapshot(0, 2))
    payloads = publisher.payloads[3][COPIES + 1:]
    assert numbers(payloads) == [COPIES + 1, COPIES + 2, COPIES + 3]
    assert [payload.hex() for payload in payloads[:2]] == \
        ["%08x" % number + RESTART_BODY for number in (COPIES + 1, COPIES + 2)]
    assert decode_payload(payloads[2]).entries[0].name == "Snapshot"

    # a mark that has left whole is not sent again
    publisher.operation(model.core_reset())
    publisher.operation(model.transmit_reset(copies=1, retired=True))
    publisher.operation(model.snapshot(0, 3))
    assert [decode_payload(payload).entries[0].name for payload in publisher.payloads[3][-2:]] == \
        ["InstrumentStatus", "Snapshot"]
    assert numbers(publisher.payloads[3][-2:]) == [COPIES + 4, COPIES + 5]


def test_discard_during_the_power_up_marks_owes_the_rest():
    publisher = model.Publisher()
    publisher.operation(model.transmit_reset(copies=12, retired=True))
    publisher.operation(model.snapshot(0, 1))
    payloads = publisher.payloads[3]
    assert [payload.hex() for payload in payloads[:COPIES]] == \
        ["%08x" % number + RESTART_BODY for number in range(COPIES)]
    assert numbers(payloads[COPIES:]) == [COPIES]

    # with every copy closed and one retired, the mark is not owed again
    publisher = model.Publisher()
    publisher.operation(model.transmit_reset(copies=COPIES, retired=True))
    publisher.operation(model.snapshot(0, 1))
    assert numbers(publisher.payloads[3]) == list(range(COPIES + 1))
    assert decode_payload(publisher.payloads[3][COPIES]).entries[0].name == "Snapshot"


def test_shadow_run_counts_the_copies():
    from mdp import stimulus
    shadow = stimulus.ShadowRun()
    publisher = model.Publisher()
    for operation in ({"op": "core_reset"}, {"op": "power_reset"},
                      {"op": "channel_reset", "channel": 2}):
        shadow.operation(operation)
        publisher.operation(model.Operation(operation["op"], operation.get("channel", 0)))
    for channel in range(3):
        closed = shadow.counters[channel].closed
        assert closed == len(publisher.payloads[channel]) == 2 * COPIES + 1 + (channel == 2)
        assert [[entry.values for entry in decode_payload(payload).entries]
                for payload in publisher.payloads[channel]] == shadow.counters[channel].datagrams


# ============================================================================
# Determinism and speed
# ============================================================================

def test_deterministic():
    records = valid_stream(2000, seed=8)
    first = model.run_streams([records, records[:500], []], [(0, model.start_of_day(0))])
    second = model.run_streams([records, records[:500], []], [(0, model.start_of_day(0))])
    assert first.all_frames() == second.all_frames()
    assert first.payloads[1][COPIES:] == []


def test_hundred_thousand_records():
    records = valid_stream(100_000, seed=9)
    start = time.perf_counter()
    publisher = model.run_streams([records, [], []], [(0, model.start_of_day(0))])
    frames = publisher.frames("A0")
    elapsed = time.perf_counter() - start
    assert {decision.result for decision in publisher.decisions[0]} == {"accepted"}
    assert len(frames) == len(publisher.payloads[0]) > 6000
    assert elapsed < 10.0, elapsed


# ============================================================================
# Case files
# ============================================================================

def test_case_file_round_trip(tmp_path):
    case = {"steps": [
        {"op": "start_of_day", "channel": 0},
        {"channel": 0, "record": {"action": 0, "side": 0, "eom": 1, "level": 0, "instrument": 3,
                                  "price": 100, "size": 5, "iseq": 1, "cseq": 10}},
        {"channel": 0, "record": {"action": 0, "side": 1, "eom": 1, "level": 0, "instrument": 3,
                                  "price": 99, "size": 5, "iseq": 2, "cseq": 11}},
        {"op": "resync", "channel": 0, "instrument": 3, "bids": [[100, 5]], "asks": [], "seq": 2},
    ]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    model.main([str(path), str(tmp_path / "out")])

    decisions = (tmp_path / "out" / "decisions.txt").read_text().split("\n")
    assert decisions[:2] == ["0 0 accepted 0", "0 1 rejected 3"]
    rejects = (tmp_path / "out" / "rejects.hex").read_text().split()
    assert len(rejects) == 1 and rejects[0].startswith("000303")
    lines = (tmp_path / "out" / "frames_A0.hex").read_text().split()
    assert sum(line[0] == "1" or line[0] == "3" for line in lines) == COPIES + 4
    assert lines[0] == "155" and lines[7] == "0d5"
