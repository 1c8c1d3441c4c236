# ============================================================================
# trade_cases.py : top-level cases of trade records
# ============================================================================

from .stimulus import (ABSENT, ACCEPTED, ASK, BID, CHANGE, CHANNELS, DELETE, DROPPED, NEW,
                       REJECTED, SEQ_GAP, TRADE, TRADE_PRICE, TRADE_SIZE, WORST_FILL_MAX,
                       WORST_REFILL_MIN, WORST_SIZE_MIN, ZERO_SIZE, Case)

TRADE_REJECTS = (ZERO_SIZE, ABSENT, TRADE_PRICE, TRADE_SIZE, SEQ_GAP)
LARGEST_ENTRIES = 64


def opening(case):
    for channel in range(CHANNELS):
        case.start_of_day(channel)


def expect(outcomes, results):
    """Stop the build when the shadow book decides otherwise than the case intends."""
    got = [outcome.result for outcome in outcomes]
    assert got == list(results), (got, list(results))
    return outcomes


def ladder(engine, number, depth, bid=5000, ask=5010, step=10, size=1000):
    """New records that fill depth levels a side, each side from level 1 outward."""
    records = [engine.record(number, NEW, BID, level, bid - step * level, size + level)
               for level in range(depth)]
    records += [engine.record(number, NEW, ASK, level, ask + step * level, size + 100 + level)
                for level in range(depth)]
    return records


# ============================================================================
# Levels and fills
# ============================================================================

def build_trade_levels(seed):
    case = Case("trade_levels",
                "trades at levels 1, 8 and 16 of both sides, partial fills and fills that"
                " remove a level", seed)
    opening(case)
    engine = case.engines[0]
    number = 60

    # full book, then partial fills
    case.message(0, ladder(engine, number, 16))
    fills = [case.trade(0, number, side, index) for side in (BID, ASK) for index in (0, 7, 15)]
    expect(case.message(0, fills), [ACCEPTED] * len(fills))

    # whole-level fills: level 1 and a middle level move the outer levels in
    records = [case.trade(0, number, BID, 0, "all"), case.trade(0, number, BID, 0),
               case.trade(0, number, ASK, 7, "all"), case.trade(0, number, ASK, 7),
               case.trade(0, number, BID, 14, "all"), case.trade(0, number, ASK, 14, "all")]
    expect(case.message(0, records), [ACCEPTED] * len(records))

    # refill to 16 levels, then take level 16 whole on both sides
    rows = engine.book(number)
    expect(case.message(0, refill(engine, number, 16)), [ACCEPTED] * 4)
    assert len(rows[BID]) == 16 and len(rows[ASK]) == 16
    records = [case.trade(0, number, BID, 15, "all"), case.trade(0, number, ASK, 15, "all"),
               case.trade(0, number, BID, 14)]
    expect(case.message(0, records), [ACCEPTED] * len(records))

    # a trade ends a message, and a trade alone is a message
    expect(case.message(0, [engine.valid(number), case.trade(0, number, ASK, 2)]), [ACCEPTED] * 2)
    expect(case.message(0, [case.trade(0, number, BID, 1, "all")]), [ACCEPTED])

    # the whole of one side traded away from level 1
    side = engine.book(number)[ASK]
    records = [case.trade(0, number, ASK, 0, "all") for _ in range(len(side))]
    expect(case.message(0, records), [ACCEPTED] * len(records))
    assert not engine.book(number)[ASK]

    # trades beside other traffic on a second channel
    pool = [70, 71]
    case.message(1, ladder(case.engines[1], 70, 4) + ladder(case.engines[1], 71, 4, 900, 910))
    for _ in range(4):
        case.random_message(1, pool, 8, trade_share=0.5)
    return case


# ============================================================================
# Back-to-back records on one instrument
# ============================================================================

def follower(case, channel, number, action, side, index):
    """A valid record of action on side, at index where the book allows it."""
    engine = case.engines[channel]
    rows = engine.book(number)
    if action == TRADE:
        index = index if index < len(rows[side]) else 0
        return case.trade(channel, number, side, index)
    if action == DELETE:
        index = index if index < len(rows[side]) else 0
        price, size = rows[side][index]
        return engine.record(number, DELETE, side, index, price, size)
    options = [option[2] for option in engine.choices(number, (side,)) if option[0] == action]
    index = index if index in options else options[0]
    return engine.inside(number, action, side, index, engine.size())


def refill(engine, number, depth):
    """New records beyond the outer level of each side up to depth levels."""
    rows = engine.book(number)
    records = []
    for side, step in ((BID, -10), (ASK, 10)):
        while len(rows[side]) < depth:
            price = rows[side][-1][0] + step if rows[side] else engine.centre[number] + step
            records.append(engine.record(number, NEW, side, len(rows[side]), price, 500))
    return records or [engine.valid(number)]


def pair_chain(case, channel, number):
    """Records in which a trade follows a new, a change, a delete and a trade,
    and each of them follows a trade, on the same and on the opposite side."""
    records = []
    side = BID
    for action in (NEW, CHANGE, DELETE, TRADE):
        for same in (True, False):
            first = follower(case, channel, number, action, side, case.rng.randrange(3))
            records.append(first)
            side = first["side"] if same else 1 - first["side"]
            index = first["level"] if same else 0
            trade = follower(case, channel, number, TRADE, side, index)
            records.append(trade)
            side = trade["side"] if same else 1 - trade["side"]
            index = trade["level"] if same else 0
            records.append(follower(case, channel, number, action, side, index))

    # a whole-level fill, then records on the level that moved in
    for action in (TRADE, CHANGE, NEW):
        records.append(case.trade(channel, number, side, 0, "all"))
        records.append(follower(case, channel, number, action, side, 0))
    return records


def build_trade_forwarding(seed):
    case = Case("trade_forwarding",
                "trades after a new, a change, a delete and a trade on one instrument and each"
                " of them after a trade, back to back", seed)
    opening(case)

    # one engine message at the full link rate, three times over
    engine = case.engines[0]
    number = 90
    case.message(0, ladder(engine, number, 12))
    for _ in range(3):
        records = pair_chain(case, 0, number)
        expect(case.message(0, records), [ACCEPTED] * len(records))
        case.message(0, refill(engine, number, 12))

    # The same chain behind a released start of day, so the records wait in
    # the record FIFO and then issue in consecutive slots.
    number = 95
    case.message(1, ladder(case.engines[1], number, 4))
    case.start_of_day(1, release=True)
    records = ladder(case.engines[1], number, 8) + pair_chain(case, 1, number)
    case.note(1, len(case.records[1]), "start_of_day_wait", count=len(records))
    expect(case.message(1, records), [ACCEPTED] * len(records))
    case.random_message(1, [number], 8, trade_share=0.5)
    return case


# ============================================================================
# Rejected trades
# ============================================================================

def reject_then_follow(case, channel, number, reason, side, index, filler):
    """A rejected trade with a record of its instrument right behind it, which
    must be dropped without a second reject."""
    engine = case.engines[channel]
    bad = case.bad_trade(channel, number, reason, side, index)
    first = len(case.records[channel]) + 1
    case.note(channel, first, "reject", reason=reason, detail="trade", instrument=number)
    case.note(channel, first + 1, "quarantined", instrument=number)
    outcomes = case.message(channel, [engine.valid(filler), bad, engine.valid(number)])
    expect(outcomes, [ACCEPTED, REJECTED, DROPPED])
    assert outcomes[1].reason == reason, (reason, outcomes[1])


def build_trade_rejects(seed):
    case = Case("trade_rejects",
                "each trade reject followed by a dropped record and a snapshot of the instrument",
                seed)
    opening(case)

    # bid side and level 1 on channel 0, ask side and deeper levels on channel 2
    for channel, side, index, base in ((0, BID, 0, 100), (2, ASK, 2, 110)):
        engine = case.engines[channel]
        numbers = [base + offset for offset in range(len(TRADE_REJECTS))]
        filler = base + len(TRADE_REJECTS)
        records = []
        for number in numbers + [filler]:
            records += ladder(engine, number, 4, 2000 + number, 2010 + number, 1, 50)
        case.message(channel, records[:32])
        case.message(channel, records[32:])
        for number, reason in zip(numbers, TRADE_REJECTS):
            level = len(engine.book(number)[side]) if reason == ABSENT else index
            reject_then_follow(case, channel, number, reason, side, level, filler)

        # later records of every rejected instrument, the last closing its message
        records = [engine.valid(number) for number in numbers]
        outcomes = case.message(channel, [engine.valid(filler)] + records)
        expect(outcomes, [ACCEPTED] + [DROPPED] * len(numbers))
        records = [case.trade(channel, number, side, 0) for number in numbers]
        expect(case.message(channel, records), [DROPPED] * len(numbers))

    # bid level 1 at 100 x 10 and sequence 41, then a trade at 101
    engine = case.engines[1]
    number = 200
    engine.book(number)
    engine.rows[number] = [[(100, 10)], [(110, 10)]]
    case.set_sequence(1, number, 41)
    bad = case.bad_trade(1, number, TRADE_PRICE, BID, 0)
    assert (bad["price"], bad["iseq"]) == (101, 42), bad
    case.note(1, len(case.records[1]), "reject", reason=TRADE_PRICE, detail="trade",
              instrument=number)
    expect(case.message(1, [bad]), [REJECTED])
    follow = engine.valid(number)
    assert follow["iseq"] == 43, follow
    expect(case.message(1, [follow]), [DROPPED])
    return case


# ============================================================================
# Quarantine, resync, start of day and channel reset
# ============================================================================

def build_trade_quarantine(seed):
    case = Case("trade_quarantine",
                "trades of a quarantined and a resynced instrument, after a start of day and"
                " after a channel reset", seed)
    opening(case)

    # quarantine, a refused resync, then in-flight trades at or below S
    engine = case.engines[0]
    number = 120
    case.message(0, ladder(engine, number, 5))
    expect(case.message(0, [case.trade(0, number, BID, 0), case.trade(0, number, ASK, 1)]),
           [ACCEPTED] * 2)
    case.inject_trade(0, number, TRADE_SIZE, ASK, 0)
    stale = case.host_copy(0, number)
    records = [case.trade(0, number, BID, 0), case.trade(0, number, ASK, 0, "all")]
    expect(case.message(0, records), [DROPPED] * 2)
    case.resync(0, number, copy=stale, expect=False)
    in_flight = [case.trade(0, number, BID, 1), case.trade(0, number, BID, 0, "all")]
    case.resync(0, number, expect=True)
    records = in_flight + [case.trade(0, number, ASK, 0), case.trade(0, number, BID, 0)]
    expect(case.message(0, records), [DROPPED, DROPPED, ACCEPTED, ACCEPTED])
    expect(case.message(0, [engine.valid(number), case.trade(0, number, ASK, 1, "all")]),
           [ACCEPTED] * 2)

    # a start of day in mid-traffic, then fills from sequence 1
    engine = case.engines[1]
    number = 130
    case.message(1, ladder(engine, number, 4))
    case.message(1, [case.trade(1, number, BID, 0), case.trade(1, number, ASK, 0, "all")])
    case.start_of_day(1)
    case.message(1, ladder(engine, number, 3, 700, 720))
    assert case.records[1][-1]["iseq"] == 6
    records = [case.trade(1, number, BID, 0), case.trade(1, number, ASK, 2, "all"),
               case.trade(1, number, BID, 0, "all")]
    expect(case.message(1, records), [ACCEPTED] * 3)

    # a channel reset: trades dropped until each instrument is resynced
    engine = case.engines[2]
    pool = [140, 141]
    case.message(2, ladder(engine, pool[0], 4) + ladder(engine, pool[1], 4, 300, 310))
    case.message(2, [case.trade(2, pool[0], BID, 1), case.trade(2, pool[1], ASK, 0, "all")])
    case.channel_reset(2, wait="published")
    records = [case.trade(2, pool[0], ASK, 0), case.trade(2, pool[1], BID, 0)]
    expect(case.message(2, records), [DROPPED] * 2)
    for number in pool:
        case.resync(2, number, expect=True)
    records = [case.trade(2, number, side, 0) for number in pool for side in (BID, ASK)]
    expect(case.message(2, records), [ACCEPTED] * len(records))
    return case


# ============================================================================
# Largest datagram
# ============================================================================

def largest_message(case, channel, instruments, count=LARGEST_ENTRIES):
    """count records alternating trade and change from a trade, each on the
    instrument after the one before, so that every entry carries five-byte
    price delta, size and sequence fields."""
    engine = case.engines[channel]
    records = []
    for position in range(count):
        number = instruments[position % len(instruments)]
        rows = engine.book(number)
        sizes = {level: rows[level[0]][level[1]][1] for level in engine.occupied(number)}
        if position % 2 == 0:
            side, index = max(sizes, key=sizes.get)
            fill = case.rng.randint(WORST_SIZE_MIN, min(WORST_FILL_MAX, sizes[side, index] - 1))
            records.append(case.trade(channel, number, side, index, fill))
        else:
            side, index = min(sizes, key=sizes.get)
            records.append(engine.record(number, CHANGE, side, index, rows[side][index][0],
                                         case.rng.randrange(WORST_REFILL_MIN, 1 << 32)))
    return records


def build_trade_largest(seed):
    case = Case("trade_largest",
                "a 64-entry datagram alternating Trade and BookUpdate at the largest payload",
                seed)
    opening(case)
    instruments = [200, 201, 202, 203]
    case.prepare_worst(0, instruments)
    case.worst_message(0, instruments)
    records = largest_message(case, 0, instruments)
    expect(case.message(0, records), [ACCEPTED] * LARGEST_ENTRIES)
    case.worst_message(0, instruments)
    return case


def trade_builders(seed):
    """Builders of the trade cases, appended to the standard cases."""
    return [
        lambda: build_trade_levels(seed + 20),
        lambda: build_trade_forwarding(seed + 21),
        lambda: build_trade_rejects(seed + 22),
        lambda: build_trade_quarantine(seed + 23),
        lambda: build_trade_largest(seed + 24),
    ]
