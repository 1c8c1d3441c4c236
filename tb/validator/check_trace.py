#!/usr/bin/env python3
# ============================================================================
# check_trace.py : replay a validator trace through the reference book
# ============================================================================
"""Usage: check_trace.py TRACE

The trace holds the operations in issue order (R record, H host write, S
snapshot, D start of day, X reset) and what the validator sent (E event,
J reject-log entry, Y host reply, T snapshot contents). Every output must
equal the reference model's, in order.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from mdp.book import Book, Event, Reject  # noqa: E402
from mdp.record import Record  # noqa: E402

CHANNEL = 1


def main(path):
    book = Book(CHANNEL)
    events, rejects, replies, snapshots = [], [], [], []
    counts = {"E": 0, "J": 0, "Y": 0, "T": 0}
    errors = 0

    def expect(queue, got, kind, line_number):
        nonlocal errors
        counts[kind] += 1
        if not queue:
            errors += 1
            print("line %d: unexpected %s %s" % (line_number, kind, got))
            return
        want = queue.pop(0)
        if want != got:
            errors += 1
            if errors <= 20:
                print("line %d: %s %s, expected %s" % (line_number, kind, got, want))

    lines = pathlib.Path(path).read_text().splitlines()
    if not lines:
        sys.exit("check_trace: empty trace")
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split()
        values = [int(field) for field in fields]
        if kind == "X":
            events += book.reset()
        elif kind == "D":
            events += book.start_of_day()
        elif kind == "R":
            record = Record(*values)
            _, new_events, reject = book.apply(record)
            events += new_events
            if reject is not None:
                rejects.append(reject)
        elif kind == "H":
            instrument, seq, levels = values[0], values[1], values[2:]
            pairs = [(levels[2 * i], levels[2 * i + 1]) for i in range(32)]
            bids = [pair for pair in pairs[:16] if pair[1]]
            asks = [pair for pair in pairs[16:] if pair[1]]
            if [pair for pair in pairs[:16] if pair[1]] != pairs[:len(bids)] or \
               [pair for pair in pairs[16:] if pair[1]] != pairs[16:16 + len(asks)]:
                sys.exit("line %d: host rows with gaps are outside the reference model" % number)
            reply, new_events = book.resync(instrument, bids, asks, seq)
            replies.append((int(reply.accepted), int(reply.dropped_valid), reply.highest_dropped))
            events += new_events
        elif kind == "S":
            state = book.snapshot(values[0])
            levels = []
            for side in (state.bids, state.asks):
                levels += list(side) + [(0, 0)] * (16 - len(side))
            snapshots.append((state.instrument, state.status, state.iseq, state.cseq, levels))
        elif kind == "E":
            expect(events, Event(*values), "E", number)
        elif kind == "J":
            expect(rejects, Reject(*values), "J", number)
        elif kind == "Y":
            expect(replies, tuple(values), "Y", number)
        elif kind == "T":
            levels = [(values[4 + 2 * i], values[5 + 2 * i]) for i in range(32)]
            expect(snapshots, (values[0], values[1], values[2], values[3], levels), "T", number)
        else:
            sys.exit("line %d: unknown trace line %r" % (number, line))

    owed = len(events) + len(rejects) + len(replies) + len(snapshots)
    if owed:
        errors += 1
        print("reference outputs never seen: %d" % owed)
    print("trace: %d events, %d reject entries, %d host replies, %d snapshots compared"
          % (counts["E"], counts["J"], counts["Y"], counts["T"]))
    if errors or not counts["E"]:
        print("trace check FAILED with %d differences" % errors)
        return 1
    print("trace check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
