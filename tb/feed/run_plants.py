#!/usr/bin/env python3
# ============================================================================
# run_plants.py : show each feed testbench check failing on a bad input
# ============================================================================
"""Plant one fault at a time, in a copy of the expected entries, of the RTL
or of the template file, and require that the named check reports it. A
plant that is not caught, or a run that cannot be made, is a failure."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_tests  # noqa: E402

ROOT = run_tests.ROOT
CASE_DIR = run_tests.CASE_DIR
PLANT_DIR = run_tests.BUILD_DIR / "plants"


# ============================================================================
# Bad expected entries: (name, check, mode, case, edit)
# ============================================================================
def flip_byte(lines):
    words = lines[1].split()
    words[3] = "%02x" % (int(words[3], 16) ^ 0x01)
    lines[1] = " ".join(words)


def flip_close(lines):
    words = lines[1].split()
    words[1] = "1" if words[1] == "0" else "0"
    lines[1] = " ".join(words)


def change_tid(lines):
    words = lines[1].split()
    words[0] = "7"
    lines[1] = " ".join(words)


def drop_last(lines):
    lines.pop()


def add_entry(lines):
    lines.append("1 1 1 80")


def garble(lines):
    lines[1] = "1 0 zz"


EXPECT_PLANTS = [
    ("expected byte flipped", "entry bytes", "encoder", "tid_switch", flip_byte),
    ("expected close flag flipped", "close flag", "encoder", "tid_switch", flip_close),
    ("expected template ID changed", "template id", "encoder", "tid_switch", change_tid),
    ("expected entry removed", "entry count", "encoder", "close_event", drop_last),
    ("expected entry added", "entry count", "pass", "pass_basic", add_entry),
    ("unparsed expected line", "summary", "encoder", "status", garble),
]

# ============================================================================
# RTL mutants: (name, check, mode, case, options, file, old, new)
# ============================================================================
RTL_PLANTS = [
    ("gearbox ignores a stall", "stall hold", "encoder", "tid_switch", ["+stall=40"],
     "entry_gearbox.sv", "assign out_free = !ent_valid || ent_ready;",
     "assign out_free = 1'b1;"),
    ("close on a beat before the last", "beat format", "encoder", "close_64", [],
     "entry_gearbox.sv",
     "        ent_last    <= 1'b0;\n        ent_close   <= 1'b0;",
     "        ent_last    <= 1'b0;\n        ent_close   <= in_finish;"),
    ("three idle steps per update", "rate", "encoder", "rate", ["+rate=8"],
     "feed_encoder.sv", ": 4'(BOOK_UPDATE_HEAD_CHUNKS - 1);",
     ": 4'(BOOK_UPDATE_HEAD_CHUNKS + 2);"),
    ("close at 63 entries", "close flag", "encoder", "close_64", [],
     "feed_encoder.sv", "entries_next == 7'(ENTRY_MAX)", "entries_next == 7'(ENTRY_MAX - 1)"),
    ("price base kept across datagrams", "entry bytes", "encoder", "close_64", [],
     "feed_encoder.sv", "assign base_now     = open ? base : 32'd0;",
     "assign base_now     = base;"),
    ("EVENT_CLOSE ignored", "close flag", "encoder", "close_event", [],
     "feed_encoder.sv", "if (accept && ev.kind == EVENT_CLOSE && open) begin",
     "if (accept && ev.kind == EVENT_CLOSE && open && 1'b0) begin"),
    ("record port ready in reset", "reset", "pass", "pass_basic", [],
     "pass_through.sv", "assign rec_ready = running && !busy;", "assign rec_ready = !busy;"),
    ("CRC seeded with zero", "entry bytes", "pass", "pass_basic", [],
     "pass_through.sv", "        crc  <= '1;", "        crc  <= '0;"),
    ("pass-through closes at 33", "close flag", "pass", "pass_close_32", [],
     "pass_through.sv", "entries == 5'(DGRAM_RECORDS - 1)", "entries == 5'(DGRAM_RECORDS - 1) && 1'b0"),
    ("snapshot read before snap_done", "entry bytes", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "          else if (done) begin", "          else if (1'b1) begin"),
    ("snapshot ignores enable", "snapshot enable", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "        IDLE:\n          if (enable) begin",
     "        IDLE:\n          if (1'b1) begin"),
    ("snapshot waits through a reset", "run limit", "snapshot", "snapshot_walk",
     ["+chan_reset=1"], "snapshot_publisher.sv",
     "        WAIT:\n          if (channel_reset)", "        WAIT:\n          if (1'b0)"),
    ("pass-through count kept over reset", "close flag", "pass", "pass_reset_mid", [],
     "pass_through.sv", "      entries   <= '0;\n", ""),
    ("snapshot skips every other instrument", "snapshot skip", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "snap_instrument <= snap_instrument + 8'd1;",
     "snap_instrument <= snap_instrument + 8'd2;"),
    ("snapshot sends an empty level", "entry bytes", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "          if (occupied_q) begin\n            base",
     "          if (1'b1) begin\n            base"),
    ("no restart mark after reset", "snapshot skip", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "      mark_pending    <= 1'b1;", "      mark_pending    <= 1'b0;"),
    ("restart mark sent while disabled", "snapshot enable", "snapshot", "snapshot_walk", [],
     "snapshot_publisher.sv", "        IDLE:\n          if (enable) begin",
     "        IDLE:\n          if (enable || mark_pending) begin"),
    ("snapshot slice ignores a stall", "stall hold", "snapshot", "snapshot_walk", ["+stall=40"],
     "snapshot_publisher.sv", "assign slice_free = !ent_valid || ent_ready;",
     "assign slice_free = 1'b1;"),
    ("snapshot slice ready ignores its spare", "assertion", "snapshot", "snapshot_walk",
     ["+stall=5", "+stall_length=16"], "snapshot_publisher.sv",
     "gear_ready <= slice_free || (!spare_valid && !slice_take);", "gear_ready <= 1'b1;"),
    ("trade sent as BookUpdate", "template id", "encoder", "trade_switch", [],
     "feed_encoder.sv", "assign is_trade     = ev.kind == EVENT_UPDATE && ev.action == ACT_TRADE;",
     "assign is_trade     = 1'b0;"),
    ("trade coded with BookUpdate fields", "entry bytes", "encoder", "trade_alone", [],
     "feed_encoder.sv", "        job_trade         <= is_trade;",
     "        job_trade         <= 1'b0;"),
    ("trade leaves the delta base", "entry bytes", "encoder", "trade_delta_base", [],
     "feed_encoder.sv", "base              <= ev.kind == EVENT_UPDATE ? ev.price : base_now;",
     "base              <= ev.kind == EVENT_UPDATE && !is_trade ? ev.price : base_now;"),
    ("trade side and level swapped", "entry bytes", "encoder", "trade_unsigned_boundaries", [],
     "fast_templates_pkg.sv",
     "        // Side\n        chunk = chunk_append(chunk, {32'd0, 1'b1, 7'(source.side)}, 3'd1);\n"
     "        // Level\n        chunk = chunk_append(chunk, {32'd0, 1'b1, 7'(source.level)}, 3'd1);",
     "        // Level\n        chunk = chunk_append(chunk, {32'd0, 1'b1, 7'(source.level)}, 3'd1);\n"
     "        // Side\n        chunk = chunk_append(chunk, {32'd0, 1'b1, 7'(source.side)}, 3'd1);"),
    ("trade takes five idle steps", "slot", "encoder", "trade_slot", ["+slot=8"],
     "feed_encoder.sv", "assign last_step  = job_status ?",
     "assign last_step  = job_trade ? 4'(BOOK_UPDATE_HEAD_CHUNKS + 4) : job_status ?"),
    ("trade takes five idle steps, output", "slot output", "encoder", "trade_slot", ["+slot=8"],
     "feed_encoder.sv", "assign last_step  = job_status ?",
     "assign last_step  = job_trade ? 4'(BOOK_UPDATE_HEAD_CHUNKS + 4) : job_status ?"),
]


def expect_plant(binary, name, check, mode, case, edit):
    directory = PLANT_DIR / "expect"
    directory.mkdir(parents=True, exist_ok=True)
    lines = (CASE_DIR / (case + ".expect")).read_text().splitlines()
    edit(lines)
    (directory / (case + ".expect")).write_text("\n".join(lines) + "\n")
    passed, failed, output = run_tests.run_case(binary, mode, case, [], expect_dir=directory,
                                                input_dir=CASE_DIR)
    if check == "summary":
        return failed > 0 and "without a summary" in output, output
    return failed > 0 and ("FAIL %s:" % check) in output, output


def rtl_plant(name, check, mode, case, options, file_name, old, new):
    directory = PLANT_DIR / name.replace(" ", "_")
    rtl = directory / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl" / "feed", rtl)
    text = (rtl / file_name).read_text()
    if text.count(old) != 1:
        return False, "plant site not found once in %s: %r" % (file_name, old)
    (rtl / file_name).write_text(text.replace(old, new))
    ok, output = run_tests.build(directory / "sim", rtl)
    if not ok:
        return False, output
    passed, failed, output = run_tests.run_case(directory / "sim" / "Vtb_feed", mode, case, options)
    if check == "assertion":
        return failed > 0 and "Assertion failed" in output, output
    return failed > 0 and ("FAIL %s:" % check) in output, output


def template_plant():
    """Two BookUpdate fields swapped in a copy of the template file."""
    text = (ROOT / "templates" / "mdp_templates.xml").read_text()
    old = '    <uInt32 name="Action" id="1"/>\n    <uInt32 name="Side" id="2"/>'
    new = '    <uInt32 name="Side" id="2"/>\n    <uInt32 name="Action" id="1"/>'
    if text.count(old) != 1:
        return False, "plant site not found in the template file"
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "mdp_templates.xml"
        copy.write_text(text.replace(old, new))
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_fast_tables.py"),
                                 "--templates", str(copy), "--check"],
                                capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode == 1 and "stale" in output, output


def case_file_plant():
    """One expected byte changed in a copy of the committed case files."""
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "feed"
        shutil.copytree(CASE_DIR, copy)
        path = copy / "status.expect"
        lines = path.read_text().splitlines()
        flip_byte(lines)
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, str(ROOT / "tb" / "feed" / "gen_feed_cases.py"),
                                 "--check", "--case-dir", str(copy)],
                                capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode == 1 and "stale" in output, output


def model_plant():
    """Trade Side and Level swapped in a copy of the model, which the
    hand-coded entries must catch."""
    old = "uint(event.instrument) + uint(event.side) + uint(event.level + 1)"
    new = "uint(event.instrument) + uint(event.level + 1) + uint(event.side)"
    with tempfile.TemporaryDirectory() as scratch:
        for name in ("feed_model.py", "gen_feed_cases.py"):
            shutil.copy(ROOT / "tb" / "feed" / name, Path(scratch) / name)
        path = Path(scratch) / "feed_model.py"
        text = path.read_text()
        if text.count(old) != 1:
            return False, "plant site not found in feed_model.py"
        path.write_text(text.replace(old, new))
        result = subprocess.run([sys.executable, str(Path(scratch) / "gen_feed_cases.py"),
                                 "--check", "--case-dir", str(CASE_DIR)],
                                capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode == 1 and "hand-coded" in output, output


def main():
    binary_dir = run_tests.BUILD_DIR / "sim"
    ok, output = run_tests.build(binary_dir)
    if not ok:
        print(output)
        print("0 caught, 1 missed")
        return 1
    binary = binary_dir / "Vtb_feed"

    results = []
    for name, check, mode, case, edit in EXPECT_PLANTS:
        results.append((name, check) + expect_plant(binary, name, check, mode, case, edit))
    for plant in RTL_PLANTS:
        results.append((plant[0], plant[1]) + rtl_plant(*plant))
    results.append(("template fields swapped", "generated package") + template_plant())
    results.append(("committed case file edited", "case files") + case_file_plant())
    results.append(("model trade fields swapped", "hand-coded entries") + model_plant())

    caught = 0
    for name, check, ok, output in results:
        print("%-36s %-18s %s" % (name, check, "caught" if ok else "MISSED"))
        if not ok:
            print("\n".join(output.splitlines()[-20:]))
        caught += ok
    print("%d caught, %d missed" % (caught, len(results) - caught))
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
