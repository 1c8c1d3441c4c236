#!/usr/bin/env python3
# ============================================================================
# smoke.py : top-level runs on the gate netlist
# ============================================================================
"""Runs cases of tb/top/run_cases.py on the netlist simulator.

Every check of run_cases.py is made, except those whose probes the netlist
does not drive. netlist_shim.py lists them as TIED lines in probes.txt, and
each such check is left out here with a note in the run's output.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import run_cases                                                          # noqa: E402

NOTES = {
    "delivery": "record delivery not checked: rec_valid and rec_ready have no driven net",
    "fifo": "record FIFO assertions not run: the synchronized and decoded counts have no driven net",
    "entry_reset": "entries in channel reset not checked: ent_valid and ent_ready have no driven net",
    "gray": "crossing Gray step assertions not run: the netlist build leaves them out (GATE_NETLIST)",
}


def tied_checks(paths):
    checks = set()
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit("smoke: probe table %s is missing" % path)
        with open(path) as source:
            for line in source:
                fields = line.split()
                if fields and fields[0] == "MISSING":
                    raise SystemExit("smoke: %s lists a probe with no source: %s" % (path, line.strip()))
                if fields and fields[0] == "TIED":
                    if fields[3] not in NOTES:
                        raise SystemExit("smoke: unknown check %s in %s" % (fields[3], path))
                    checks.add(fields[3])
    return checks


def leave_out(checks):
    original_deliveries = run_cases.check_deliveries
    original_link_events = run_cases.check_link_events

    def check_deliveries(plan, events, result):
        if "delivery" in checks:
            result.notes.append(NOTES["delivery"])
            if any(events.deliveries):
                result.fail("record deliveries logged from tied probes")
            return
        original_deliveries(plan, events, result)

    # With its probes tied, the FIFO assertion is held in reset and must
    # report no check at all; its two counters are then set aside.
    def check_link_events(plan, events, frames, result):
        result.notes.append(NOTES["gray"])
        steps = [int(value) for value in events.counters.get("gray_steps", ["-1"])]
        if any(value != 0 for value in steps):
            result.fail("the Gray step assertion ran in a netlist build: %s" % steps)
        events.counters["gray_steps"] = ["1"]
        if "fifo" in checks:
            result.notes.append(NOTES["fifo"])
            ran = [int(value) for value in events.counters.get("fifo_checks", ["-1"])]
            if any(value != 0 for value in ran):
                result.fail("the record FIFO assertion ran on tied probes: %s" % ran)
            events.counters["fifo_checks"] = ["1"]
            events.counters["fifo_violations"] = ["0"]
        if "entry_reset" in checks:
            result.notes.append(NOTES["entry_reset"])
        original_link_events(plan, events, frames, result)
        result.metrics["gray_steps"] = "not_run"
        if "fifo" in checks:
            result.metrics["fifo_checks"] = "not_run"

    # A host operation waits in the script until its place has reached the
    # validator. With the delivery probes tied that wait can never end, so
    # the run is failed here instead of running into the time-out.
    original_build_script = run_cases.Plan.build_script

    def build_script(plan):
        original_build_script(plan)
        if "delivery" not in checks:
            return
        for line in plan.script:
            fields = line.split()
            if fields[0] == "delivered" and int(fields[2]) > 0:
                raise RuntimeError("the script waits for record delivery (%s), and %s"
                                   % (line, NOTES["delivery"].split(": ", 1)[1]))

    run_cases.check_deliveries = check_deliveries
    run_cases.check_link_events = check_link_events
    run_cases.Plan.build_script = build_script


def main(argv=None):
    parser = argparse.ArgumentParser(description="top-level runs on the gate netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--probes", action="append", required=True, help="probe table of each image")
    parser.add_argument("--plant", help="passed to run_cases.py")
    parser.add_argument("--force-netlist", action="store_true",
                        help="hold the D0 input of the A0 TXD[0] output register low")
    arguments, rest = parser.parse_known_args(argv)

    checks = tied_checks(arguments.probes)
    leave_out(checks)
    build = arguments.build
    if arguments.force_netlist:
        # A second build folder whose simulators add the plusarg that arms the force.
        build = arguments.build.rstrip("/") + "_plant"
        for image in ("pass", "full"):
            binary = os.path.join(arguments.build, image, "Vtb_top")
            if os.path.exists(binary):
                os.makedirs(os.path.join(build, image), exist_ok=True)
                script = os.path.join(build, image, "Vtb_top")
                with open(script, "w") as out:
                    out.write("#!/bin/sh\nexec %s \"$@\" +plant_netlist\n" % os.path.abspath(binary))
                os.chmod(script, 0o755)
        run_cases.PLANTS["netlist"] = "D0 of the A0 TXD[0] output register held low inside the netlist"
    forwarded = ["--build", build] + sum((["--run", name] for name in arguments.run), [])
    if arguments.plant:
        forwarded += ["--plant", arguments.plant]
    elif arguments.force_netlist:
        forwarded += ["--plant", "netlist"]
    return run_cases.main(forwarded + rest)


if __name__ == "__main__":
    sys.exit(main())
