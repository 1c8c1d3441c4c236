#!/usr/bin/env python3
# ============================================================================
# regress.py : testbenches over many seeds, side by side
# ============================================================================
"""Run the unit testbenches and the top-level short set over many seeds.

A seed passes only when every run of it exits with status 0 and prints its
result line, so a failed build, a crash, a missing result line or a time-out
fails it.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = sys.executable
SOURCE_FOLDERS = ("rtl", "sim", "tb", "mdp", "tests", "templates", "scripts", "flow")
TESTBENCHES = ["link", "validator", "feed", "tx", "mgmt", "stages", "top"]
MINIMUM_SEEDS = {"link": 40}
DEFAULT_MINIMUM = 10
LINK_SEEDS = 100
UNIT_SEEDS = 20
TOP_SEEDS = 10
BUILD_WEIGHT = 4
UNIT_TIMEOUT_S = 600
TOP_TIMEOUT_S = 1200
BUILD_TIMEOUT_S = 1800

# closing lines of a run that passed and of one that failed
RESULT = r"^[1-9]\d* passed, 0 failed$"
FAILED_COUNT = r"^.*\b\d+ passed, [1-9]\d* failed$"

# text that differs between two runs of one seed
VOLATILE = [re.compile(pattern) for pattern in (
    r"walltime [\d.]+ s", r"speed [\d.]+ \S+", r"cpu [\d.]+ s", r"allocated \d+ MB",
    r"wall_s=[\d.]+", r"runs took \d+ s", r"\+verilator\+seed\+\d+", r"/\S+/")]


# ============================================================================
# Jobs
# ============================================================================

@dataclass
class Job:
    key: tuple
    command: list
    log: str
    cwd: str
    env: dict = field(default_factory=dict)
    weight: int = 1
    timeout: int = UNIT_TIMEOUT_S
    needs: tuple = ()
    patterns: tuple = ()
    seconds: float = 0.0
    status: str = "waiting"
    reason: str = ""


def clean_environment(extra):
    """The caller's make flags stay out of the testbench makefiles, so that
    a SEED or BUILD given to the top-level make never reaches them."""
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "SEED", "BUILD")}
    environment.update(extra)
    return environment


def verdict(job, returncode, text):
    """Empty when the run passed, else the reason."""
    if returncode != 0:
        reason = "exit status %d" % returncode
        failing = [line.strip() for line in text.splitlines()
                   if re.match(r"\s*(FAIL|ERROR|%Error|%Fatal|Assertion)", line)]
        return reason + (": " + failing[0][:160] if failing else "")
    failing = re.search(FAILED_COUNT, text, re.M)
    if failing:
        return failing.group(0)
    for pattern in set(job.patterns):
        wanted = job.patterns.count(pattern)
        found = len(re.findall(pattern, text, re.M))
        if found < wanted:
            return "no line matching %s" % pattern if wanted == 1 else \
                "%d of %d lines matching %s" % (found, wanted, pattern)
    return ""


class Runner:
    def __init__(self, jobs, slots):
        self.jobs = jobs
        self.slots = slots
        self.free = slots
        self.lock = threading.Condition()
        self.processes = {}
        self.threads = []
        self.stopping = False

    def run_one(self, job):
        started = time.time()
        os.makedirs(os.path.dirname(job.log), exist_ok=True)
        os.makedirs(job.cwd, exist_ok=True)
        with open(job.log, "w") as log:
            log.write("$ %s\n" % shlex.join(job.command))
            log.flush()
            try:
                process = subprocess.Popen(job.command, cwd=job.cwd, env=clean_environment(job.env),
                                           stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            except OSError as error:
                job.status, job.reason = "failed", "cannot start: %s" % error
                return
            with self.lock:
                self.processes[job.key] = process
            try:
                returncode = process.wait(timeout=job.timeout)
                timed_out = False
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                returncode = process.wait()
                timed_out = True
            with self.lock:
                self.processes.pop(job.key, None)
        job.seconds = time.time() - started
        with open(job.log) as log:
            text = log.read()
        if timed_out:
            job.status, job.reason = "failed", "time-out after %d s" % job.timeout
        elif self.stopping:
            job.status, job.reason = "failed", "stopped"
        else:
            job.reason = verdict(job, returncode, text)
            job.status = "failed" if job.reason else "passed"
        with open(job.log, "a") as log:
            log.write("\nregress: %s in %.1f s%s\n" % (job.status, job.seconds,
                                                      ", " + job.reason if job.reason else ""))

    def worker(self, job):
        try:
            self.run_one(job)
        except Exception as error:                       # a crash here fails the job
            job.status, job.reason = "failed", "runner error: %s" % error
        finally:
            with self.lock:
                self.free += job.weight
                self.lock.notify_all()

    def ready(self, job):
        """True to start, None to wait, False when a job it needs failed."""
        for need in job.needs:
            status = self.by_key[need].status
            if status == "failed":
                return False
            if status != "passed":
                return None
        return True

    def run(self):
        self.by_key = {job.key: job for job in self.jobs}
        pending = list(self.jobs)
        threads = self.threads
        with self.lock:
            while pending and not self.stopping:
                started = False
                for job in list(pending):
                    state = self.ready(job)
                    if state is False:
                        job.status = "failed"
                        job.reason = "not run, " + ", ".join(
                            "%s: %s" % ("/".join(map(str, need)), self.by_key[need].reason)
                            for need in job.needs if self.by_key[need].status == "failed")
                        pending.remove(job)
                        continue
                    weight = min(job.weight, self.slots)
                    if state and weight <= self.free:
                        job.weight = weight
                        job.status = "running"
                        self.free -= weight
                        pending.remove(job)
                        thread = threading.Thread(target=self.worker, args=(job,), daemon=True)
                        threads.append(thread)
                        thread.start()
                        started = True
                if pending and not started:
                    self.lock.wait(timeout=5)
        self.join()

    def join(self):
        for thread in self.threads:
            while thread.is_alive():
                thread.join(timeout=1)

    def stop(self):
        with self.lock:
            self.stopping = True
            for process in self.processes.values():
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            self.lock.notify_all()


# ============================================================================
# Testbenches
# ============================================================================



def unit_jobs(name, seeds, out, tree):
    """Build job and one job per seed of a unit testbench. A seed runs every
    image that the testbench's own test target runs, in the same order."""
    image = os.path.join(out, name, "image")
    drain = os.path.exists(os.path.join(tree, "tb", "validator", "tb_link_drain.sv"))
    rx_stop = os.path.exists(os.path.join(tree, "tb", "mgmt", "tb_rx_stop.sv"))
    build = {
        "link": ["make", "-C", "tb/link", "BUILD=" + image, os.path.join(image, "sim", "Vlink_rx_tb")],
        "validator": ["make", "-C", "tb/validator", "BUILD=" + image, os.path.join(image, "Vtb_validator")]
                     + ([os.path.join(image, "drain", "Vtb_link_drain")] if drain else []),
        "feed": [PYTHON, "tb/feed/run_tests.py", "--build-only"],
        "tx": ["make", "-C", "tb/tx", "build", "BUILD=" + image],
        "mgmt": ["make", "-C", "tb/mgmt", "build", "BUILD=" + image] + (["build-rx-stop"] if rx_stop else []),
        "stages": ["make", "-C", "tb/stages", "build", "BUILD=" + image, "JOBS=%d" % BUILD_WEIGHT],
    }[name]
    environment = {"FEED_BUILD": image} if name == "feed" else {}
    jobs = [Job((name, "build"), build, os.path.join(out, name, "build.log"), tree, env=environment,
                weight=BUILD_WEIGHT, timeout=BUILD_TIMEOUT_S)]

    for seed in seeds:
        plusarg = "+verilator+seed+%d" % seed
        steps, patterns = {
            "link": ([[os.path.join(image, "sim", "Vlink_rx_tb"), plusarg]], [RESULT]),
            "validator": ([[os.path.join(image, "Vtb_validator"), "+records=4000", plusarg,
                            "+verilator+rand+reset+2", "+trace=trace.txt"],
                           [PYTHON, os.path.join(tree, "tb", "validator", "check_trace.py"), "trace.txt"]],
                          [RESULT, r"^trace check passed$"]),
            "feed": ([[PYTHON, os.path.join(tree, "tb", "feed", "run_tests.py"), "--no-build",
                       "--seed", str(seed)]], [RESULT]),
            "tx": ([[os.path.join(image, "obj_tb", "tb_tx"), plusarg]], [RESULT]),
            "mgmt": ([[os.path.join(image, "tb_mgmt"), plusarg]], [r"^mgmt: [1-9]\d* passed, 0 failed$"]),
            "stages": ([[os.path.join(image, "Vtb_stages"), plusarg]], [r"^tb_stages: PASS$"]),
        }[name]
        if name == "validator" and drain:
            steps.insert(0, [os.path.join(image, "drain", "Vtb_link_drain"), plusarg])
            patterns.append(RESULT)
        if name == "mgmt" and rx_stop:
            steps.insert(0, [os.path.join(image, "rx_stop", "tb_rx_stop"), plusarg])
            patterns.append(r"^PASS rx_read_count_after_stop$")
        command = steps[0] if len(steps) == 1 else \
            ["bash", "-c", "set -e; " + "; ".join(" ".join(shlex.quote(word) for word in step) for step in steps)]
        jobs.append(Job((name, seed), command, os.path.join(out, name, "seed%d.log" % seed),
                        os.path.join(out, name, "seed%d" % seed), env=environment,
                        needs=((name, "build"),), patterns=tuple(patterns)))
    return jobs


def top_runs(tree):
    """Names and images of the short set, from the runner's own table."""
    sys.path.insert(0, os.path.join(tree, "tb", "top"))
    import run_cases                                          # noqa: E402
    return [(run.name, run.image) for run in run_cases.RUNS if "short" in run.sets]


def top_takes_seed(tree):
    result = subprocess.run([PYTHON, os.path.join(tree, "tb", "top", "run_cases.py"), "--help"],
                            capture_output=True, text=True, env=clean_environment({}))
    return result.returncode == 0 and "--seed" in result.stdout


def top_jobs(seeds, out, tree):
    image = os.path.join(out, "top", "image")
    jobs = []
    for flavour in ("pass", "full"):
        jobs.append(Job(("top", "build", flavour),
                        ["make", "-C", "tb/top", "%s/%s/Vtb_top" % (image, flavour), "BUILD=" + image,
                         "JOBS=%d" % BUILD_WEIGHT],
                        os.path.join(out, "top", "build_%s.log" % flavour), tree,
                        weight=BUILD_WEIGHT, timeout=BUILD_TIMEOUT_S))
    # The member decodes read the captures of the full-image runs of their
    # seed, as the testbench's own test target does after its runs.
    runs = top_runs(tree)
    member = os.path.exists(os.path.join(tree, "tb", "top", "member_runs.py"))
    for seed in seeds:
        directory = os.path.join(out, "top", "seed%d" % seed)
        for run, flavour in runs:
            jobs.append(Job(("top", seed, run),
                            [PYTHON, os.path.join(tree, "tb", "top", "run_cases.py"), "--build", image,
                             "--run", run, "--seed", str(seed), "--jobs", "1"],
                            os.path.join(directory, run + ".log"), tree,
                            needs=(("top", "build", flavour),), timeout=TOP_TIMEOUT_S,
                            patterns=(r"^PASS %s\b" % re.escape(run), r"^1 passed, 0 failed$")))
        if member:
            jobs.append(Job(("top", seed, "member"),
                            [PYTHON, os.path.join(tree, "tb", "top", "member_runs.py"), "--build", image,
                             "--set", "short", "--seed", str(seed), "--jobs", "1", "--every-kind",
                             "--out", os.path.join(directory, "member.json"),
                             "--rst", os.path.join(directory, "member.rst")],
                            os.path.join(directory, "member.log"), tree,
                            needs=tuple(("top", seed, run) for run, flavour in runs if flavour == "full"),
                            timeout=TOP_TIMEOUT_S, patterns=(r"^member: pass\b",)))
    return jobs, [run for run, _ in runs] + (["member"] if member else [])


# ============================================================================
# Results
# ============================================================================

def digest(paths):
    """Hash of the logs with their timing figures and paths removed, to show
    whether the seed changed what a testbench printed."""
    total = hashlib.sha256()
    for path in paths:
        with open(path, errors="replace") as source:
            for line in source:
                if line.startswith("$ ") or line.startswith("regress: "):
                    continue
                for pattern in VOLATILE:
                    line = pattern.sub("", line)
                total.update(line.encode())
    return total.hexdigest()


def gather(jobs, plan, top_names):
    results = {}
    by_key = {job.key: job for job in jobs}
    for name, seeds in plan.items():
        entry = {"seeds": list(seeds), "failed": [], "passed": 0, "reasons": {}, "seconds": 0.0,
                 "digests": set(), "finished": True}
        for seed in seeds:
            if name == "top":
                keys = [("top", seed, run) for run in top_names]
            else:
                keys = [(name, seed)]
            seed_jobs = [by_key[key] for key in keys]
            entry["seconds"] += sum(job.seconds for job in seed_jobs)
            failures = [job for job in seed_jobs if job.status != "passed"]
            if any(job.status in ("waiting", "running") for job in seed_jobs):
                entry["finished"] = False
            if failures:
                entry["failed"].append(seed)
                entry["reasons"][seed] = ["%s%s" % ("%s: " % job.key[2] if name == "top" else "",
                                                    job.reason or job.status) for job in failures]
            else:
                entry["passed"] += 1
            logs = [job.log for job in seed_jobs if os.path.exists(job.log)]
            if logs:
                entry["digests"].add(digest(logs))
        results[name] = entry
    return results


def write_json(path, results, complete):
    """One line per testbench."""
    items = ["  %s: %s" % (json.dumps(name), json.dumps({"seeds": entry["seeds"], "failed": entry["failed"],
                                                         "passed": entry["passed"]}))
             for name, entry in results.items()]
    with open(path, "w") as out:
        out.write('{"complete": %s, "testbenches": {\n%s\n}}\n' % (json.dumps(complete), ",\n".join(items)))


def write_rst(path, results, complete, jobs_count, seconds, origin, note):
    rows = [("Testbench", "Seeds", "Passed", "Failed", "Failing seeds", "Distinct logs", "CPU s")]
    for name, entry in results.items():
        seeds = entry["seeds"]
        span = "%d to %d" % (seeds[0], seeds[-1]) if seeds == list(range(seeds[0], seeds[-1] + 1)) \
            else " ".join(map(str, seeds))
        rows.append((name, span, str(entry["passed"]), str(len(entry["failed"])),
                     " ".join(map(str, entry["failed"])) or "none", str(len(entry["digests"])),
                     "%.0f" % entry["seconds"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    lines = ["Seed Regression", "===============", ""]
    lines.append("The testbenches of %s were run with %d processes in %.1f minutes. The regression "
                 "is %s." % (origin, jobs_count, seconds / 60.0, "complete" if complete else "NOT complete"))
    if note:
        lines.append(note)
    lines += ["", "The verdicts per testbench are below. A distinct log is a per-seed log that differs "
              "from the others once timing figures are removed.", "", rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines += [rule, ""]

    failing = [(name, seed, reasons) for name, entry in results.items()
               for seed, reasons in sorted(entry["reasons"].items())]
    if failing:
        lines += ["The failing seeds and the first reason of each run are below.", ""]
        for name, seed, reasons in failing:
            lines.append("- %s seed %d: %s" % (name, seed, "; ".join(reasons[:6])
                                                + (" and %d more" % (len(reasons) - 6)
                                                   if len(reasons) > 6 else "")))
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


# ============================================================================
# Source copy
# ============================================================================
# Every run reads its checker, cases and RTL from one copy of the tree taken
# at the start, so that files edited during the regression reach no seed.

def copy_tree(destination):
    if os.path.isdir(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for folder in SOURCE_FOLDERS:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(destination, folder), symlinks=True,
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))


def tree_origin():
    """Commit of the tree and the number of its files that differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--", *SOURCE_FOLDERS], cwd=ROOT,
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "a tree that is not a git checkout"
    changed = len([line for line in status.splitlines() if line.strip()])
    if changed:
        return "the work tree of commit %s with %d changed or new files" % (commit, changed)
    return "commit %s, unchanged" % commit


# ============================================================================
# Main
# ============================================================================

def seed_list(count, first):
    return list(range(first, first + count))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "regress"),
                        help="build folder, build/regress by default")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("JOBS") or 10),
                        help="processes side by side, JOBS or 10 by default")
    parser.add_argument("--link-seeds", type=int, default=LINK_SEEDS, help="seeds of the link unit testbench")
    parser.add_argument("--unit-seeds", type=int, default=UNIT_SEEDS, help="seeds of every other unit testbench")
    parser.add_argument("--top-seeds", type=int, default=TOP_SEEDS, help="seeds of the top-level short set")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--only", action="append", choices=TESTBENCHES,
                        help="run only these testbenches (the regression is then not complete)")
    arguments = parser.parse_args(argv)

    out = os.path.abspath(arguments.build)
    os.makedirs(out, exist_ok=True)
    for name in ("summary.json", "summary.rst"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    for name in TESTBENCHES:
        for entry in (os.listdir(os.path.join(out, name)) if os.path.isdir(os.path.join(out, name)) else []):
            if entry.startswith("seed"):
                path = os.path.join(out, name, entry)
                shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)

    tree = os.path.join(out, "tree")
    origin = tree_origin()
    copy_tree(tree)

    names = arguments.only or TESTBENCHES
    counts = {"link": arguments.link_seeds, "top": arguments.top_seeds}
    plan = {name: seed_list(counts.get(name, arguments.unit_seeds), arguments.first_seed) for name in names}
    note = ""
    jobs = []
    top_names = []
    for name in names:
        if name == "top":
            top, top_names = top_jobs(plan["top"], out, tree)
            if not top_takes_seed(tree):
                note = ("The top-level runner takes no --seed option, so no seed can reach its "
                        "simulator and every top-level seed fails.")
                for job in top:
                    job.status, job.reason = "failed", "run_cases.py takes no --seed option"
            jobs += top
        else:
            jobs += unit_jobs(name, plan[name], out, tree)

    # top-level runs first, because they are the longest
    order = {"top": 0}
    jobs.sort(key=lambda job: (job.key[1] != "build", order.get(job.key[0], 1)))
    runner = Runner([job for job in jobs if job.status == "waiting"], max(1, arguments.jobs))
    print("regress: %d jobs with %d processes, logs in %s" % (len(runner.jobs), runner.slots, out))
    started = time.time()

    def stop(signum, frame):
        runner.stop()
    signal.signal(signal.SIGTERM, stop)
    try:
        runner.run()
    except KeyboardInterrupt:
        runner.stop()
        runner.join()
    seconds = time.time() - started

    results = gather(jobs, plan, top_names)
    complete = (not runner.stopping and set(names) == set(TESTBENCHES)
                and all(entry["finished"] for entry in results.values())
                and all(len(plan[name]) >= MINIMUM_SEEDS.get(name, DEFAULT_MINIMUM) for name in names))
    write_json(os.path.join(out, "summary.json"), results, complete)
    write_rst(os.path.join(out, "summary.rst"), results, complete, runner.slots, seconds, origin, note)

    for name, entry in results.items():
        print("%-10s %3d seeds, %3d passed, failed: %s" % (name, len(entry["seeds"]), entry["passed"],
                                                          " ".join(map(str, entry["failed"])) or "none"))
        for seed, reasons in sorted(entry["reasons"].items()):
            print("           seed %d: %s" % (seed, "; ".join(reasons[:3])))
    print("regress: %.1f minutes, summary in %s" % (seconds / 60.0, os.path.join(out, "summary.json")))
    failed = any(entry["failed"] for entry in results.values())
    return 0 if complete and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
