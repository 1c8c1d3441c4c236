#!/usr/bin/env python3
# ============================================================================
# run_faults.py : planted faults for the transmit unit testbench
# ============================================================================

"""Runs the transmit testbench once per planted fault and requires each run
to fail in the check named for it. Observation faults damage what the
testbench captured (+corrupt=NAME). Design faults edit a copy of the RTL.
Exit status is zero only when every fault was caught by its check."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TX_BUILD = os.environ.get("TX_BUILD", os.path.join(ROOT, "build", "tx"))
BUILD = os.path.join(TX_BUILD, "faults")

# ============================================================================
# Fault lists
# ============================================================================

# (fault, check that must fail)
OBSERVATION_FAULTS = [
    ("preamble", "preamble"),
    ("fcs", "fcs"),
    ("dstmac", "ethernet"),
    ("ttl", "ipv4_fields"),
    ("ipsum", "ipv4_checksum"),
    ("udplen", "udp_fields"),
    ("udpsum", "udp_checksum"),
    ("payload", "payload"),
    ("pad", "pad"),
    ("tx_er", "tx_er"),
    ("skew", "ab_start"),
    ("gap", "gap"),
    ("latency", "latency_bound"),
    ("rate", "update_rate"),
    ("count", "counters"),
    ("duplicate", "unexpected_frame"),
    ("truncated", "truncated_prefix"),
    ("case4_state", "case4_state"),
    ("queue_state", "reset_with_queue_state"),
    ("late_access", "first_cycle_access_presented"),
    ("reset_idle", "one_truncated_frame"),
    ("sweep_early", "sweep_spans_frame_end"),
    ("oversize", "assert:feed_packer: datagram of"),
    ("mgmt_fcs", "fcs"),
    ("mgmt_payload", "payload"),
    ("drop_management", "lost_frame"),
    ("drop_management_reset", "first_cycle_after_mgmt_reset"),
    ("burst_ports_enabled", "consecutive_retires_seen"),
    ("burst_queue_state", "burst_queued"),
    ("burst_count", "burst_retired"),
    ("sweep_far", "close_at_retire_seen"),
    ("largest_short", "largest_frame"),
    ("reset_late", "close_in_last_cycle_seen"),
    ("ab_skipped", "ab_same_datagrams"),
    ("restart_split", "assert:entry_skid: first entry after a power reset"),
    ("tx_reset_number", "sequence_through_tx_reset"),
    ("no_traffic_before_power", "sequence_before_power_reset"),
    ("snapshot_closed_first", "snapshot_building_at_reset"),
    ("tail_early", "tail_cut_at_pins"),
]

# retire word count read at this cycle's retire index, not the next one
STALE_RETIRE_INDEX = [(": (run_state == RUN) ? retired_next[2:0] : retired[2:0];",
                       ": (run_state == RUN) ? retired[2:0] : retired[2:0];")]

# (fault, file, text, replacement, check that must fail); a list of
# (text, replacement) pairs takes the place of text when a fault needs more
# than one edit. A check named assert:TEXT is an RTL assertion message.
DESIGN_FAULTS = [
    ("retire_at_start", "tx/feed_reader.sv",
     "assign retire_now = retire_last || skip;",
     "assign retire_now = (phase == PHASE_PREAMBLE && count == 11'd0) || skip;",
     "lost_datagram"),
    ("retire_cleared_by_tx_reset", "tx/feed_reader.sv",
     "    if (retire_enable) retire <= retire_next;",
     "    if (rst) retire <= '0; else if (retire_enable) retire <= retire_next;",
     "resent_once"),
    ("write_count_cleared_by_channel_reset", "tx/feed_packer.sv",
     "    write_count     <= write_count + (write_step ? 4'd1 : 4'd0);",
     "    write_count     <= rst ? 4'd0 : write_count + (write_step ? 4'd1 : 4'd0);",
     "no_old_datagram_resent"),
    ("retire_words_wrong_entry", "tx/feed_packer.sv",
     ": words_ram[retired_load];",
     ": words_ram[retired_load + 3'd1];",
     "assert:feed_packer: retire word count"),
    ("retire_words_stale_index", "tx/feed_packer.sv",
     STALE_RETIRE_INDEX, None,
     "buffer_words"),
    ("retire_words_stale_index_ports", "tx/feed_packer.sv",
     STALE_RETIRE_INDEX, None,
     "lost_datagram"),
    ("retire_words_stale_index_space", "tx/feed_packer.sv",
     STALE_RETIRE_INDEX, None,
     "four_largest_after_burst"),
    ("retire_words_stale_index_assertion", "tx/feed_packer.sv",
     STALE_RETIRE_INDEX, None,
     "assert:feed_packer: retire word count"),
    # no effect at the ports or on the free space, only the register check sees it
    ("retire_words_no_forward", "tx/feed_packer.sv",
     "(closing && write_count[2:0] == retired_load) ? close_words",
     "1'b0 ? close_words",
     "retire_words"),
    ("flush_keeps_queue", "tx/feed_reader.sv",
     [("            if (available_q) begin\n              discard <= 1'b1;",
       "            if (1'b0) begin\n              discard <= 1'b1;"),
      ("      if (flush_sync)                     skip_next = 1'b1;",
       "      if (1'b0)                           skip_next = 1'b1;")],
     None,
     "queued_discarded"),
    # the run state term of the ready now lives in its registered copy, which
    # also opens the entry skid buffer
    ("accept_during_flush", "tx/feed_packer.sv",
     [("      accepting <= (run_state == RUN);", "      accepting <= 1'b1;"),
      ("(((pack_state == IDLE) && room) ||",
       "(((pack_state == IDLE) && (room || run_state != RUN)) ||")],
     None,
     "no_accept_in_flush"),
    ("no_space_check", "tx/feed_packer.sv",
     "(used_next <= 11'(OPEN_LIMIT))",
     "1'b1",
     "backpressure_seen"),
    ("open_limit_full_buffer", "tx/tx_pkg.sv",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS;",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS / 2;",
     "four_largest_held"),
    ("descriptor_overrun", "tx/feed_packer.sv",
     "((write_count_next - retired_next) < 4'(DESCRIPTORS))",
     "((write_count_next - retired_next) <= 4'(DESCRIPTORS))",
     "descriptor_limit"),
    ("descriptor_overrun_assertion", "tx/feed_packer.sv",
     "((write_count_next - retired_next) < 4'(DESCRIPTORS))",
     "((write_count_next - retired_next) <= 4'(DESCRIPTORS))",
     "assert:feed_reader: 9 descriptors outstanding"),
    ("retire_one_cycle_early", "tx/feed_reader.sv",
     "localparam int RETIRE_DELAY = 7 + ROUTE_STAGES + TAIL_STAGES;",
     "localparam int RETIRE_DELAY = 6 + ROUTE_STAGES + TAIL_STAGES;",
     "lost_datagram"),
    ("retire_one_cycle_early_tail", "tx/feed_reader.sv",
     "localparam int RETIRE_DELAY = 7 + ROUTE_STAGES + TAIL_STAGES;",
     "localparam int RETIRE_DELAY = 6 + ROUTE_STAGES + TAIL_STAGES;",
     "tail_whole_once"),
    ("retire_one_cycle_late", "tx/feed_reader.sv",
     "localparam int RETIRE_DELAY = 7 + ROUTE_STAGES + TAIL_STAGES;",
     "localparam int RETIRE_DELAY = 8 + ROUTE_STAGES + TAIL_STAGES;",
     "tail_whole_once"),
    # the gap end is decided one count ahead, in the phase end flag
    ("long_gap", "tx/feed_reader.sv",
     "PHASE_GAP:      phase_end_next = (count[5:0] == 6'(GAP_BYTES - 3));",
     "PHASE_GAP:      phase_end_next = (count[5:0] == 6'(GAP_BYTES - 2));",
     "line_rate_gap"),
    ("short_pad", "tx/tx_pkg.sv",
     "localparam int PAYLOAD_MIN    = 60 - HEADER_BYTES;",
     "localparam int PAYLOAD_MIN    = 59 - HEADER_BYTES;",
     "frame_length"),
    ("udp_zero_sent", "tx/feed_mac.sv",
     "(udp_folded == 16'hFFFF) ? 16'hFFFF : ~udp_folded",
     "~udp_folded",
     "udp_checksum_nonzero"),
    ("route_stage_b", "tx/feed_pair.sv",
     "feed_mac #(.ROUTE_STAGES(ROUTE_STAGES)) mac_b (",
     "feed_mac #(.ROUTE_STAGES(ROUTE_STAGES + 1)) mac_b (",
     "ab_start"),
    ("enable_ignored", "tx/feed_mac.sv",
     "ready        <= enable_delay[2] && enable_sync;",
     "ready        <= 1'b1;",
     "single_port"),
    ("enable_ignored_both", "tx/feed_mac.sv",
     "ready        <= enable_delay[2] && enable_sync;",
     "ready        <= 1'b1;",
     "both_disabled_silent"),
    ("shadow_follows_enable", "tx/feed_mac.sv",
     "if (!enable_delay[2] && !active_q) shadow <= cfg;",
     "if (!enable_sync) shadow <= cfg;",
     "udp_fields"),
    ("shadow_follows_enable_assertion", "tx/feed_mac.sv",
     "if (!enable_delay[2] && !active_q) shadow <= cfg;",
     "if (!enable_sync) shadow <= cfg;",
     "assert:feed_mac: shadow loaded while a frame is active"),
    ("disabled_pair_stalls", "tx/feed_reader.sv",
     "      else if (!(ready_a_q || ready_b_q)) skip_next = 1'b1;",
     "      else if (1'b0)                      skip_next = 1'b1;",
     "both_disabled_retired"),
    ("sequence_from_one", "tx/feed_packer.sv",
     "if (power_rst)             packet_sequence <= 32'd0;",
     "if (power_rst)             packet_sequence <= 32'd1;",
     "sequence_restart"),
    # The wait for a retire in flight starts the next frame after the same
    # 12 bytes, so only the assertion, which keeps the count compare that the
    # flag replaced, sees this fault.
    ("short_gap", "tx/feed_reader.sv",
     "PHASE_GAP:      phase_end_next = (count[5:0] == 6'(GAP_BYTES - 3));",
     "PHASE_GAP:      phase_end_next = (count[5:0] == 6'(GAP_BYTES - 4));",
     "assert:feed_reader: phase end flag differs"),
    ("tx_reset_start_late", "tx/feed_reader.sv",
     "      phase             <= PHASE_GAP;\n      count             <= '0;",
     "      phase             <= PHASE_GAP;\n      count             <= 11'(-20);",
     "first_cycle_after_tx_reset"),
    ("retire_loaded_by_flush", "tx/feed_reader.sv",
     [("assign retire_next = retire + {3'd0, retire_now};",
       "assign retire_next = (phase == PHASE_IDLE && flush_sync && !skip) ? write_count :"
       " retire + {3'd0, retire_now};"),
      ("            if (available_q) begin\n              discard <= 1'b1;",
       "            if (1'b0) begin\n              discard <= 1'b1;"),
      ("      if (flush_sync)                     skip_next = 1'b1;",
       "      if (1'b0)                           skip_next = 1'b1;")],
     None,
     "gray_step"),
    ("flush_waits_for_cleared_count", "tx/feed_packer.sv",
     "if (!acknowledge_sync && retire_count == write_count) begin",
     "if (!acknowledge_sync && retire_count == retired) begin",
     "accepted_after_reset"),
    ("descriptor_published_with_write", "tx/feed_packer.sv",
     "    write_gray_q    <= bin2gray4(published_count);",
     "    write_gray_q    <= bin2gray4(write_count + (write_step ? 4'd1 : 4'd0));",
     "assert:feed_packer: descriptor"),
    ("retire_words_no_forward_assertion", "tx/feed_packer.sv",
     "(closing && write_count[2:0] == retired_load) ? close_words",
     "1'b0 ? close_words",
     "assert:feed_packer: retire word count"),
    ("largest_bytes_of_release_1", "tx/tx_pkg.sv",
     "localparam int LARGEST_BYTES  = 7 + 20 + 32 * 22 + 31 * 21;  // 1,382",
     "localparam int LARGEST_BYTES  = 7 + 64 * 21;  // 1,351",
     "assert:feed_packer: datagram of 1382 bytes"),
    ("open_limit_of_release_1", "tx/tx_pkg.sv",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS;",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - 338;",
     "room_above_limit"),
    ("open_limit_one_short", "tx/tx_pkg.sv",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS;",
     "localparam int OPEN_LIMIT     = BUFFER_WORDS - LARGEST_WORDS - 1;",
     "room_at_limit"),
    ("no_space_check_largest", "tx/feed_packer.sv",
     "(used_next <= 11'(OPEN_LIMIT))",
     "1'b1",
     "largest_four_held"),
    # the count held through the flush sends the last-cycle close after it
    ("buffer_write_reset", "tx/feed_packer.sv",
     [("  always_ff @(posedge clk) begin\n    buffer_write_q <=",
       "  always_ff @(posedge clk or posedge rst) if (rst) buffer_write_q <= 1'b0; else begin\n"
       "    buffer_write_q <="),
      ("    write_gray_q    <= bin2gray4(published_count);",
       "    if (!flush_request) write_gray_q <= bin2gray4(published_count);")],
     None,
     "no_old_datagram_resent"),
    ("mgmt_no_pad", "tx/mac_frame_tx.sv",
     "state <= state_t'((length < 6'(MIN_FRAME - 1)) ? PAD : FCS);",
     "state <= FCS;",
     "frame_length"),
    ("mgmt_first_cycle", "tx/mac_frame_tx.sv",
     "      state     <= IDLE;\n      count     <= '0;\n      length    <= '0;",
     "      state     <= GAP;\n      count     <= 6'd40;\n      length    <= '0;",
     "first_cycle_after_mgmt_reset"),
    # drawn for short_gap, which is equivalent at the ports:
    # --draw tx/feed_reader.sv 'phase_end|retire_pending' 1
    ("payload_flag_phase_inverted", "tx/feed_reader.sv",
     "in_payload <= (phase == PHASE_HEADER && phase_end) ||",
     "in_payload <= (phase != PHASE_HEADER && phase_end) ||",
     "payload"),
    # the release 1.3 rules, one row each
    ("sequence_channel_reset", "tx/feed_packer.sv",
     "  always_ff @(posedge clk or posedge power_rst)\n    if (power_rst)             packet_sequence",
     "  always_ff @(posedge clk or posedge rst)\n    if (rst)                   packet_sequence",
     "sequence_through_channel_reset"),
    ("snapshot_resend", "tx/feed_reader.sv",
     "    if (rst) discard_pending <= DISCARD;",
     "    if (rst) discard_pending <= 1'b0;",
     "snapshot_discarded"),
    ("restart_copies_removed", "tx/feed_pair.sv",
     ".COPIES(RESTART_COPIES)",
     ".COPIES(0)",
     "restart_copies"),
    # the restart mark owed only while copies are, the release 1.4 rule
    ("mark_owed_copies_only", "tx/feed_pair.sv",
     "assign mark_owed = copies_owed || mark_unretired;",
     "assign mark_owed = copies_owed;",
     "mark_owed_after_core_reset"),
    # the mark owed until the next core reset
    ("mark_never_cleared", "tx/feed_pair.sv",
     "      else if (run_retire) mark_unretired <= 1'b0;",
     "      else if (1'b0)       mark_unretired <= 1'b0;",
     "mark_retired"),
    # a retire of the flush clears the mark too
    ("mark_cleared_by_flush", "tx/feed_packer.sv",
     "    else     run_retire <= retiring;",
     "    else     run_retire <= retired != retire_count;",
     "mark_owed_through_discard"),
]

# ============================================================================
# Runs
# ============================================================================
# RTL assertions would otherwise stop the run at the first message. A fault
# that leaves the reader ahead of the write count fails its pointer assertion
# in every tx_clk cycle to the end of the run, about 450,000 times.
ERROR_LIMIT = "+verilator+error+limit+2000000"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
CHECK = re.compile(r"^check (\S+)\s+(\d+) run, (\d+) failed$", re.M)


def judge(output, check):
    """Returns (caught, summary) for one run's output."""
    closing = CLOSING.search(output)
    failed_checks = {m.group(1): int(m.group(3)) for m in CHECK.finditer(output)
                     if int(m.group(3)) > 0}
    names = ", ".join(sorted(failed_checks)) or "none"
    if check.startswith("assert:"):
        text = check[len("assert:"):]
        caught = any("Assertion failed" in line and text in line for line in output.splitlines())
        checks = f"{closing.group(0)}; failed checks: {names}" if closing else "no closing line"
        return caught, f"assertion message {'seen' if caught else 'not seen'}; {checks}"
    stopped = "Assertion failed" in output or "%Error" in output
    if closing is None:
        summary = "no closing line" + (", assertion stop" if stopped else "")
        return False, summary
    caught = int(closing.group(2)) > 0 and check in failed_checks
    asserted = sum("Assertion failed" in line for line in output.splitlines())
    return caught, f"{closing.group(0)}; failed checks: {names}; {asserted} assertion messages"


def run_observation(binary, fault, check):
    result = subprocess.run([binary, f"+corrupt={fault}", ERROR_LIMIT], capture_output=True,
                            text=True, timeout=900)
    with open(os.path.join(BUILD, f"{fault}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return judge(result.stdout + result.stderr, check)


def run_design(fault, path, text, replacement, check):
    work = os.path.join(BUILD, fault)
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    target = os.path.join(rtl, path)
    with open(target) as handle:
        source = handle.read()
    edits = text if isinstance(text, list) else [(text, replacement)]
    for old, new in edits:
        if source.count(old) != 1:
            return False, f"fault text found {source.count(old)} times in {path}"
        source = source.replace(old, new)
    with open(target, "w") as handle:
        handle.write(source)
    env = dict(os.environ, TX_RTL=rtl, TX_BUILD=work, TX_NO_LINT="1")
    result = subprocess.run([os.path.join(ROOT, "tb", "tx", "run.sh"), ERROR_LIMIT],
                            capture_output=True, text=True, env=env, timeout=1800)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return judge(result.stdout + result.stderr, check)


def run_four_state():
    """The four-state check must fail when the resets are never asserted."""
    # built here from the current RTL, so a stale binary is never used
    image = os.path.join(TX_BUILD, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    build = subprocess.run([os.path.join(ROOT, "tb", "tx", "run_xcheck.sh")], capture_output=True,
                           text=True, timeout=600)
    clean = CLOSING.search(build.stdout)
    if build.returncode != 0 or clean is None or int(clean.group(2)) != 0:
        return False, "run_xcheck.sh did not build and pass on the current RTL"
    result = subprocess.run(["vvp", "-n", image, "+no_reset"], capture_output=True, text=True,
                            timeout=600)
    closing = CLOSING.search(result.stdout)
    if closing is None:
        return False, "no closing line"
    return int(closing.group(2)) > 0, closing.group(0)


# ============================================================================
# Drawing
# ============================================================================
# A row that stands in for an equivalent one is drawn rather than chosen: one
# line of the file that matches the pattern, with one operator of
# scripts/mutation.py, picked with a fixed seed. Lines that a row already
# edits are passed over. The drawn row is then added to DESIGN_FAULTS, with
# its check named before its first run.
def draw(path, pattern, seed):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import mutation

    taken = []
    for _, _, text, replacement, _ in DESIGN_FAULTS:
        edits = text if isinstance(text, list) else [(text, replacement)]
        taken += [old for old, _ in edits]

    candidates = []
    with open(os.path.join(ROOT, "rtl", path)) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            if not mutation._eligible(line) or not re.search(pattern, line):
                continue
            if any(line.strip() in old or old.strip() in line for old in taken):
                continue
            for operator, apply in mutation.OPERATORS.items():
                mutated = apply(line)
                if mutated is not None and mutated != line:
                    candidates.append((number, line, operator, mutated))
    if not candidates:
        print(f"no candidate line in {path} matches {pattern}")
        return 1

    number, line, operator, mutated = random.Random(seed).choice(candidates)
    print(f"{len(candidates)} candidates, seed {seed}: {path}:{number} {operator}")
    print(f"  {line.strip()}")
    print(f"  {mutated.strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="run the named fault only")
    parser.add_argument("--draw", nargs=3, metavar=("FILE", "PATTERN", "SEED"),
                        help="draw one design row from a file under rtl/ and print it")
    args = parser.parse_args()
    if args.draw:
        return draw(args.draw[0], args.draw[1], int(args.draw[2]))

    binary = os.path.join(TX_BUILD, "obj_tb", "tb_tx")
    if not os.path.exists(binary):
        print("testbench binary missing, run tb/tx/run.sh first")
        return 1
    os.makedirs(BUILD, exist_ok=True)

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for fault, check in OBSERVATION_FAULTS:
            if args.only in (None, fault):
                jobs.append(("observation", fault, check,
                             pool.submit(run_observation, binary, fault, check)))
        for fault, path, text, replacement, check in DESIGN_FAULTS:
            if args.only in (None, fault):
                jobs.append(("design", fault, check,
                             pool.submit(run_design, fault, path, text, replacement, check)))
        if args.only in (None, "no_reset"):
            jobs.append(("four-state", "no_reset", "unknown_output", pool.submit(run_four_state)))
        caught_count = 0
        for kind, fault, check, future in jobs:
            try:
                caught, summary = future.result()
            except Exception as error:          # a run that cannot finish is a miss
                caught, summary = False, f"run error: {error}"
            caught_count += caught
            print(f"{'caught' if caught else 'MISSED'} {kind:11s} {fault:38s} "
                  f"by {check:30s} {summary}")

    print(f"{caught_count} passed, {len(jobs) - caught_count} failed")
    return 0 if jobs and caught_count == len(jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
