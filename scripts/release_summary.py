#!/usr/bin/env python3
# ============================================================================
# release_summary.py : release figures, checks and summary
# ============================================================================
"""Usage:
  release_summary.py long --runs SUMMARY_JSON [--out FILE]
  release_summary.py coverage --report COVERAGE_TXT [--runs SUMMARY_JSON] [--minimum PERCENT] [--out FILE]
  release_summary.py summary --lpf FILE --committed SEED --seeds RUN_DIR... --crossings FILE
      --hierarchy FILE --long SUMMARY_JSON --coverage COVERAGE_TXT --smoke SUMMARY_JSON
      --four-state LOG --bitstream FILE --growth FILE --frozen FILE --member MEMBER_JSON
      --regress SUMMARY_JSON --out FILE

Every command fails when a figure it needs is missing or unparsed, or when a
figure misses its bound. The summary is written whole in either case, with
each missing or failing section named at its top.
"""

import argparse
import json
import math
import pathlib
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import timing_report  # noqa: E402
from timing_report import table  # noqa: E402

# ============================================================================
# Bounds
# ============================================================================
CHANNELS = 3
FEED_RATE = 4.0e6               # updates a second per channel
LINK_RATE = 9.375e6             # records a second on a full link
LATENCY_NS = 1000.0             # closing record to first bit, idle port
SKEW_NS = 16.0                  # A/B start skew
COVERAGE_PERCENT = 90.0

# every clock at least 5 % above its constrained frequency on every seed
# (Run Records, section 4)
MARGIN = 1.05
MARGIN_SEEDS = 4

LONG_RUNS = ("long_random", "long_rate", "long_worst", "long_pass_rate", "long_link_burst",
             "long_full_books")
WORST_WIRE_BYTES = 244          # eight-entry datagram alternating Trade and BookUpdate
FOUR_STATE_RUNS = ("four_state_pass", "four_state_full")

# Snapshot cycle and W (Interface Budgets, sections 7.2 and 7.3). W is the
# capture-to-pins bound plus the member skew between pairs, which is assumed.
SNAPSHOT_CYCLE_FULL_US = 2549.8
SNAPSHOT_CYCLE_EMPTY_US = 583.7
CAPTURE_TO_PINS_NS = 30793.9
PAIR_SKEW_NS = 10000.0
W_NS = 40800.0
FULL_BOOK_WALKS = 2

# Arbitration allowance T (Functional Specification, section 10.2). The
# member runs decode every long run at path skews of B against A up to T and
# above it, B later and B earlier, and a loss on one feed at a skew up to T
# must make no instrument unknown.
T_NS = 10000.0

# Member runs of the long set. Every restart kind must be removed at least
# once, and long_restarts is the run that holds them.
MEMBER_RUNS = ("long_restarts",)
MEMBER_KINDS = ("channel_restart", "late_restart", "snapshot_mark")

# seed regression
REGRESS_TESTBENCHES = ("link", "validator", "feed", "tx", "mgmt", "stages", "top")
REGRESS_SEEDS = {"link": 40}
REGRESS_SEEDS_OTHER = 10


class SummaryError(Exception):
    pass


def read_text(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SummaryError(f"{what} {path} is missing")
    text = path.read_text()
    if not text.strip():
        raise SummaryError(f"{what} {path} is empty")
    return text


def read_runs(path, what):
    try:
        runs = json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise SummaryError(f"{what} {path} is not JSON: {error}")
    if not isinstance(runs, list) or not all(isinstance(run, dict) and "name" in run for run in runs):
        raise SummaryError(f"{what} {path} is not a list of runs")
    return {run["name"]: run for run in runs}


def metric(run, key, unit=""):
    """A figure of one run as a float. Rates carry an M suffix."""
    value = run.get("metrics", {}).get(key)
    if value is None:
        raise SummaryError(f"{run['name']} has no {key} figure")
    text = str(value)
    if unit and text.endswith(unit):
        text = text[:-len(unit)]
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{run['name']}: {key} figure {value!r} is not a number")


# ============================================================================
# Long runs
# ============================================================================
def long_figures(path):
    """Rates, latency and skew of the full-length runs, and every miss."""
    runs = read_runs(path, "long-run summary")
    misses = []
    for name in LONG_RUNS:
        if name not in runs:
            raise SummaryError(f"long run {name} has no result in {path}")
        if not runs[name]["passed"]:
            failures = runs[name].get("failures") or ["no failure given"]
            misses.append(f"{name} failed: {failures[0]}")

    # runs
    run_rows = []
    worst_latency = None
    for name in LONG_RUNS:
        run = runs[name]
        samples = int(metric(run, "latency_samples"))
        skew = metric(run, "skew_ns")
        latency = "-"
        if samples:
            value = metric(run, "latency_ns")
            latency = f"{value:.1f}"
            worst_latency = value if worst_latency is None else max(worst_latency, value)
            if value > LATENCY_NS:
                misses.append(f"{name}: latency {value:.1f} ns above {LATENCY_NS:.0f} ns")
        if skew > SKEW_NS:
            misses.append(f"{name}: A/B skew {skew:.1f} ns above {SKEW_NS:.0f} ns")
        run_rows.append((name, "pass" if run["passed"] else "FAIL", f"{metric(run, 'sim_us'):.1f}",
                         f"{metric(run, 'wall_s'):.0f}", latency, samples, f"{skew:.1f}"))
    if int(metric(runs["long_random"], "latency_samples")) == 0:
        misses.append("long_random measured no latency on an idle port")

    # rates
    rate_rows = []
    rate = runs["long_rate"]
    burst = runs["long_link_burst"]
    for name in ("long_rate", "long_link_burst"):
        floor = metric(runs[name], "link_ppm_floor")
        if floor < 0:
            misses.append(f"{name}: a link clock runs {-floor:.0f} ppm below nominal")
    for channel in range(CHANNELS):
        offered = metric(rate, f"offered_{channel}", "M") * 1e6
        carried = metric(rate, f"carried_{channel}", "M") * 1e6
        updates = metric(rate, f"updates_{channel}", "M") * 1e6
        sent = int(metric(rate, f"sent_{channel}"))
        published = int(metric(rate, f"published_{channel}"))
        link = metric(burst, f"carried_{channel}", "M") * 1e6
        window = metric(burst, f"burst_{channel}", "M") * 1e6
        if offered < FEED_RATE:
            misses.append(f"channel {channel}: offered {offered / 1e6:.4f} M/s, below 4 M/s")
        if sent == 0 or published != sent:
            misses.append(f"channel {channel}: {published} updates published for {sent} records sent")
        if link < LINK_RATE:
            misses.append(f"channel {channel}: full link carried {link / 1e6:.4f} M/s, below 9.375 M/s")
        rate_rows.append((channel, f"{offered / 1e6:.3f}", f"{carried / 1e6:.3f}", sent, published,
                          f"{updates / 1e6:.3f}", f"{link / 1e6:.3f}", f"{window / 1e6:.3f}"))
    wait = metric(rate, "wait_ns")
    if wait > 2 * LATENCY_NS:
        misses.append(f"long_rate: a datagram waited {wait:.1f} ns behind its closing record")

    text = ["The full-length runs of the top-level testbench gave the figures below.", ""]
    text += table(("Run", "Result", "Simulated us", "Wall s", "Worst latency ns", "Samples",
                   "A/B skew ns"), run_rows) + [""]
    text += ["The rates of each channel are below, in millions a second. The rate run",
             "offers 4 M records a second in eight-record messages, and the burst run",
             "sends 64-record messages with no gap, so that the link credit sets its rate.",
             "Both run every link clock at or above nominal. The offered and link burst",
             "rates must reach their bounds, and every record sent must be published.",
             "The carried and feed update rates are reported only. Best 128 is the",
             "fastest stretch of 128 records of the burst run.", ""]
    text += table(("Channel", "Offered", "Carried", "Sent", "Published", "Feed updates", "Link burst",
                   "Best 128"), rate_rows) + [""]
    # worst datagram
    worst = runs["long_worst"]
    worst_rows = []
    for channel in range(CHANNELS):
        offered = metric(worst, f"offered_{channel}", "M") * 1e6
        carried = metric(worst, f"carried_{channel}", "M") * 1e6
        updates = metric(worst, f"updates_{channel}", "M") * 1e6
        sent = int(metric(worst, f"sent_{channel}"))
        published = int(metric(worst, f"published_{channel}"))
        frames_a = int(metric(worst, f"worst_frames_a_{channel}"))
        frames_b = int(metric(worst, f"worst_frames_b_{channel}"))
        if offered < FEED_RATE or carried < FEED_RATE:
            misses.append(f"long_worst channel {channel}: offered {offered / 1e6:.4f} and carried "
                          f"{carried / 1e6:.4f} M/s, bound 4 M/s")
        if sent == 0 or published != sent:
            misses.append(f"long_worst channel {channel}: {published} updates published for {sent} sent")
        if frames_a == 0 or frames_b == 0:
            misses.append(f"long_worst channel {channel}: {frames_a} and {frames_b} frames of "
                          f"{WORST_WIRE_BYTES} bytes on ports A and B")
        worst_rows.append((channel, f"{offered / 1e6:.3f}", f"{carried / 1e6:.3f}", sent, published,
                           f"{updates / 1e6:.3f}", frames_a, frames_b))
    text += ["The worst-datagram run alternates Trade and BookUpdate entries of the largest",
             f"size in every eight-record message, {WORST_WIRE_BYTES} bytes on the wire per datagram.",
             "Its offered and carried rates must reach 4 M/s, every record must be published,",
             f"and {WORST_WIRE_BYTES}-byte frames must appear on both ports of every channel pair.", ""]
    text += table(("Channel", "Offered", "Carried", "Sent", "Published", "Feed updates",
                   f"{WORST_WIRE_BYTES} B on A", f"{WORST_WIRE_BYTES} B on B"), worst_rows) + [""]
    text += textwrap.wrap(f"The worst latency over the long runs is {worst_latency:.1f} ns (bound "
                          f"1,000 ns), and the longest wait of a datagram in the rate run is {wait:.1f} "
                          "ns (bound 2,000 ns).", 78) + [""]
    cycle_text, cycle_misses = snapshot_cycle(runs["long_full_books"])
    return text + cycle_text, misses + cycle_misses


def snapshot_cycle(run):
    """Snapshot cycle and W of the full-book run against the specification."""
    misses = []
    full = metric(run, "snapshot_cycle_full_us")
    empty = metric(run, "snapshot_cycle_empty_us")
    to_pins = metric(run, "snapshot_capture_to_pins_ns")
    walks = int(metric(run, "snapshot_walks"))
    measured_w = to_pins + PAIR_SKEW_NS
    if full > SNAPSHOT_CYCLE_FULL_US:
        misses.append(f"long_full_books: snapshot cycle {full:.2f} us with full books, above "
                      f"{SNAPSHOT_CYCLE_FULL_US:.2f} us")
    if empty > SNAPSHOT_CYCLE_EMPTY_US:
        misses.append(f"long_full_books: snapshot cycle {empty:.2f} us with empty books, above "
                      f"{SNAPSHOT_CYCLE_EMPTY_US:.2f} us")
    if to_pins > CAPTURE_TO_PINS_NS:
        misses.append(f"long_full_books: capture to pins {to_pins:.1f} ns, above {CAPTURE_TO_PINS_NS:.1f} ns")
    if measured_w > W_NS:
        misses.append(f"long_full_books: W {measured_w:.1f} ns, above {W_NS:.1f} ns")
    if walks < FULL_BOOK_WALKS:
        misses.append(f"long_full_books: {walks} complete walks with full books, {FULL_BOOK_WALKS} needed")
    rows = [("cycle, full books", f"{full:.2f} us", f"{SNAPSHOT_CYCLE_FULL_US:.2f} us"),
            ("cycle, empty books", f"{empty:.2f} us", f"{SNAPSHOT_CYCLE_EMPTY_US:.2f} us"),
            ("capture to pins", f"{to_pins:.1f} ns", f"{CAPTURE_TO_PINS_NS:.1f} ns"),
            ("W, with the assumed pair skew", f"{measured_w:.1f} ns", f"{W_NS:.1f} ns")]
    text = textwrap.wrap("The full-book run measured the snapshot cycle at the A3 pins over "
                         f"{walks} complete walks with full books, and W as its longest time from a "
                         f"capture to the pins plus {PAIR_SKEW_NS:.1f} ns of skew between pairs "
                         "(assumed).", 78) + [""]
    text += table(("Figure", "Measured", "Bound"), rows) + [""]
    return text, misses


# ============================================================================
# Coverage
# ============================================================================
COVERAGE_FILE = re.compile(r"^(?P<path>\S+)\s+(?P<hit>\d+) /\s+(?P<total>\d+)\s+(?P<percent>[0-9.]+) %$")
COVERAGE_TOTAL = re.compile(r"^total (?P<hit>\d+) / (?P<total>\d+) lines, (?P<percent>[0-9.]+) %$")


def coverage_figures(path, minimum, runs_path=None):
    misses = []
    report = read_text(path, "coverage report")
    if runs_path is not None:
        for name, run in sorted(read_runs(runs_path, "coverage run summary").items()):
            if not run["passed"]:
                misses.append(f"coverage run {name} failed: {(run.get('failures') or ['-'])[0]}")
    folders = {}
    total = None
    for number, line in enumerate(report.splitlines(), 1):
        match = COVERAGE_FILE.match(line)
        if match:
            folder = str(pathlib.PurePath(match["path"]).parent)
            hit, lines = folders.get(folder, (0, 0))
            folders[folder] = (hit + int(match["hit"]), lines + int(match["total"]))
            continue
        match = COVERAGE_TOTAL.match(line)
        if match and total is None:
            total = (int(match["hit"]), int(match["total"]))
            continue
        raise SummaryError(f"{path}:{number}: unparsed line: {line!r}")
    if total is None or total[1] == 0:
        raise SummaryError(f"{path} has no total line")
    if sum(hit for hit, lines in folders.values()) != total[0] or \
            sum(lines for hit, lines in folders.values()) != total[1]:
        raise SummaryError(f"{path}: the file lines do not add up to the total")
    percent = 100.0 * total[0] / total[1]
    if percent < minimum:
        misses.append(f"line coverage {percent:.1f} % is below {minimum:g} %")
    rows = [(folder, f"{hit:,}", f"{lines:,}", f"{100.0 * hit / lines:.1f} %")
            for folder, (hit, lines) in sorted(folders.items())]
    rows.append(("total", f"{total[0]:,}", f"{total[1]:,}", f"{percent:.1f} %"))
    text = [f"The short set of the top-level testbench, run on both images with line",
            f"coverage, hits the RTL lines below (bound {minimum:g} %).", ""]
    text += table(("Folder", "Lines hit", "Lines", "Coverage"), rows) + [""]
    return text, misses, percent


# ============================================================================
# Member runs
# ============================================================================
def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise SummaryError(f"{what} {path} is not JSON: {error}")


def member_figures(path):
    """Recovery time, hold, injected losses and waived checks of the long set's member runs."""
    document = read_json(path, "member summary")
    try:
        overall = document["overall"]
        worst = float(overall["worst_recovery_ns"])
        worst_bound = float(overall["worst_recovery_bound_ns"])
        hold = int(overall["hold"])
        hold_bound = int(overall["hold_bound"])
        join_hold = int(overall["largest_hold_join"])
        waived = int(overall["waived_checks"])
        losses = {str(kind): int(count) for kind, count in overall["losses"].items()}
        missing = [str(kind) for kind in overall["missing_kinds"]]
        runs = document["runs"]
        cycle, window = float(document["cycle_ns"]), float(document["w_ns"])
        allowance = float(document["t_ns"])
        lag_decided = int(overall["lag_decided"])
        skew_rows = []
        for run in runs:
            summary = run["skew_summary"]
            skew_rows.append((run["name"], [int(skew) for skew in summary["skews_ns"]], int(summary["decodes"]),
                              int(summary["one_feed_losses"]), int(summary["unknowns_within"]),
                              int(summary["gaps_within"]), int(summary["missed_within"]),
                              int(summary["unknowns_beyond"]), int(summary["decisions_checked"]),
                              float(summary["worst_recovery_ns"]), float(summary["worst_recovery_bound_ns"]),
                              int(summary["hold"]), int(summary["hold_bound"])))
        passed = document["passed"]
        found = set(overall["kinds_found"])
        rows = [(run["name"], "pass" if run["passed"] else "FAIL", len(run["ways"]), run["recovered"],
                 f"{run['worst_recovery_ns'] / 1000:.1f}", f"{run['worst_recovery_bound_ns'] / 1000:.1f}",
                 run["hold"], run["hold_bound"], run["largest_hold_join"], run["unknown_at_end"],
                 int(run["waived_checks"])) for run in runs]
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise SummaryError(f"member summary {path} lacks a figure: {error!r}")
    misses = []
    if document.get("set") != "long":
        misses.append(f"the member summary is of the {document.get('set')} set, not the long set")
    if not runs:
        misses.append("the member summary holds no run")
    names = {run["name"] for run in runs}
    for name in MEMBER_RUNS:
        if name not in names:
            misses.append(f"the member summary has no run {name}")
    if passed is not True:
        misses.append("member runs failed: " + (overall.get("failures") or ["no failure given"])[0])
    if round(cycle) != round(SNAPSHOT_CYCLE_FULL_US * 1000) or round(window) != round(W_NS):
        misses.append(f"the member runs used a cycle of {cycle:.0f} ns and W of {window:.0f} ns, the "
                      f"specification {SNAPSHOT_CYCLE_FULL_US * 1000:.0f} ns and {W_NS:.0f} ns")
    if round(allowance) != round(T_NS):
        misses.append(f"the member runs used T of {allowance:.0f} ns, the specification {T_NS:.0f} ns")
    if waived != 0 or any(row[-1] for row in rows):
        misses.append(f"the member runs left {waived} good books unchecked")
    misses += skew_misses(skew_rows, lag_decided)
    if worst_bound <= 0 or worst > worst_bound:
        misses.append(f"worst recovery {worst / 1000:.1f} us against a bound of {worst_bound / 1000:.1f} us")
    if hold_bound <= 0 or hold > hold_bound:
        misses.append(f"largest hold {hold:,} entries against a bound of {hold_bound:,}")
    if not losses:
        misses.append("the member runs injected no loss")
    for kind in MEMBER_KINDS:
        if kind not in found or kind in missing or not losses.get(kind):
            misses.append(f"no datagram of kind {kind} was removed in the long set")
    text = textwrap.wrap("The member decoded the captures of every long run from the first datagram, "
                         "after a late join of every pair and with datagrams of each kind removed from "
                         f"both feeds, against a bound of (1 + L) cycles of {cycle / 1000:.2f} us plus W of "
                         f"{window / 1000:.1f} us plus 2T. Every book held good was checked.", 78) + [""]
    text += table(("Run", "Result", "Decodes", "Recovered", "Worst us", "Bound us", "Hold", "Bound",
                   "Join hold", "Unknown at end", "Waived"), rows) + [""]
    text += ["The losses injected over the long set are below.", ""]
    text += table(("Kind", "Datagrams"), sorted(losses.items()) or [("none", 0)]) + [""]
    text += textwrap.wrap("Every long run was decoded again at each path skew of B against A below, "
                          "once with datagrams of every kind removed from one feed only and one feed of "
                          "a pair silent for a stretch, and once with datagrams of every kind removed "
                          f"from both feeds, against the rules of section 10.2 with T of {allowance / 1000:.1f} "
                          "us. The unknown columns count the instruments made unknown by a loss on one "
                          "feed only, which must be none at a skew up to T.", 78) + [""]
    text += table(("Run", "Skews us", "One-feed losses", "Unknown up to T", "Unknown above T", "Decisions",
                   "Worst us", "Bound us", "Hold", "Bound"),
                  [(name, " ".join(f"{skew / 1000:+.1f}" for skew in skews) or "-", losses_one, within, beyond,
                    decisions, f"{worst_skew / 1000:.1f}", f"{bound_skew / 1000:.1f}", hold_skew, hold_skew_bound)
                   for (name, skews, decodes, losses_one, within, gaps, missed, beyond, decisions, worst_skew,
                        bound_skew, hold_skew, hold_skew_bound) in skew_rows]) + [""]
    text += textwrap.wrap(f"The worst recovery took {worst / 1000:.1f} us against its bound of "
                          f"{worst_bound / 1000:.1f} us. The largest hold was {hold:,} entries against a "
                          f"bound of {hold_bound:,}, and {join_hold:,} after a join, which counts from the "
                          "channel pair's join while the bound counts from the snapshot pair's. Waived "
                          f"checks: {waived}. Kinds found and removed: {', '.join(sorted(found)) or 'none'}.",
                          78)
    text += ["", f"member runs: {'pass' if passed is True and not misses else 'FAIL'}", ""]
    return text, misses


def skew_misses(rows, lag_decided):
    """Every run decoded at skews up to T and above it, B later and earlier,
    with no instrument made unknown by a one-feed loss up to T, every
    decision checked, and recovery and hold within their bounds."""
    misses = []
    for (name, skews, decodes, losses_one, within, gaps, missed, beyond, decisions, worst, bound, hold,
         hold_bound) in rows:
        if not decodes or not skews:
            misses.append(f"{name} has no skew decodes")
            continue
        classes = {(skew >= 0, abs(skew) > T_NS) for skew in skews}
        if len(classes) < 4:
            misses.append(f"{name}: the skews {' '.join(map(str, skews))} ns do not hold B later and B earlier, "
                          "each up to T and above it")
        if not losses_one:
            misses.append(f"{name}: no datagram was lost on one feed only")
        if within or gaps or missed:
            misses.append(f"{name}: at skews up to T, losses on one feed only gave {gaps} gaps, {missed} datagrams "
                          f"never taken from the other feed and {within} instruments unknown")
        if not decisions:
            misses.append(f"{name}: no decision of the member was checked at a skew")
        if bound <= 0 or worst > bound:
            misses.append(f"{name}: worst recovery at a skew {worst / 1000:.1f} us against a bound of "
                          f"{bound / 1000:.1f} us")
        if hold_bound <= 0 or hold > hold_bound:
            misses.append(f"{name}: largest hold at a skew {hold:,} entries against a bound of {hold_bound:,}")
    if not lag_decided:
        misses.append("no snapshot of the skew decodes was decided by the feed lag correction")
    return misses


# ============================================================================
# Seed regression
# ============================================================================
def regress_figures(path):
    """Seeds run, passed and failed of every testbench."""
    document = read_json(path, "regression summary")
    if not isinstance(document, dict) or not isinstance(document.get("testbenches"), dict):
        raise SummaryError(f"regression summary {path} has no testbenches")
    misses = []
    if document.get("complete") is not True:
        misses.append("the regression is not complete")
    rows = []
    for name in REGRESS_TESTBENCHES:
        entry = document["testbenches"].get(name)
        if entry is None:
            misses.append(f"testbench {name} has no regression result")
            rows.append((name, "-", "-", "missing"))
            continue
        try:
            seeds = [int(seed) for seed in entry["seeds"]]
            failed = [int(seed) for seed in entry["failed"]]
            passed = int(entry["passed"])
        except (KeyError, TypeError, ValueError) as error:
            raise SummaryError(f"regression summary {path}: {name} lacks a figure: {error!r}")
        wanted = REGRESS_SEEDS.get(name, REGRESS_SEEDS_OTHER)
        if len(seeds) < wanted:
            misses.append(f"testbench {name} ran {len(seeds)} seeds, {wanted} needed")
        if failed:
            misses.append(f"testbench {name} failed on seeds {' '.join(map(str, failed))}")
        if passed + len(failed) != len(seeds):
            misses.append(f"testbench {name}: {passed} passed and {len(failed)} failed of {len(seeds)} seeds")
        rows.append((name, len(seeds), passed, " ".join(map(str, failed)) or "-"))
    text = ["Every testbench ran over the seeds below, side by side, outside CI.", ""]
    text += table(("Testbench", "Seeds", "Passed", "Failing seeds"), rows) + [""]
    return text, misses


# ============================================================================
# Summary sections
# ============================================================================
def section_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise SummaryError(f"git gave no commit: {error}")
    text = [f"The release was built from commit {commit.stdout.strip()}."]
    misses = []
    if status.stdout.strip():
        misses.append("the work tree differs from its commit")
        text += ["The work tree differs from that commit, so the figures belong to no commit."]
    return text + [""], misses


def section_timing(options):
    read_text(options.lpf, "LPF")
    arguments = ["summary", *options.seeds, "--out", "-", "--scope", "image", "--lpf", options.lpf,
                 "--committed", str(options.committed)]
    report_options = timing_report.parse(arguments)
    results = {}
    misses = []
    for run_dir in options.seeds:
        match = re.search(r"seed(\d+)$", run_dir.rstrip("/"))
        if not match:
            raise SummaryError(f"{run_dir} is not a seed directory")
        try:
            results[int(match[1])] = timing_report.analyse(run_dir, report_options)
        except timing_report.ReportError as error:
            misses.append(f"seed {match[1]} has no timing result: {error}")
    if options.committed not in results:
        misses.append(f"the committed seed {options.committed} has no result")
    if not results:
        raise SummaryError("no seed has a timing result")

    seeds = sorted(results)
    clocks = sorted({clock[0] for result in results.values() for clock in result["clocks"]})
    rows = []
    for net in clocks:
        row = [net]
        targets = {clock[1] for result in results.values() for clock in result["clocks"] if clock[0] == net}
        row.append("/".join(f"{target:.2f}" for target in sorted(targets)))
        for seed in seeds:
            figures = next((clock for clock in results[seed]["clocks"] if clock[0] == net), None)
            if figures is None:
                misses.append(f"seed {seed} has no Fmax for {net}")
                row.append("missing")
            else:
                row.append(f"{figures[2]:.2f} / {figures[3]:+.3f}")
        rows.append(row)
    header = ["Clock", "Target MHz"] + [f"Seed {seed} MHz / ns" for seed in seeds]
    text = [f"Each clock was timed by nextpnr-ecp5 after routing on every seed. Each cell",
            "gives Fmax in MHz and slack in ns.", ""]
    text += table(header, rows) + [""]

    rows = []
    for seed in seeds:
        result = results[seed]
        causes = "; ".join(result["problems"] + result["timing_failures"]) or "-"
        rows.append((seed, "pass" if result["passed"] else "FAIL", result["log"]["hold_count"],
                     result["seconds"], causes))
    text += ["The result of each seed is below.", ""]
    text += table(("Seed", "Result", "Hold viol.", "Seconds", "Cause"), rows) + [""]

    margin_text, margin_misses = margin_check(results, constrained_nets(options.lpf))
    text += margin_text
    misses += margin_misses
    passed = {seed for seed in seeds if results[seed]["passed"]}
    verdict = options.committed in passed and len(passed - {options.committed}) >= 1
    if not verdict:
        misses.append("the seed set does not meet the sign-off rule (the committed seed and one other)")
    text += textwrap.wrap(f"The committed seed {options.committed} "
                          f"{'passed' if options.committed in passed else 'failed'}, and "
                          f"{len(passed - {options.committed})} of the other {len(seeds) - 1} seeds "
                          f"passed, so the set {'meets' if verdict else 'does not meet'} the sign-off "
                          "rule.", 78) + [""]

    worst = max(seeds, key=lambda seed: results[seed]["log"]["hold_count"])
    count = results[worst]["log"]["hold_count"]
    if count:
        text += [f"Hold. The worst seed is {worst} with {count} hold violations.", ""]
    else:
        text += ["Hold. No seed has a hold violation. nextpnr-ecp5 prints no hold slack, so",
                 "the hold margin is not reported, and paths between unrelated clocks are not",
                 "checked for hold.", ""]

    committed = results.get(options.committed)
    if committed is not None:
        utilisation = committed["report"]["utilization"]
        rows = []
        for label, key, estimate in timing_report.RESOURCES:
            used = utilisation[key]["used"]
            available = utilisation[key]["available"]
            rows.append((label, f"{used:,}", f"{available:,}", f"{100.0 * used / available:.1f} %", estimate))
        text += [f"Device use on the committed seed is compared below with the estimate of the",
                 "requirements for the complete image.", ""]
        text += table(("Resource", "Used", "Available", "Use", "Estimate"), rows) + [""]
    return text, misses


def constrained_nets(lpf):
    """Clock nets of the LPF's FREQUENCY NET lines, with their MHz."""
    nets = {}
    for line in read_text(lpf, "LPF").splitlines():
        match = timing_report.LPF_FREQUENCY.match(line)
        if match and match[1] == "NET":
            nets[match["net"]] = float(match["mhz"])
    if not nets:
        raise SummaryError(f"{lpf} constrains no clock net")
    return nets


def margin_check(results, constrained):
    """Each clock of each seed against MARGIN times its LPF frequency."""
    misses = []
    rows = []
    seeds = sorted(results)
    if len(seeds) < MARGIN_SEEDS:
        misses.append(f"the margin needs {MARGIN_SEEDS} seeds and {len(seeds)} have a result")
    reported = {clock[0] for result in results.values() for clock in result["clocks"]}
    for net in sorted(reported - set(constrained)):
        misses.append(f"{net} has no LPF frequency, so its margin target is unknown")
    for net in sorted(constrained):
        target = round(MARGIN * constrained[net], 2)
        row = [net, f"{target:.2f}"]
        short = []
        absent = []
        for seed in seeds:
            figures = next((clock for clock in results[seed]["clocks"] if clock[0] == net), None)
            if figures is None:
                row.append("missing")
                absent.append(f"seed {seed}")
            elif figures[2] < target:
                shown = figures[2] if round(figures[2], 2) < target else math.floor(100 * figures[2]) / 100
                row.append(f"{shown:.2f} SHORT")
                short.append(f"seed {seed} {shown:.2f} MHz")
            else:
                row.append(f"{figures[2]:.2f}")
        row.append("FAIL" if short or absent else "pass")
        rows.append(row)
        if short:
            misses.append(f"{net} is short of its 5 % target of {target:.2f} MHz on " + ", ".join(short))
        if len(absent) == len(seeds):
            misses.append(f"{net} has no Fmax on any seed, so its margin is unknown")
        elif absent:
            misses.append(f"{net} has no Fmax on " + ", ".join(absent) + ", so its margin is unknown there")
    text = textwrap.wrap(f"Each clock must run at least {100 * (MARGIN - 1):.0f} % above its constrained "
                         "frequency on every seed. The margin of each clock is below.", 78) + [""]
    text += table(["Clock", "5 % target MHz"] + [f"Seed {seed} MHz" for seed in seeds] + ["Result"], rows)
    return text + [""], misses


def embedded(path, what, verdict=None):
    """A report of another script, without its own title."""
    lines = read_text(path, what).rstrip().splitlines()
    if len(lines) > 1 and set(lines[1].strip()) == {"-"}:
        lines = lines[2:]
    elif len(lines) > 1 and not lines[1].strip() and not lines[0].endswith("."):
        lines = lines[1:]
    while lines and not lines[0].strip():
        lines.pop(0)
    misses = []
    if verdict is not None and verdict not in lines:
        misses.append(f"{what} does not end with '{verdict}'")
    return lines + [""], misses


def section_smoke(path):
    runs = read_runs(path, "netlist smoke summary")
    if not runs:
        raise SummaryError(f"netlist smoke summary {path} lists no run")
    misses = []
    rows = []
    for name, run in sorted(runs.items()):
        if not run["passed"]:
            misses.append(f"netlist smoke run {name} failed: {(run.get('failures') or ['-'])[0]}")
        rows.append((name, "pass" if run["passed"] else "FAIL", f"{metric(run, 'sim_us'):.1f}",
                     f"{metric(run, 'latency_ns'):.1f}", f"{metric(run, 'skew_ns'):.1f}"))
    text = ["The gate netlist of the full image ran the smoke case below.", ""]
    text += table(("Run", "Result", "Simulated us", "Worst latency ns", "A/B skew ns"), rows) + [""]
    return text, misses


FOUR_STATE_LINE = re.compile(r"^(?P<result>PASS|FAIL) (?P<name>four_state_\w+)\s+wall_s=(?P<wall>[0-9.]+)$")


def section_four_state(path):
    results = {}
    current = None
    for line in read_text(path, "four-state log").splitlines():
        match = FOUR_STATE_LINE.match(line)
        if match:
            current = match["name"]
            results[current] = [match["result"], float(match["wall"]), "-"]
        elif current is not None and "monitors armed" in line:
            results[current][2] = line.strip().removeprefix("- FOUR-STATE: ")
    misses = []
    rows = []
    for name in FOUR_STATE_RUNS:
        if name not in results:
            raise SummaryError(f"four-state log {path} has no result for {name}")
        result, wall, detail = results[name]
        if result != "PASS":
            misses.append(f"{name} failed")
        if detail == "-":
            misses.append(f"{name} gave no monitor count")
        rows.append((name, "pass" if result == "PASS" else "FAIL", f"{wall:.0f}", detail))
    text = ["Both images ran in Icarus from power-on through reset release.", ""]
    text += table(("Run", "Result", "Wall s", "Monitors"), rows) + [""]
    return text, misses


def section_pack(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SummaryError(f"bitstream {path} is missing or empty")
    return [f"ecppack packed the committed seed into {path.name}, {path.stat().st_size:,} bytes.", ""], []


# ============================================================================
# Protocol models
# ============================================================================
MODEL_LINE = re.compile(r"^(?P<verdict>PASS|CAUGHT|FAIL) (?P<name>[A-Za-z0-9_]+): (?P<detail>.*)$")
MODEL_STATES = re.compile(r"(?P<states>[0-9]+) states, [0-9]+ rules fired in [0-9]+s, (?P<wall>[0-9]+) s wall")
MODEL_DIR = pathlib.Path(__file__).resolve().parent.parent / "models"


def model_figures(path):
    """The model checks of make model, from the summary that models/run.sh writes."""
    lines = [line for line in read_text(path, "model summary").splitlines() if line.strip()]
    misses = []
    rows = []
    passed = set()
    for line in lines:
        match = MODEL_LINE.match(line)
        if not match:
            raise SummaryError(f"model summary {path} has an unparsed line: {line}")
        figures = MODEL_STATES.search(match["detail"])
        if match["verdict"] == "FAIL":
            misses.append(f"{match['name']}: {match['detail']}")
        elif figures is None:
            raise SummaryError(f"model summary {path} gives no state count for {match['name']}")
        if match["verdict"] == "PASS":
            passed.add(match["name"])
        rows.append((match["name"], match["verdict"].lower(),
                     f"{int(figures['states']):,}" if figures else "-", figures["wall"] if figures else "-"))
    if not rows:
        raise SummaryError(f"model summary {path} holds no check")
    # every model committed must pass as committed
    checks = sorted(path.stem for path in MODEL_DIR.glob("*.m"))
    if not checks:
        raise SummaryError(f"no model found in {MODEL_DIR}")
    for name in checks:
        if name not in passed:
            misses.append(f"the model {name} as committed did not pass")
    caught = sum(1 for row in rows if row[1] == "caught")
    text = [f"make model ran {len(rows)} checks, {len(passed)} passing as committed and {caught} "
            "variants with a broken rule caught.", ""]
    text += table(("Check", "Result", "States", "Wall s"), rows) + [""]
    return text, misses



def summary(options):
    sections = [
        ("Commit", section_commit),
        ("Timing and Device Use", lambda: section_timing(options)),
        ("Clock-Domain Crossings", lambda: embedded(options.crossings, "crossing report",
                                                    "Every crossing was found and is within its bound.")),
        ("Use per Hierarchy", lambda: embedded(options.hierarchy, "hierarchy report")),
        ("Rates, Latency and A/B Skew", lambda: long_figures(options.long)),
        ("Line Coverage", lambda: coverage_figures(options.coverage, COVERAGE_PERCENT,
                                                   pathlib.Path(options.coverage).with_name("summary.json"))[:2]),
        ("Netlist Smoke Test", lambda: section_smoke(options.smoke)),
        ("Four-State Run", lambda: section_four_state(options.four_state)),
        ("Bitstream", lambda: section_pack(options.bitstream)),
        ("Growth of the Validator and Encoder", lambda: embedded(options.growth, "growth report",
                                                                 "growth bar: pass")),
        ("Pins and Clocks Against Release 1.0", lambda: embedded(options.frozen, "frozen-pin report",
                                                                 "frozen pins and clocks: pass")),
        ("Member Recovery", lambda: member_figures(options.member)),
        ("Seed Regression", lambda: regress_figures(options.regress)),
        ("Protocol Models", lambda: model_figures(options.model)),
    ]
    body = []
    misses = []
    for number, (title, build) in enumerate(sections, 2):
        heading = f"{number}. {title}"
        body += [heading, "=" * len(heading), ""]
        try:
            text, found = build()
        except SummaryError as error:
            text, found = [f"MISSING. {error}.", ""], [f"{title}: {error}"]
        body += text
        misses += [f"{title}: {line}" if not line.startswith(title) else line for line in found]

    title = "Release Summary"
    out = ["=" * len(title), title, "=" * len(title), "", "1. Verdict", "==========", ""]
    if misses:
        out += ["The release failed for the reasons below.", ""] + [f"- {line}" for line in misses] + [""]
    else:
        out += ["Every check of the release passed.", ""]
    return out + body, misses


# ============================================================================
# Main
# ============================================================================
def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    long_command = commands.add_parser("long")
    long_command.add_argument("--runs", required=True)
    long_command.add_argument("--out")
    coverage_command = commands.add_parser("coverage")
    coverage_command.add_argument("--report", required=True)
    coverage_command.add_argument("--runs")
    coverage_command.add_argument("--minimum", type=float, default=COVERAGE_PERCENT)
    coverage_command.add_argument("--out")
    summary_command = commands.add_parser("summary")
    for name in ("--lpf", "--crossings", "--hierarchy", "--long", "--coverage", "--smoke",
                 "--four-state", "--bitstream", "--growth", "--frozen", "--member", "--regress", "--model", "--out"):
        summary_command.add_argument(name, required=True)
    summary_command.add_argument("--committed", type=int, required=True)
    summary_command.add_argument("--seeds", nargs="+", required=True)
    return parser.parse_args(argv)


def emit(text, out):
    if out:
        pathlib.Path(out).write_text("\n".join(text) + "\n")
    print("\n".join(text))


def main(argv):
    options = parse(argv)
    try:
        if options.command == "long":
            text, misses = long_figures(options.runs)
        elif options.command == "coverage":
            text, misses, percent = coverage_figures(options.report, options.minimum, options.runs)
        else:
            text, misses = summary(options)
    except SummaryError as error:
        print(f"release_summary: {error}", file=sys.stderr)
        if getattr(options, "out", None):
            pathlib.Path(options.out).write_text(f"No result: {error}\n")
        return 1
    emit(text, options.out)
    for line in misses:
        print(f"release_summary: {line}", file=sys.stderr)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
