#!/usr/bin/env python3
# ============================================================================
# four_state.py : Icarus four-state runs of the RTL top level
# ============================================================================

import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
IMAGES = {"pass": 1, "full": 0}
NOISE = ("constant selects in always_", "Padding", "expects", "unique0 qualities",
         "cannot be synthesized", ": warning:")


def sources():
    package = [os.path.join(ROOT, "rtl", "mdp_pkg.sv")] + sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*_pkg.sv")))
    rtl = package + [path for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))
                                             + glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
                     if path not in package]
    prims = sorted(glob.glob(os.path.join(ROOT, "sim", "ecp5", "*.sv")))
    return prims + rtl


def run_image(image, build, run_ns, plant):
    started = time.time()
    directory = os.path.join(build, image)
    os.makedirs(directory, exist_ok=True)
    listing = os.path.join(directory, "files.txt")
    copy = subprocess.run([sys.executable, os.path.join(HERE, "icarus_sources.py"), "--out",
                           os.path.join(directory, "src"), "--list", listing] + sources(),
                          capture_output=True, text=True)
    if copy.returncode != 0:
        return False, [(copy.stdout + copy.stderr).strip()], time.time() - started
    with open(listing) as handle:
        files = handle.read().split()
    defines = ["-DFULL_IMAGE"] if image == "full" else []
    binary = os.path.join(directory, "tb_four_state.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012"] + defines + ["-o", binary, "-s", "tb_four_state",
                                  "-P", "tb_four_state.PASS_THROUGH=%d" % IMAGES[image]]
                                 + files + [os.path.join(HERE, "tb_four_state.sv")],
                                 capture_output=True, text=True)
    with open(os.path.join(directory, "compile.log"), "w") as log:
        log.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        lines = [line for line in (compile_run.stdout + compile_run.stderr).splitlines()
                 if not any(text in line for text in NOISE)]
        return False, ["Icarus compile failed:"] + lines[:12], time.time() - started
    command = ["vvp", "-n", binary, "+run_ns=%d" % run_ns] + (["+plant_x"] if plant else [])
    try:
        simulation = subprocess.run(command, capture_output=True, text=True, timeout=1800, cwd=directory)
    except subprocess.TimeoutExpired:
        return False, ["simulation time-out"], time.time() - started
    output = simulation.stdout + simulation.stderr
    with open(os.path.join(directory, "sim.log"), "w") as log:
        log.write(output)
    report = [line for line in output.splitlines() if line.startswith("FOUR-STATE:")]
    passed = simulation.returncode == 0 and "FOUR-STATE: PASS" in report
    assertions = [line for line in output.splitlines() if line.startswith("ERROR:")]
    if assertions:
        report.append("%d RTL assertion messages, first: %s" % (len(assertions), assertions[0]))
    if not report:
        report = ["no FOUR-STATE summary in the simulator output"]
    return passed, report, time.time() - started


def main(argv=None):
    parser = argparse.ArgumentParser(description="Icarus four-state runs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--image", action="append", choices=sorted(IMAGES))
    parser.add_argument("--run-ns", type=int, default=20000)
    parser.add_argument("--plant", action="store_true", help="force an X on TX_CTL of port A1")
    arguments = parser.parse_args(argv)

    passed = 0
    failed = 0
    for image in arguments.image or ["pass", "full"]:
        ok, report, seconds = run_image(image, arguments.build, arguments.run_ns, arguments.plant)
        print("%s four_state_%s  wall_s=%.1f" % ("PASS" if ok else "FAIL", image, seconds))
        for line in report[:16]:
            print("     - %s" % line)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
