#!/usr/bin/env python3
# ============================================================================
# run_tests.py : build and run the feed unit testbench
# ============================================================================
"""Run every feed unit case and print the closing line "N passed, M failed".

A missing tool, a failed build, a crash, a time-out or a run without its
summary line counts as a failure. Each run takes the seed that its row names,
or seed 1, and --seed gives every run the same seed instead."""

import argparse
import pathlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases" / "feed"
BUILD_DIR = pathlib.Path(os.environ.get("FEED_BUILD", ROOT / "build" / "feed"))
SUMMARY = re.compile(r"^(\S+): (\d+) entries, (\d+) passed, (\d+) failed$", re.M)
RUN_TIMEOUT = 600

# ============================================================================
# Runs: mode, case, options
# ============================================================================
STALLED = ["+stall=30", "+gap=20"]


def run_list():
    runs = []
    for line in (CASE_DIR / "cases.list").read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        mode, name = line.split()
        runs.append((mode, name, []))
        runs.append((mode, name, STALLED + ["+verilator+seed+11"]))
    runs.append(("encoder", "rate", ["+rate=8"]))
    runs.append(("encoder", "resync_burst", ["+rate=8"]))
    runs.append(("encoder", "rate", ["+slot=8"]))
    runs.append(("encoder", "trade_slot", ["+slot=8"]))
    runs.append(("encoder", "trade_close_64", ["+slot=8"]))
    runs.append(("pass", "pass_random", ["+rate=8"]))
    runs.append(("snapshot", "snapshot_walk", ["+stall=50", "+gap=80", "+verilator+seed+3"]))
    runs.append(("snapshot", "snapshot_walk", ["+stall=5", "+stall_length=16"]))
    runs.append(("snapshot", "snapshot_walk", ["+chan_reset=1"]))
    runs.append(("snapshot", "snapshot_walk", ["+chan_reset=2"] + STALLED))
    return runs


SEED_OPTION = "+verilator+seed+"


def seeded(options, seed):
    """Options with the run's seed replaced by seed, or seed 1 where neither
    is given."""
    named = [option for option in options if option.startswith(SEED_OPTION)]
    others = [option for option in options if not option.startswith(SEED_OPTION)]
    if seed is None:
        return options if named else options + [SEED_OPTION + "1"]
    return others + [SEED_OPTION + str(seed)]


def build(output, rtl_dir=None):
    if shutil.which("verilator") is None:
        return False, "verilator not found"
    environment = dict(os.environ)
    if rtl_dir:
        environment["FEED_RTL_DIR"] = str(rtl_dir)
    result = subprocess.run([str(ROOT / "tb" / "feed" / "build.sh"), str(output)],
                            capture_output=True, text=True, env=environment)
    return result.returncode == 0, result.stdout + result.stderr


def run_case(binary, mode, name, options, expect_dir=CASE_DIR, input_dir=None):
    """(passed, failed, output) of one run. A run that ends without its
    summary line counts as one failure."""
    case = (input_dir or expect_dir) / name
    arguments = [str(binary), "+mode=" + mode, "+case=" + str(case)] + options
    if input_dir:
        arguments.append("+expect=" + str(expect_dir / name))
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=RUN_TIMEOUT,
                                cwd=ROOT)
    except subprocess.TimeoutExpired:
        return 0, 1, "time-out after %d s" % RUN_TIMEOUT
    output = result.stdout + result.stderr
    match = SUMMARY.search(output)
    if result.returncode != 0 or not match:
        return 0, 1, output + "\nrun ended without a summary (exit %d)" % result.returncode
    return int(match.group(3)), int(match.group(4)), output


def generator_checks():
    """Freshness of the generated package and of the case files."""
    results = []
    for script in (["scripts/gen_fast_tables.py", "--check"],
                   ["tb/feed/gen_feed_cases.py", "--check"]):
        result = subprocess.run([sys.executable] + script, capture_output=True, text=True,
                                cwd=ROOT)
        results.append((" ".join(script), result.returncode == 0,
                        (result.stdout + result.stderr).strip()))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--seed", type=int, help="seed of every run")
    parser.add_argument("--build-only", action="store_true", help="build the testbench and stop")
    parser.add_argument("--no-build", action="store_true", help="run the testbench already built")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for name, ok, text in generator_checks():
        print("%-52s %s" % (name, "pass" if ok else "FAIL"))
        if not ok:
            print(text)
        passed += ok
        failed += not ok

    binary_dir = BUILD_DIR / "sim"
    if arguments.no_build:
        ok = (binary_dir / "Vtb_feed").is_file()
        text = "no testbench in %s" % binary_dir
    else:
        ok, text = build(binary_dir)
    if not ok:
        print(text)
        print("testbench build failed")
        print("%d passed, %d failed" % (passed, failed + 1))
        return 1
    if arguments.build_only:
        print("testbench built in %s" % binary_dir)
        return 0 if failed == 0 else 1

    for mode, name, row_options in run_list():
        options = seeded(row_options, arguments.seed)
        case_passed, case_failed, output = run_case(binary_dir / "Vtb_feed", mode, name, options)
        label = "%s %s %s" % (mode, name, " ".join(options))
        print("%-52s %6d passed %4d failed" % (label.strip(), case_passed, case_failed))
        if case_failed or arguments.verbose:
            print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
        passed += case_passed
        failed += case_failed

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
