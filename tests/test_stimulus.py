# ============================================================================
# test_stimulus.py : stimulus shadow book and injections
# ============================================================================

import pytest

from mdp import stimulus
from mdp.decoder import record_fields
from mdp.stimulus import (ABSENT, ACCEPTED, ASK, BID, CHANGE, CROSSED, DELETE,
                          DROPPED, NEW, ORDER, QUARANTINED, REJECTED, RESYNCED, SEQ_GAP,
                          TRADE, TRADE_SIZE, ZERO_SIZE, Case, ShadowBook)


def rec(action, side, level, price, size, iseq, instrument=9, eom=0, cseq=0):
    """Record dictionary with the level given as 1..16."""
    return {"action": action, "side": side, "eom": eom, "level": level - 1,
            "instrument": instrument, "price": price, "size": size, "iseq": iseq, "cseq": cseq}


class Feeder:
    def __init__(self):
        self.book = ShadowBook(0, power_on=False)
        self.iseq = 0

    def send(self, action, side, level, price, size, iseq=None, eom=0):
        self.iseq = self.iseq + 1 if iseq is None else iseq
        return self.book.apply(rec(action, side, level, price, size, self.iseq, eom=eom))

    def rows(self):
        state = self.book.instruments[9]
        return state.bids, state.asks


def ladder():
    """Bids 100, 99, 98 and asks 102, 103."""
    feeder = Feeder()
    for action, side, level, price in ((NEW, BID, 1, 100), (NEW, BID, 2, 99), (NEW, BID, 3, 98),
                                       (NEW, ASK, 1, 102), (NEW, ASK, 2, 103)):
        assert feeder.send(action, side, level, price, 10).result == ACCEPTED
    return feeder


# ============================================================================
# Hand-made sequences
# ============================================================================

def test_new_change_delete_move_levels():
    feeder = ladder()
    assert feeder.send(NEW, BID, 2, 99, 1).reason == ORDER
    feeder = ladder()
    assert feeder.send(NEW, BID, 1, 101, 5).result == ACCEPTED
    assert feeder.rows()[0] == [(101, 5), (100, 10), (99, 10), (98, 10)]
    assert feeder.send(DELETE, BID, 2, 0, 0).result == ACCEPTED
    assert feeder.rows()[0] == [(101, 5), (99, 10), (98, 10)]
    assert feeder.send(CHANGE, ASK, 2, 104, 7).result == ACCEPTED
    assert feeder.rows()[1] == [(102, 10), (104, 7)]
    assert feeder.send(NEW, BID, 4, 97, 3).result == ACCEPTED
    assert feeder.book.instruments[9].iseq == 9


def test_full_side_drops_level_16():
    feeder = Feeder()
    for level in range(1, 17):
        feeder.send(NEW, BID, level, 1000 - 10 * level, level)
    assert feeder.send(NEW, BID, 1, 1000, 99).result == ACCEPTED
    bids = feeder.rows()[0]
    assert len(bids) == 16 and bids[-1] == (850, 15)
    assert feeder.send(NEW, BID, 16, 855, 1).result == ACCEPTED
    assert feeder.rows()[0][-2:] == [(860, 14), (855, 1)]
    assert feeder.send(NEW, BID, 16, 850, 1).reason == ORDER


@pytest.mark.parametrize("action, side, level, price, size, iseq, reason", [
    (CHANGE, BID, 1, 101, 5, 7, SEQ_GAP),
    (CHANGE, BID, 1, 101, 5, 5, SEQ_GAP),
    (TRADE, BID, 1, 100, 0, 6, ZERO_SIZE),
    (TRADE, BID, 1, 100, 5, 8, SEQ_GAP),
    (NEW, BID, 1, 101, 0, 6, ZERO_SIZE),
    (CHANGE, ASK, 1, 102, 0, 6, ZERO_SIZE),
    (CHANGE, ASK, 3, 104, 5, 6, ABSENT),
    (DELETE, BID, 4, 0, 0, 6, ABSENT),
    (NEW, BID, 5, 90, 5, 6, ORDER),
    (NEW, ASK, 4, 110, 5, 6, ORDER),
    (NEW, BID, 2, 100, 5, 6, ORDER),
    (NEW, BID, 2, 98, 5, 6, ORDER),
    (CHANGE, BID, 2, 98, 5, 6, ORDER),
    (CHANGE, ASK, 1, 103, 5, 6, ORDER),
    (NEW, BID, 1, 102, 5, 6, CROSSED),
    (NEW, ASK, 2, 102, 5, 6, ORDER),
    (CHANGE, BID, 1, 104, 5, 6, CROSSED),
    (NEW, ASK, 1, 100, 5, 6, CROSSED),
    (CHANGE, ASK, 1, 100, 5, 6, CROSSED),
    (CHANGE, BID, 1, 102, 5, 6, CROSSED),
])
def test_each_check(action, side, level, price, size, iseq, reason):
    feeder = ladder()
    before = feeder.rows()
    outcome = feeder.send(action, side, level, price, size, iseq=iseq, eom=1)
    assert (outcome.result, outcome.reason) == (REJECTED, reason)
    assert outcome.events == [("status", 9, QUARANTINED, reason, 5, 1)]
    assert feeder.rows() == before and feeder.book.instruments[9].iseq == 5


def test_delete_ignores_price_and_size():
    feeder = ladder()
    assert feeder.send(DELETE, ASK, 1, 0xFFFFFFFF, 0).result == ACCEPTED
    assert feeder.rows()[1] == [(103, 10)]


def test_quarantine_drops_and_highest():
    feeder = ladder()
    feeder.send(CHANGE, BID, 1, 100, 0)
    assert feeder.send(CHANGE, BID, 1, 100, 5, iseq=9).result == DROPPED
    assert feeder.send(CHANGE, BID, 1, 100, 5, iseq=8, eom=1).events == [("close",)]
    state = feeder.book.instruments[9]
    assert state.dropped and state.highest == 9
    accepted, highest, _ = feeder.book.resync(9, [(50, 1)], [], 8)
    assert (accepted, highest) == (False, 9)
    accepted, highest, events = feeder.book.resync(9, [(50, 1)], [(60, 2)], 9)
    assert (accepted, highest) == (True, 9)
    assert events == [("status", 9, RESYNCED, 0, 9, 0), ("update", 9, NEW, BID, 0, 50, 1, 9, 0),
                      ("update", 9, NEW, ASK, 0, 60, 2, 9, 1)]
    assert feeder.send(CHANGE, BID, 1, 51, 1, iseq=9).result == DROPPED
    assert feeder.book.instruments[9].status == RESYNCED
    assert feeder.send(CHANGE, BID, 1, 51, 1, iseq=11).reason == SEQ_GAP
    assert feeder.book.instruments[9].status == QUARANTINED


def test_resync_then_next_record_returns_to_good():
    feeder = ladder()
    feeder.book.resync(9, [], [], 20)
    assert feeder.send(NEW, ASK, 1, 7, 1, iseq=21).result == ACCEPTED
    assert feeder.book.instruments[9].status == 0


def test_sequences_across_the_wrap():
    book = ShadowBook(0, power_on=False)
    assert book.resync(9, [], [], 0xFFFFFFFE)[0]
    assert book.apply(rec(NEW, BID, 1, 10, 1, 0xFFFFFFFE)).result == DROPPED
    assert book.apply(rec(NEW, BID, 1, 10, 1, 0xFFFFFFFF)).result == ACCEPTED
    assert book.apply(rec(NEW, BID, 1, 11, 1, 0)).result == ACCEPTED
    book.apply(rec(NEW, BID, 1, 12, 0, 1))
    for iseq in (2, 0xFFFFFFFF, 3):
        book.apply(rec(NEW, BID, 1, 12, 1, iseq))
    assert book.instruments[9].highest == 3
    assert book.resync(9, [], [], 0xFFFFFFF0)[:2] == (False, 3)
    assert book.resync(9, [], [], 3)[:2] == (True, 3)
    assert stimulus.seq_above(0, 0xFFFFFFFF) and not stimulus.seq_above(0xFFFFFFFF, 0)
    assert stimulus.seq_above(0x7FFFFFFF, 0) and not stimulus.seq_above(0x80000000, 0)


def test_power_on_reset_and_start_of_day():
    book = ShadowBook(0)
    assert all(state.status == QUARANTINED for state in book.instruments)
    assert book.apply(rec(NEW, BID, 1, 10, 1, 1)).result == DROPPED
    book.start_of_day()
    assert book.apply(rec(NEW, BID, 1, 10, 1, 1)).result == ACCEPTED
    assert book.reset() == [("status", 0, 3, 7, 0, 1)]
    assert book.instruments[9].bids == [(10, 1)]
    assert not book.instruments[9].dropped


def test_datagram_boundaries():
    counter = stimulus.EntryCounter()
    update = ("update", 1, NEW, BID, 0, 5, 1, 1, 0)
    counter.push([update] * 63 + [("close",)])
    assert counter.closed == 1 and counter.open == 0
    counter.push([("close",)])
    assert counter.closed == 1
    counter.push([update] * 70)
    assert counter.closed == 2 and counter.open == 6
    counter.push([update[:-1] + (1,)])
    assert counter.closed == 3 and len(counter.datagrams[-1]) == 7


# ============================================================================
# Injections
# ============================================================================

VARIANTS = [(SEQ_GAP, "skip"), (SEQ_GAP, "repeat"), (TRADE_SIZE, "trade"), (ZERO_SIZE, "new"),
            (ZERO_SIZE, "change"), (ABSENT, "change"), (ABSENT, "delete"),
            (ORDER, "new_beyond_empty"), (ORDER, "new_out_of_order"),
            (ORDER, "change_out_of_order"), (CROSSED, "new_ask"), (CROSSED, "change_ask")]


@pytest.mark.parametrize("reason, detail", VARIANTS)
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_injection_gives_its_reject(reason, detail, seed):
    case = Case("probe", "", seed)
    case.start_of_day(0)
    for _ in range(4):
        case.message(0, [case.engines[0].valid(4, sides=(side,)) for side in (BID, ASK, BID, ASK)])
    rows = case.engines[0].book(4)
    if len(rows[BID]) < 2:
        case.message(0, [case.engines[0].inside(4, NEW, BID, len(rows[BID]), 1)])
    record = case.bad_record(0, 4, reason, detail)
    outcome = case.message(0, [record])[0]
    assert (outcome.result, outcome.reason) == (REJECTED, reason)


def test_injection_check_fails_on_a_wrong_claim():
    case = Case("probe", "", 1)
    case.start_of_day(0)
    case.message(0, [case.engines[0].valid(4) for _ in range(3)])
    case.bad_record = lambda channel, number, reason, detail: case.engines[0].valid(number)
    with pytest.raises(AssertionError):
        case.inject(0, 4, ZERO_SIZE, "new")


def test_case_records_are_consistent():
    for case in stimulus.standard_cases(1):
        for channel in range(3):
            records = case.records[channel]
            for index, record in enumerate(records):
                fields = record_fields(bytes.fromhex(record["frame"]))
                assert fields == {key: record[key] for key in stimulus.RECORD_FIELDS}
                assert record["cseq"] == (case.first_cseq[channel] + index) & stimulus.CSEQ_MASK
            covered = [index for first, last in case.messages[channel]
                       for index in range(first, last + 1)]
            assert covered == list(range(len(records)))
            for first, last in case.messages[channel]:
                assert [records[i]["eom"] for i in range(first, last + 1)] == \
                    [0] * (last - first) + [1]
                assert last - first < 64
        for injection in case.injections:
            if injection["kind"] == "reject":
                decision = case.decisions[injection["channel"]][injection["index"]]
                assert decision == {"result": REJECTED, "reason": injection["reason"]}
            if injection["kind"] in ("quarantined", "in_flight"):
                assert case.decisions[injection["channel"]][injection["index"]]["result"] == DROPPED


def test_every_reason_in_the_reject_case():
    case = {c.name: c for c in stimulus.standard_cases(1)}["rejects_each_reason"]
    reasons = {item["reason"] for item in case.decisions[0] if item["result"] == REJECTED}
    assert reasons == {ABSENT, ORDER, CROSSED, ZERO_SIZE, SEQ_GAP, TRADE_SIZE}
    replies = [operation["expect"]["accepted"] for operation in case.operations
               if operation["op"] == "resync"]
    assert replies and all(replies)


def test_wrap_case_has_refusals_and_drops():
    case = {c.name: c for c in stimulus.standard_cases(1)}["resync_wrap"]
    expects = [(operation["seq"], operation["expect"]["accepted"],
                operation["expect"]["highest_dropped"])
               for operation in case.operations if operation["op"] == "resync"]
    assert (0xFFFFFFFE, False, 1) in expects
    assert (1, True, 1) in expects
    assert any(not accepted and seq == 0xFFFFFFFF for seq, accepted, _ in expects)
    in_flight = [item["index"] for item in case.injections if item["kind"] == "in_flight"]
    assert [case.records[0][index]["iseq"] for index in in_flight] == [0xFFFFFFFE, 0xFFFFFFFF]
    assert case.decisions[0][in_flight[-1] + 1]["result"] == ACCEPTED
    assert case.records[0][in_flight[-1] + 1]["iseq"] == 0


def test_held_case_fills_past_the_credit():
    case = {c.name: c for c in stimulus.standard_cases(1)}["held_validator"]
    sizes = [last - first + 1 for first, last in case.messages[0]]
    assert set(sizes) == {stimulus.HELD_RECORDS} and sum(sizes) > 2 * 128
    assert all(item["result"] == ACCEPTED for item in case.decisions[0])
    assert any(record["action"] == TRADE for record in case.records[0])


@pytest.mark.parametrize("name", ["channel_reset", "core_reset", "word_reset", "tx_reset"])
def test_reset_cases_carry_trades_around_the_reset(name):
    case = {c.name: c for c in stimulus.standard_cases(1)}[name]
    events = [item for item in case.injections if item["kind"] in ("word_reset", "tx_reset")]
    resets = [operation for operation in case.operations
              if operation["op"] in ("channel_reset", "core_reset")]
    places = [(item["channel"], item["index"]) for item in events]
    for operation in resets:
        for channel in ([operation["channel"]] if operation["op"] == "channel_reset"
                        else range(stimulus.CHANNELS)):
            places.append((channel, operation["before"] if operation["op"] == "channel_reset"
                           else operation["before_all"][channel]))
    assert places
    for channel, index in places:
        records = case.records[channel]
        before = [record["action"] for record in records[max(0, index - 8):index]]
        after = [record["action"] for record in records[index:index + 16]]
        assert TRADE in before or TRADE in after, (name, channel, index)
    accepted = [record for record, item in zip(case.records[places[0][0]],
                                               case.decisions[places[0][0]])
                if record["action"] == TRADE and item["result"] == ACCEPTED]
    assert accepted


# ============================================================================
# Restart cases
# ============================================================================

RESTART_CASES = {case.name: case for case in stimulus.standard_cases(1)
                 if case.name in ("restart_within_copy_window", "tx_reset_in_flush",
                                  "lowered_resync_after_snapshot", "late_join_lowered_resync",
                                  "tx_reset_snapshots_queued", "core_reset_snapshot_mark",
                                  "power_reset_restart")}


def test_every_restart_case_is_built():
    assert len(RESTART_CASES) == 7


def test_power_reset_counts_the_restart_copies():
    case = RESTART_CASES["power_reset_restart"]
    [power] = [op for op in case.operations if op["op"] == "power_reset"]
    assert power["before_all"] == [24, 24, 24]
    for channel in range(3):
        datagrams = case.run.counters[channel].datagrams
        restarts = [index for index, datagram in enumerate(datagrams)
                    if datagram == [{"Instrument": 0, "Status": stimulus.ALL_QUARANTINED,
                                     "Reason": stimulus.CHANNEL, "InstrumentSeq": 0}]]
        # 17 at power-on and 17 after the power reset in mid-traffic
        assert len(restarts) == 2 * stimulus.RESTART_COPIES


def test_second_restart_within_the_copy_window():
    case = RESTART_CASES["restart_within_copy_window"]
    datagrams = case.run.counters[1].datagrams
    restarts = [index for index, datagram in enumerate(datagrams)
                if len(datagram) == 1 and datagram[0]["Status"] == stimulus.ALL_QUARANTINED]
    spacing = restarts[-1] - restarts[-2]
    assert 2 <= spacing <= 8


def test_flush_case_sends_largest_64_record_messages():
    case = RESTART_CASES["tx_reset_in_flush"]
    [reset] = [op for op in case.operations if op["op"] == "channel_reset"]
    assert reset["in_flush"] == 2
    long = [first for first, last in case.messages[0] if last - first + 1 == 64]
    assert len(long) == 8 and long[-1] + 64 == reset["before"]


def test_lowered_resyncs():
    case = RESTART_CASES["lowered_resync_after_snapshot"]
    [resync] = [op for op in case.operations if op["op"] == "resync" and "after_capture" in op]
    previous = max(record["iseq"] for record in case.records[0][:resync["before"]]
                   if record["instrument"] == resync["instrument"])
    assert resync["expect"]["accepted"] and resync["seq"] < previous
    case = RESTART_CASES["late_join_lowered_resync"]
    [join] = [item for item in case.injections if item["kind"] == "late_join"]
    assert case.records[1][join["index"]]["iseq"] == 51
    [resync] = [op for op in case.operations if op["op"] == "resync"]
    assert resync["seq"] == 40 and resync["expect"]["accepted"]


PLACED_CASES = {case.name: case for case in stimulus.standard_cases(1)
                if case.name in ("core_reset_mark_discard", "channel_reset_in_copies",
                                 "transmit_reset_in_copies")}


def test_resets_placed_among_the_restart_datagrams():
    case = PLACED_CASES["core_reset_mark_discard"]
    marks = [op for op in case.operations if op["op"] == "transmit_reset"]
    assert [op["mark"] for op in marks] == ["walk", "wire"]
    for op in marks:
        before = case.operations[case.operations.index(op) - 1]
        assert before["op"] == "core_reset" and before["before_all"][0] == op["before"]

    # the channel reset's restart datagram takes the copies left, no number of its own
    case = PLACED_CASES["channel_reset_in_copies"]
    [reset] = [op for op in case.operations if op["op"] == "channel_reset"]
    assert 8 < reset["copies"] < stimulus.RESTART_COPIES and reset["before"] == 0
    datagrams = case.run.counters[1].datagrams
    restart = [{"Instrument": 0, "Status": stimulus.ALL_QUARANTINED, "Reason": stimulus.CHANNEL,
                "InstrumentSeq": 0}]
    assert datagrams[:stimulus.RESTART_COPIES] == [restart] * stimulus.RESTART_COPIES
    assert datagrams[stimulus.RESTART_COPIES] != restart

    case = PLACED_CASES["transmit_reset_in_copies"]
    [reset] = [op for op in case.operations if op["op"] == "transmit_reset"]
    assert 8 < reset["copies"] < stimulus.RESTART_COPIES
    assert stimulus.model_placement(reset) == {"copies": reset["copies"], "retired": True}


def test_held_transmit_reset_changes_no_book():
    case = RESTART_CASES["tx_reset_snapshots_queued"]
    [hold] = [op for op in case.operations if op["op"] == "transmit_reset"]
    assert hold["hold_ns"] > 30_794 and hold["queued"] >= 4
    assert {decision["result"] for decision in case.decisions[0]} == {ACCEPTED}
