# ============================================================================
# test_member_mutants.py : decoder rule mutants that member tests must catch
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass
from xml.etree import ElementTree

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests")
DECODER = os.path.join(ROOT, "mdp", "member.py")


@dataclass(frozen=True)
class Mutant:
    name: str
    rule: str
    substitutions: tuple
    tests: tuple


# ============================================================================
# Mutants
# ============================================================================

FLUSH_CAPTURES = "test_member_restart.py::test_transmit_reset_during_a_flush_from_captures"
BATCH_FIRST = ("test_member_restart.py::"
               "test_batch_older_than_a_snapshot_ends_at_the_snapshot_book[batch_first]")
RESTART_AFTER_GAP = "test_member_restart.py::test_restart_datagram_after_a_gap"
AMONG_OTHERS = ("test_member_restart.py::"
                "test_all_quarantined_entry_with_other_entries_is_not_a_restart_datagram")
UNDER_EXPECTED = "test_member_restart.py::test_restart_content_under_the_expected_number_is_taken"
WINDOW_AFTER_GAP = "test_member_restart.py::test_snapshot_window_on_both_sides_of_w[gap]"
LATEST_EVENT = "test_member_restart.py::test_snapshot_window_runs_from_the_latest_event"
LATE_COPY = "test_member.py::test_restart_datagram_and_its_late_copy[channel_reset]"
LATE_COPY_AFTER_WRAP = "test_member.py::test_restart_datagram_and_its_late_copy[after_wrap]"
RESENDS_AFTER_WRAP = "test_member.py::test_resends_are_copies[after_wrap]"
WINDOW_AFTER_POWER = "test_member.py::test_snapshot_window_after_a_restart[power]"
A_AND_B = "test_member.py::test_arbitration_of_a_and_b"


def verdict_test(difference, verdict):
    return "test_member_restart.py::test_verdict_by_difference[%d-%s]" % (difference, verdict)


RECOVERY_RULES = "test_member_recovery_rules.py::"


def arbitration(name):
    return "test_member_arbitration.py::" + name


def going_back_test(below, verdict):
    return "test_member_arbitration.py::test_going_back_on_a_feed_that_is_up[%d-%s]" \
        % (below, verdict)


# Each original text must start exactly one line of mdp/member.py. One that
# no longer matches fails its row, so a rewrite of the decoder shows which
# rows to carry over instead of passing them silently. A text that matches
# only inside a longer line, such as a deeper-indented copy, does not count.
# A row whose rule the specification has dropped keeps its name with a suffix
# and breaks the nearest rule that it has now, as its description says.
MUTANTS = [
    # restart rules of the released decoder
    Mutant("cut_frame_taken",
           "a frame that fails its FCS is taken when its IPv4 length fits inside it",
           (("            if not _frame_fits(data, total):\n"
             "                kind = \"damaged\"\n",
             "            if len(data) < 14 + total:\n"
             "                kind = \"damaged\"\n"),),
           (FLUSH_CAPTURES,)),
    Mutant("restart_new_at_any_number",
           "a restart datagram is new whatever its number, ahead of the copy and hold rows, "
           "so it never shows a gap",
           (("        if difference < 0 or sequence in self._hold:\n"
             "            verdict = DUPLICATE\n"
             "        elif difference == 0:\n"
             "            verdict = NEW\n",
             "        if difference == 0 or is_restart(payload):\n"
             "            verdict = NEW\n"
             "        elif difference < 0 or sequence in self._hold:\n"
             "            verdict = DUPLICATE\n"),),
           (FLUSH_CAPTURES, RESTART_AFTER_GAP, LATE_COPY)),
    Mutant("restart_gap_keeps_books",
           "a restart datagram that shows a gap makes no instrument unknown",
           (("        elif taken.verdict in (GAP, LOST_RESTART, JOIN):\n",
             "        elif taken.verdict in (GAP, LOST_RESTART, JOIN) \\\n"
             "                and not is_restart(payload):\n"),),
           (RESTART_AFTER_GAP, FLUSH_CAPTURES)),
    Mutant("batch_levels_as_updates",
           "a resync batch ends at its status entry, and its levels go to the entry rules",
           (("                state.batch = [item]\n",
             "                state.batch = [item]\n"
             "                self._complete_batch(state, time_ns)\n"),),
           (BATCH_FIRST,)),
    Mutant("batch_of_unknown_ignored",
           "a complete resync batch of an unknown instrument is not applied",
           (("        # entries held from before the batch\n",
             "        if track.state == UNKNOWN:\n"
             "            return\n"
             "\n"
             "        # entries held from before the batch\n"),),
           (BATCH_FIRST,)),
    Mutant("status_entries_first",
           "the status entries of a datagram take effect ahead of its other entries",
           (("        for entry in payload.entries:\n"
             "            if entry.tid == decoder.RAW_TID:\n",
             "        for entry in sorted(payload.entries,\n"
             "                            key=lambda entry: entry.name != \"InstrumentStatus\"):\n"
             "            if entry.tid == decoder.RAW_TID:\n"),),
           (AMONG_OTHERS,)),
    Mutant("restart_among_others",
           "a datagram with the all-quarantined entry among others is a restart datagram",
           (("    return (len(entries) == 1 and entries[0].name == \"InstrumentStatus\"\n"
             "            and entries[0].values[\"Status\"] == decoder.STATUS_ALL_QUARANTINED)\n",
             "    return any(entry.name == \"InstrumentStatus\"\n"
             "               and entry.values[\"Status\"] == decoder.STATUS_ALL_QUARANTINED\n"
             "               for entry in entries)\n"),),
           (AMONG_OTHERS,)),
    Mutant("restart_near_restart_is_copy",
           "a restart datagram within eight numbers of the previous restart is a copy",
           (("        difference = sequence_difference(sequence, self.expected)\n"
             "        if difference < 0 or sequence in self._hold:\n",
             "        difference = sequence_difference(sequence, self.expected)\n"
             "        last_restart = getattr(self, \"last_restart\", None)\n"
             "        if is_restart(payload) and last_restart is not None \\\n"
             "                and 0 < sequence_difference(sequence, last_restart) \\\n"
             "                <= RESEND_DEPTH:\n"
             "            verdict = DUPLICATE\n"
             "        elif difference < 0 or sequence in self._hold:\n"),
            ("            self.restarts += 1\n",
             "            self.restarts += 1\n"
             "            self.last_restart = payload.sequence\n")),
           (UNDER_EXPECTED,)),
    Mutant("restart_by_number_zero",
           "a restart datagram under number 0 is new unless 0 or 1 is expected, as in release 1.3",
           (("        # power reset seen on this feed\n"
             "        last = self.last[feed]\n",
             "        # power reset seen on this feed\n"
             "        last = self.last[feed]\n"
             "        if sequence == 0 and is_restart(payload) and self.expected not in (0, 1):\n"
             "            self.expected, self.last[feed], last = 0, None, None\n"),),
           (LATE_COPY_AFTER_WRAP, RESENDS_AFTER_WRAP, WINDOW_AFTER_POWER)),
    Mutant("copy_window_reaches_zero",
           "the copy row reaches d = 0, so the expected number is discarded as a copy",
           (("        if difference < 0 or sequence in self._hold:\n",
             "        if difference <= 0 or sequence in self._hold:\n"),),
           (verdict_test(0, "new"), A_AND_B)),
    Mutant("copy_window_unbounded_per_feed",
           "a datagram on a feed that is up is a copy however far below its own feed's highest "
           "number it is, so going back by more than 8 is never a lost restart (the released "
           "copy window of d from -8 to -1 against e is gone, and this breaks the per-feed "
           "go-back that replaced it)",
           (("                and sequence_difference(sequence, last) < -RESEND_DEPTH:\n",
             "                and sequence_difference(sequence, last) < -(1 << 31):\n"),),
           (verdict_test(-10, "lost_restart"), verdict_test(-100, "lost_restart"),
            going_back_test(9, "lost_restart"))),
    Mutant("lost_restart_keeps_books",
           "a lost restart makes no instrument unknown",
           (("        elif taken.verdict in (GAP, LOST_RESTART, JOIN):\n",
             "        elif taken.verdict in (GAP, JOIN):\n"),),
           (verdict_test(-100, "lost_restart"), going_back_test(9, "lost_restart"))),
    Mutant("gap_of_one_is_new",
           "a datagram one above e is new when offered, so one datagram missing on both "
           "feeds is skipped with no gap",
           (("        elif difference == 0:\n"
             "            verdict = NEW\n",
             "        elif difference in (0, 1):\n"
             "            verdict = NEW\n"),),
           (A_AND_B, WINDOW_AFTER_GAP)),
    Mutant("copy_window_both_sides",
           "a datagram up to eight above the expected number is a copy too",
           (("        if difference < 0 or sequence in self._hold:\n",
             "        if difference < 0 or 0 < difference <= RESEND_DEPTH "
             "or sequence in self._hold:\n"),),
           (RESTART_AFTER_GAP, LATEST_EVENT, A_AND_B)),
    Mutant("sign_boundary_moved",
           "the signed 32-bit difference turns negative one step early, at 2^31 - 1",
           (("    return difference - (1 << 32) if difference & 0x80000000 else difference\n",
             "    return difference - (1 << 32) if difference >= 0x7FFFFFFF else difference\n"),),
           (verdict_test((1 << 31) - 2, "gap"),)),

    # boundaries of the per-feed rows
    Mutant("sign_boundary_moved_late",
           "the signed 32-bit difference turns negative one step late, above 2^31",
           (("    return difference - (1 << 32) if difference & 0x80000000 else difference\n",
             "    return difference - (1 << 32) if difference > 0x80000000 else difference\n"),),
           (verdict_test((1 << 31) - 1, "lost_restart"),)),
    Mutant("copy_window_against_e",
           "going back is measured from e and not from the feed's own highest number, so a "
           "copy more than 8 below e is a lost restart, as in release 1.4",
           (("                and sequence_difference(sequence, last) < -RESEND_DEPTH:\n",
             "                and sequence_difference(sequence, self.expected) "
             "< -RESEND_DEPTH:\n"),),
           (arbitration("test_released_fault_copies_eight_or_more_late[5400]"),
            arbitration("test_copies_from_a_feed_far_behind"))),
    Mutant("going_back_by_eight",
           "a datagram exactly 8 below its feed's highest number is already a lost restart",
           (("                and sequence_difference(sequence, last) < -RESEND_DEPTH:\n",
             "                and sequence_difference(sequence, last) <= -RESEND_DEPTH:\n"),),
           (going_back_test(8, "duplicate"), verdict_test(-9, "duplicate"),
            "test_member.py::test_copy_window_and_lost_restart[8-duplicate]")),
    Mutant("held_copy_is_new",
           "a datagram whose number is already held is not a copy and is held again",
           (("        if difference < 0 or sequence in self._hold:\n",
             "        if difference < 0:\n"),),
           (A_AND_B, "test_member_restart.py::test_transmit_reset_during_a_flush_shows_a_gap[B]")),

    # hold released in order
    Mutant("hold_waits_past_the_missing_number",
           "held datagrams are not released when the missing numbers below them arrive, and "
           "wait for the gap rules",
           (("            if difference == 0:\n"
             "                verdict = NEW\n",
             "            if difference == 0 and item is self._offered:\n"
             "                verdict = NEW\n"),),
           (arbitration("test_datagram_lost_on_one_feed[5.4us-A-earlier]"),
            arbitration("test_join_on_the_later_feed[A]"),
            arbitration("test_gap_when_the_other_feed_passes_the_missing_number"))),
    Mutant("gap_of_one_released_as_new",
           "a held datagram one above e is released as new when its gap is declared",
           (("            if difference == 0:\n"
             "                verdict = NEW\n",
             "            if difference in (0, 1):\n"
             "                verdict = NEW\n"),),
           (arbitration("test_held_until_t_then_a_gap_and_the_silent_feed_down"),
            arbitration("test_gap_when_both_copies_of_a_held_number_arrive"))),

    # gap when both feeds have passed e, or when T has passed
    Mutant("gap_when_any_feed_passed",
           "the gap is declared when either feed has passed e, so a datagram lost on the "
           "earlier feed is never taken from the later one",
           (("            elif all(self._passed(feed, self.expected) for feed in FEEDS):\n",
             "            elif any(self._passed(feed, self.expected) for feed in FEEDS):\n"),),
           (arbitration("test_datagram_lost_on_one_feed[5.4us-B-earlier]"),
            arbitration("test_review_a4_quiet_spell_then_a_loss_on_one_feed"),
            arbitration("test_restart_datagram_lost_on_one_feed"))),
    Mutant("gap_only_at_t",
           "the gap is declared only when T expires, never when both feeds have passed e",
           (("            elif all(self._passed(feed, self.expected) for feed in FEEDS):\n",
             "            elif False:\n"),),
           (arbitration("test_gap_when_the_other_feed_passes_the_missing_number"),
            arbitration("test_gap_when_both_copies_of_a_held_number_arrive"), A_AND_B)),
    Mutant("gap_waits_for_a_down_feed_past_t",
           "a datagram above e waits for a down feed for 2T, not T (that it waits for a down "
           "feed at all is now the rule, and this breaks the bound on the wait)",
           (("            times.append(min(item.arrival_ns for item in self._hold.values()) "
             "+ self.t_ns)\n",
             "            times.append(min(item.arrival_ns for item in self._hold.values())\n"
             "                         + self.t_ns * (1 if all(self.up.values()) else 2))\n"),
            ("            elif min(held.arrival_ns for held in self._hold.values()) + self.t_ns "
             "<= time_ns:\n",
             "            elif min(held.arrival_ns for held in self._hold.values()) \\\n"
             "                    + self.t_ns * (1 if all(self.up.values()) else 2) "
             "<= time_ns:\n")),
           (WINDOW_AFTER_GAP, verdict_test(5, "gap"),
            "test_member.py::test_packet_sequence_wraps")),
    Mutant("gap_at_once_with_a_down_feed",
           "the gap is declared when every feed that is up has passed e, so a loss on one feed "
           "while the other is down is a gap at once, as in the release 1.5 run",
           (("            elif all(self._passed(feed, self.expected) for feed in FEEDS):\n",
             "            elif all(self._passed(feed, self.expected) for feed in FEEDS "
             "if self.up[feed]):\n"),),
           (WINDOW_AFTER_GAP, RESTART_AFTER_GAP, verdict_test(1, "gap"),
            "test_member.py::test_packet_sequence_wraps",
            "test_member.py::test_snapshot_window_after_a_gap")),

    # allowance T
    Mutant("allowance_fixed_at_default",
           "every pair uses the default T of 10 us whatever the member sets",
           (("        self.t_ns = t_ns\n"
             "        self.taken = taken\n",
             "        self.t_ns = T_NS\n"
             "        self.taken = taken\n"),),
           (arbitration("test_allowance_is_a_member_setting"),
            arbitration("test_decode_pair_takes_the_allowance[15000-good]"))),

    # a feed going down and its L
    Mutant("feed_never_down",
           "a feed never goes down, so a datagram above e waits for it until T expires",
           (("                    self._go_down(twin, time_ns)\n",
             "                    pass\n"),),
           (arbitration("test_held_until_t_then_a_gap_and_the_silent_feed_down"),
            arbitration("test_a_feed_goes_down_only_by_failing_to_deliver"))),
    Mutant("feed_down_after_any_loss",
           "a feed goes down for a number that it misses within T even when it delivered in "
           "the T before that number",
           (("        return not any(asked_ns - self.t_ns <= time <= asked_ns\n",
             "        return True or not any(asked_ns - self.t_ns <= time <= asked_ns\n"),),
           (arbitration("test_single_losses_before_a_quiet_spell"),
            arbitration("test_datagram_lost_on_one_feed[T-B-later]"))),
    Mutant("down_feed_keeps_its_last",
           "a feed that goes down keeps its highest number",
           (("        if not self.behind[feed]:\n"
             "            self.last[feed] = None\n",
             "        if False:\n"
             "            self.last[feed] = None\n"),),
           (arbitration("test_a_feed_goes_down_only_by_failing_to_deliver"),
            arbitration("test_held_until_t_then_a_gap_and_the_silent_feed_down"))),

    # behind a restart
    Mutant("twin_not_behind_a_restart",
           "a lost restart never marks the other feed as behind the restart, so its late "
           "datagrams of the old numbering are judged as any other",
           (("        if not self.up[twin] or self.last[twin] is None:\n"
             "            # down or no L: it can still deliver datagrams from before the reset\n"
             "            self.behind[twin] = True\n",
             "        if not self.up[twin] or self.last[twin] is None:\n"
             "            self.behind[twin] = False\n"),
            ("        elif sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:\n"
             "            self.behind[twin] = True\n",
             "        elif sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:\n"
             "            self.behind[twin] = False\n")),
           (going_back_test(9, "lost_restart"),
            arbitration("test_power_reset_seen_first_on_either_feed[A-5400]"),
            arbitration("test_power_reset_with_the_lagging_feed_down"))),
    Mutant("behind_takes_old_datagrams",
           "a feed behind a restart leaves that state with its next datagram, whatever its "
           "number",
           (("                self.up[feed] = True\n"
             "                return BEFORE_RESTART\n",
             "                self.behind[feed] = False\n"),),
           (arbitration("test_power_reset_seen_first_on_either_feed[B-9000]"),
            arbitration("test_power_reset_on_the_snapshot_pair_with_a_lagging_feed"))),
    Mutant("behind_guessed_last_taken_as_own",
           "an L set from e at a restart is taken as the feed's own, so a down feed's late "
           "datagram more than 8 below it ends the restart",
           (("        return not self._guessed[feed] and last is not None \\\n",
             "        return last is not None \\\n"),),
           (arbitration("test_power_reset_with_the_lagging_feed_down"),)),

    # join when both feeds are down
    Mutant("join_when_one_feed_down",
           "a datagram is taken as a join when either feed is down, not only when both are",
           (("        if not self.up[\"A\"] and not self.up[\"B\"]:\n",
             "        if not self.up[\"A\"] or not self.up[\"B\"]:\n"),),
           (arbitration("test_held_until_t_then_a_gap_and_the_silent_feed_down"),
            "test_member.py::test_packet_sequence_wraps")),

    # lag correction
    Mutant("lag_not_corrected",
           "a datagram from the later feed is timed by its capture time, not less the measured "
           "lag",
           (("            return time_ns - abs(self.lag_ns)\n",
             "            return time_ns\n"),),
           (arbitration("test_later_snapshot_feed_timed_by_its_measured_lag[0-False]"),
            arbitration("test_review_a3_lag_above_t_with_one_snapshot_feed_silent"))),
    Mutant("unmeasured_lag_taken_as_zero",
           "a snapshot feed whose lag has not been measured is not taken as lagging by T",
           (("            return time_ns - self.t_ns if self.pair == SNAPSHOT_PAIR else time_ns\n",
             "            return time_ns\n"),),
           (arbitration("test_unmeasured_lag[A-0-False]"),
            arbitration("test_review_a2_join_after_a_lowering_resync"
                        "[on_a_feed_of_unmeasured_lag]"))),
    Mutant("lag_not_measured_on_copies_of_a_down_feed",
           "the copies that a down feed delivers do not measure its lag",
           (("            self._measure(time_ns, sequence, feed)\n"
             "            self._ask(time_ns, sequence, feed)\n",
             "            self._ask(time_ns, sequence, feed)\n"),),
           (arbitration("test_review_a3_lag_above_t_with_one_snapshot_feed_silent"),)),
    Mutant("gap_at_t_timed_by_its_declaration",
           "a gap declared from the hold opens the snapshot window at the time of its "
           "declaration, not at the held datagram's corrected capture time",
           (("            self._pass(verdict, time_ns, item.arrival_ns, item.corrected_ns, "
             "item.payload,\n"
             "                       item.feed, item.tag, released=True)\n",
             "            self._pass(verdict, time_ns, item.arrival_ns, time_ns, item.payload,\n"
             "                       item.feed, item.tag, released=True)\n"),),
           (arbitration("test_gap_at_t_timed_by_the_held_datagram_less_the_lag[1-True]"),)),

    # held entries at a snapshot load
    # rules forced by the feed recovery model and the release 1.5 run
    Mutant("twin_without_l_not_behind",
           "a lost restart marks the other feed behind only when it is down, not when it is "
           "up with no L",
           (("        if not self.up[twin] or self.last[twin] is None:\n",
             "        if not self.up[twin]:\n"),
            ("        elif sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:\n",
             "        elif self.last[twin] is not None \\\n"
             "                and sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:\n")),
           (RECOVERY_RULES + "test_lost_restart_while_the_twin_has_no_l[A]",
            RECOVERY_RULES + "test_lost_restart_while_the_twin_has_no_l[B]")),
    Mutant("join_on_restart_marks_no_twin",
           "a join on a restart datagram leaves the other feed up with no L, not behind the "
           "restart",
           (("        if is_restart(payload):\n"
             "            # the capture may have started between the two copies of a power\n",
             "        if False:\n"
             "            # the capture may have started between the two copies of a power\n"),),
           (RECOVERY_RULES + "test_join_on_a_restart_datagram_with_the_old_start_of_day_to_come"
            "[A-5us]",)),
    Mutant("behind_test_as_l_above_n",
           "the other feed is behind a lost restart when its L is more than 8 above n, which "
           "differs from n more than 8 below L at exactly 2^31",
           (("        elif sequence_difference(sequence, self.last[twin]) < -RESEND_DEPTH:\n",
             "        elif sequence_difference(self.last[twin], sequence) > RESEND_DEPTH:\n"),),
           (RECOVERY_RULES + "test_twin_exactly_2_31_above_a_lost_restart_is_behind[2^31]",)),
    Mutant("down_copy_in_time_only_above_twin_l",
           "a down feed's datagram that the other feed did not deliver is in time only above "
           "the other feed's L, so its copy of a number that the other feed lost is discarded",
           (("        return sequence_difference(sequence, self.expected) >= 0\n",
             "        return self.last[twin] is not None \\\n"
             "            and sequence_difference(sequence, self.last[twin]) > 0\n"),),
           (RECOVERY_RULES + "test_sparse_traffic_copy_from_the_down_feed_is_taken[B+7.7us]",
            arbitration("test_gap_waits_t_for_a_down_feed[T]"))),
    Mutant("held_entries_before_w_applied",
           "every held entry is applied on a loaded snapshot, also those whose datagram "
           "arrived more than W before it",
           (("                or item.corrected_ns >= taken.corrected_ns - self.w_ns]\n",
             "                or True]\n"),),
           ("test_member.py::test_held_entries_older_than_w_discarded_at_the_load"
            "[more_than_w]",)),
    Mutant("held_entries_at_w_discarded",
           "a held entry whose datagram arrived exactly W before a loaded snapshot is "
           "discarded",
           (("                or item.corrected_ns >= taken.corrected_ns - self.w_ns]\n",
             "                or item.corrected_ns > taken.corrected_ns - self.w_ns]\n"),),
           ("test_member.py::test_held_entries_older_than_w_discarded_at_the_load"
            "[exactly_w]",)),

    # snapshot judged when it leaves the hold
    Mutant("snapshot_judged_on_arrival",
           "a snapshot is judged by the join and window events declared before it arrived, "
           "not by those declared while it waited in the hold",
           (("        events = {channel: state.events for channel, state in "
             "self.channels.items()}\n",
             "        events = {channel: (state.joined, state.window)\n"
             "                  for channel, state in self.channels.items()}\n"),
            ("        reason = None\n"
             "        if state.joined is None:\n"
             "            reason = \"before join\"\n"
             "        elif state.events != taken.tag[channel]:\n"
             "            reason = \"declared while held\"\n"
             "        elif state.window is not None and state.window >= taken.corrected_ns "
             "- self.w_ns:\n",
             "        reason = None\n"
             "        joined, window = taken.tag[channel]\n"
             "        if joined is None:\n"
             "            reason = \"before join\"\n"
             "        elif window is not None and window >= taken.corrected_ns - self.w_ns:\n")),
           (arbitration("test_review_a1_snapshot_held_by_the_arbitration_after_a_gap"),
            arbitration("test_expiries_in_time_order_across_pairs[True]"))),
    Mutant("snapshot_timed_by_its_release",
           "a snapshot that leaves the hold is timed by its release, not by its corrected "
           "capture time",
           (("        elif state.window is not None and state.window >= taken.corrected_ns "
             "- self.w_ns:\n",
             "        elif state.window is not None and state.window >= taken.time_ns "
             "- self.w_ns:\n"),),
           (arbitration("test_held_snapshot_judged_by_its_capture_time[0-False]"),)),
]


# ============================================================================
# Copies of the package
# ============================================================================

def mutated_source(mutant):
    """mdp/member.py with each original text replaced where it starts a line."""
    with open(DECODER) as source_file:
        source = source_file.read()
    for original, replacement in mutant.substitutions:
        starts = [match.start() for match in re.finditer("(?m)^" + re.escape(original), source)]
        if len(starts) != 1:
            pytest.fail("mutant %s no longer applies: its original text starts %d lines of "
                        "mdp/member.py, not one:\n%s" % (mutant.name, len(starts), original))
        source = source[:starts[0]] + replacement + source[starts[0] + len(original):]
    return source


def package_copy(directory, member_source=None):
    """Copy of mdp and its templates under directory, with member.py replaced if given."""
    ignore = shutil.ignore_patterns("__pycache__")
    shutil.copytree(os.path.join(ROOT, "mdp"), os.path.join(directory, "mdp"), ignore=ignore)
    shutil.copytree(os.path.join(ROOT, "templates"), os.path.join(directory, "templates"),
                    ignore=ignore)
    if member_source is not None:
        with open(os.path.join(directory, "mdp", "member.py"), "w") as member_file:
            member_file.write(member_source)
    return directory


def run_tests(directory, nodes, whole_files=False):
    """Outcome and report text of each node, run by pytest on the copy in directory.

    The copy comes first on the path and the run starts inside it, so the
    tests import the copy's mdp exactly as they import the tree's own. With
    whole_files, the files that hold the nodes are run in full, and a node
    that they do not collect has the outcome "not collected".
    """
    report = os.path.join(directory, "report.xml")
    search = os.pathsep.join(part for part in (directory, os.environ.get("PYTHONPATH")) if part)
    environment = dict(os.environ, PYTHONPATH=search, PYTHONDONTWRITEBYTECODE="1")
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               "--rootdir", TESTS, "--junitxml", report]
    if whole_files:
        command += sorted({os.path.join(TESTS, node.split("::")[0]) for node in nodes})
    else:
        command += [os.path.join(TESTS, node) for node in nodes]
    result = subprocess.run(command, cwd=directory, env=environment, capture_output=True,
                            text=True, timeout=300)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        pytest.fail("pytest on the copy exited %d:\n%s%s"
                    % (result.returncode, result.stdout, result.stderr))

    outcomes = {}
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        node = "%s.py::%s" % (case.get("classname").replace(".", "/"), case.get("name"))
        outcome, text = "passed", ""
        for kind in ("failure", "error", "skipped"):
            element = case.find(kind)
            if element is not None:
                outcome, text = kind, (element.get("message") or "") + "\n" + (element.text or "")
                break
        outcomes[node] = (outcome, text)
    missing = [node for node in nodes if node not in outcomes]
    if whole_files:
        return {node: outcomes.get(node, ("not collected", "")) for node in nodes}
    if missing:
        pytest.fail("pytest on the copy did not run %s:\n%s" % (missing, result.stdout))
    return outcomes


# ============================================================================
# Tests
# ============================================================================

@pytest.fixture(scope="module")
def unchanged(tmp_path_factory):
    """Outcome of every named test on an unchanged copy of the package."""
    nodes = sorted({node for mutant in MUTANTS for node in mutant.tests})
    return run_tests(package_copy(str(tmp_path_factory.mktemp("unchanged"))), nodes,
                     whole_files=True)


def test_listed_tests_pass_on_an_unchanged_copy(unchanged):
    assert {node: outcome for node, (outcome, _) in unchanged.items()} == \
        {node: "passed" for node in unchanged}


@pytest.mark.parametrize("mutant", MUTANTS, ids=[mutant.name for mutant in MUTANTS])
def test_mutant_is_caught(mutant, tmp_path, unchanged):
    source = mutated_source(mutant)

    # A test that already fails on the unchanged decoder shows nothing.
    failing = [node for node in mutant.tests if unchanged[node][0] != "passed"]
    assert not failing, "%s fail on the unchanged decoder, so they cannot catch mutant %s" \
        % (failing, mutant.name)

    outcomes = run_tests(package_copy(str(tmp_path), source), mutant.tests)

    # every named test fails by one of its own checks
    for node in mutant.tests:
        outcome, text = outcomes[node]
        assert outcome == "failure", "%s %s on mutant %s" % (node, outcome, mutant.name)
        assert "AssertionError" in text, "%s failed on mutant %s without an assertion:\n%s" \
            % (node, mutant.name, text)
