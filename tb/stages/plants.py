#!/usr/bin/env python3
# ============================================================================
# plants.py : planted faults in the reset copies and request stage
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COPIES = "rtl/top/reset_sync_copies.sv"
STAGE = "rtl/top/request_stage.sv"
TOP = "rtl/mdp_top.sv"

# ============================================================================
# Plants: name, what it does, file, line as written, line as planted
# ============================================================================
# The core and channel synchronizers are built by the same module as the
# transmit one, so a copy is named by the synchronizer's copy count as well
# as by its index (13 transmit, 12 core, 3 for each channel).
PLANTS = [
    ("copy_sync_set",
     "copy 4 (pair 1 MAC A) set synchronously instead of asynchronously",
     COPIES,
     '        .SRMODE ("ASYNC")\n',
     '        .SRMODE (COPIES == 13 && n == 4 ? "LSR_OVER_CE" : "ASYNC")\n'),
    ("copy_late_stage",
     "copy 2 (pair 0 MAC B) fed from the last synchronizer stage, one edge late",
     COPIES,
     "      assign inputs = chain[STAGES-2];\n",
     "      assign inputs = COPIES == 13 && n == 2 ? chain[STAGES-1] : chain[STAGES-2];\n"),
    ("stage_no_spent",
     "request stage offers again while the requester holds its valid (spent flag removed)",
     STAGE,
     "      stage_valid   <= request_valid && !take && !spent;\n",
     "      stage_valid   <= request_valid && !take;\n"),
    ("core_copy_late_stage",
     "core copy 7 (feed pair 1) fed from the synchronizer's first stage, one edge late",
     COPIES,
     "      assign inputs = {stages[COPY_STAGES-2:0], 1'b0};\n",
     "      assign inputs = {stages[COPY_STAGES-2:0], COPIES == 12 && n == 7 ? chain[0] : 1'b0};\n"),
    ("chan_copy_sync_set",
     "channel copy 1 (pass-through core) of every channel set synchronously instead of asynchronously",
     COPIES,
     '        .SRMODE ("ASYNC")\n',
     '        .SRMODE (COPIES == 3 && n == 1 ? "LSR_OVER_CE" : "ASYNC")\n'),
    ("pair_channel_map",
     "feed pair 1 takes its channel reset from the copy of channel 0",
     TOP,
     "    assign pair_rst      = (p < 3) ? chan_rst_copies[3*(p % 3) + CHAN_COPY_PAIR] : pair_core_rst;\n",
     "    assign pair_rst      = (p < 3) ? chan_rst_copies[3*((p == 1) ? 0 : p) + CHAN_COPY_PAIR] : pair_core_rst;\n"),
    ("mgmt_core_map",
     "management port takes core copy 10 (snapshot publisher) instead of 11",
     TOP,
     "    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_MGMT]),\n",
     "    .core_clk(core_clk), .core_rst(core_rst_copies[CORE_COPY_SNAPSHOT]),\n"),
]


def plant(name, text, file, original, planted, root, build, jobs):
    """Build the testbench on a planted copy of rtl/ and sim/ and run it. The
    plant is caught only if the run fails on a check."""
    folder = os.path.join(build, name)
    tree = os.path.join(folder, "tree")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for part in ("rtl", "sim"):
        shutil.copytree(os.path.join(root, part), os.path.join(tree, part))

    path = os.path.join(tree, file)
    with open(path) as source:
        content = source.read()
    if content.count(original) != 1:
        print("NOT APPLIED %s: line found %d times in %s" % (name, content.count(original), file))
        return False
    with open(path, "w") as out:
        out.write(content.replace(original, planted))

    command = ["make", "-C", HERE, "test", "SOURCE=" + tree, "BUILD=" + folder, "JOBS=%d" % jobs]
    with open(os.path.join(folder, "make.log"), "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    run_log = os.path.join(folder, "run.log")
    lines = open(run_log).read().splitlines() if os.path.exists(run_log) else []
    failed = [line.strip() for line in lines if line.strip().startswith("FAIL")]
    if process.returncode == 0:
        print("MISSED %s: %s" % (name, text))
        return False
    if not failed:
        print("NOT RUN %s: the testbench did not build or run (%s)" % (name, os.path.join(folder, "make.log")))
        return False
    print("CAUGHT %s: %s" % (name, text))
    for line in failed:
        print("       %s" % line)
    return True


def main():
    parser = argparse.ArgumentParser(description="planted faults in the reset copies and request stage")
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    caught = 0
    for name, text, file, original, planted in PLANTS:
        if plant(name, text, file, original, planted, arguments.root, arguments.build, arguments.jobs):
            caught += 1
    print("%d of %d plants caught" % (caught, len(PLANTS)))
    return 0 if caught == len(PLANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
