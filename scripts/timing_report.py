#!/usr/bin/env python3
# ============================================================================
# timing_report.py : timing and utilisation excerpt of nextpnr runs
# ============================================================================
"""Usage:
  timing_report.py run [options] --name NAME --out FILE RUN_DIR
  timing_report.py summary [options] --committed SEED --out FILE RUN_DIR...

RUN_DIR holds pnr.log, report.json, nextpnr.status and placement.tsv as
flow/pnr_run.sh leaves them. Options: --lpf FILE, --clock NET=MHZ (repeated),
--scope image|validator|unit, --absent UNIT,UNIT, --not-signoff.
An image is compared with the estimates of the requirements, the validator
alone with one third of the validators' estimate, and any other unit with
nothing.
"""

import argparse
import json
import pathlib
import re
import sys

# ============================================================================
# Estimates
# ============================================================================
# The unit table of the requirements, totals over all instances of a unit.
# Each unit is recognised by the instance path of its placed cells.

ESTIMATES = [
    ("link",       "Link receiver, deskew, CRC, sequence, credit",    3, 4500,  9,
     r"link[0-2]\."),
    ("validator",  "Shadow-book validator",                           3, 16500, 90,
     r"core_full\.channel\[[0-2]\]\.book\."),
    ("encoder",    "FAST encoder and packer",                         3, 7500,  9,
     r"(core_full\.channel\[[0-2]\]\.encoder|pair\[[0-2]\]\.feed\.(packer|buffer))\."),
    ("snapshot",   "Snapshot publisher",                              1, 2500,  4,
     r"(core_full\.snapshot|pair\[3\]\.feed\.(packer|buffer))\."),
    ("mac",        "Feed transmit MAC with UDP/IP framing",           8, 9600,  16,
     r"pair\[[0-3]\]\.feed\.(reader|mac_a|mac_b|counters)\."),
    ("management", "Management port, register bus, counters, log",   1, 3000,  6,
     r"mgmt\."),
    ("monitors",   "Clock, reset and link monitors",                  1, 800,   0,
     r"clocks\."),
]
EXTRA_UNITS = [
    ("pass",       "Pass-through core",                               r"core_pass\."),
]
TOTAL_LUTS = 44400
TOTAL_EBRS = 134
DESIGN_IO = 110

# resource label, report key, estimate of the complete image
RESOURCES = [
    ("LUT4",            "TRELLIS_COMB", f"{TOTAL_LUTS:,}"),
    ("Flip-flop",       "TRELLIS_FF",   "-"),
    ("EBR (DP16KD)",    "DP16KD",       f"{TOTAL_EBRS}"),
    ("DSP (MULT18X18D)", "MULT18X18D",  "0"),
    ("I/O (TRELLIS_IO)", "TRELLIS_IO",  f"about {DESIGN_IO}"),
    ("PLL (EHXPLLL)",   "EHXPLLL",      "2"),
]

# ============================================================================
# Log patterns
# ============================================================================
CONSTRAIN = re.compile(r"^Info: constraining clock net '(?P<net>[^']+)' to (?P<mhz>[0-9.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of (?P<mhz>[0-9.]+) MHz for net (?P<net>\S+)$")
MISSING_NET = "does not exist in design, ignoring clock constraint"
FMAX = re.compile(r"^(?P<level>Info|Warning|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': "
                  r"(?P<fmax>[0-9.]+) MHz \((?P<result>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
XFMAX = re.compile(r"^(?P<level>Info|Warning|ERROR): Max frequency for\s+(?P<launch>\S+ \S+|<async>)\s+->\s+"
                   r"(?P<capture>\S+ \S+|<async>)\s*: (?P<fmax>[0-9.]+|inf) MHz \((?P<result>PASS|FAIL) at "
                   r"(?P<target>[0-9.]+) MHz\)$")
MAX_DELAY = re.compile(r"^Info: Max delay (?P<launch>posedge \S+|negedge \S+|<async>)\s+-> "
                       r"(?P<capture>posedge \S+|negedge \S+|<async>)\s*: (?P<delay>[0-9.]+) ns$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(?P<level>Warning|ERROR): Hold/min time violation for "
                       r"(clock '(?P<clock>[^']+)'|path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
NO_INTERIOR = re.compile(r"^Info: Clock '(?P<clock>[^']+)' has no interior paths$")
PATH_SOURCE = re.compile(r"^Info:\s+\S+\s+-?[0-9.]+\s+-?[0-9.]+ Source (?P<point>\S+)$")
PATH_SINK = re.compile(r"^Info:\s+Sink (?P<point>\S+)$")
ROUTED = ("Info: Routing complete.", "Info: Router2 time")
FINISHED = "Info: Program finished normally."
STATUS = re.compile(r"^exit (?P<code>\d+) seconds (?P<seconds>\d+)$")
LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"(?P<net>[^"]+)"\s+(?P<mhz>[0-9.]+)\s*MHz\s*;')


class ReportError(Exception):
    pass


def clock_net(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    return name.removeprefix("$glbnet$")


# ============================================================================
# Log
# ============================================================================
def read_log(text, not_signoff):
    lines = text.splitlines()
    log = {"constrained": {}, "missing_nets": [], "errors": [], "warnings": [],
           "fmax": {}, "xfmax": [], "max_delay": [], "hold_count": 0, "hold_paths": [],
           "no_interior": []}

    if FINISHED not in lines:
        raise ReportError("log is incomplete, nextpnr did not finish")
    routed = [index for index, line in enumerate(lines) if line.startswith(ROUTED)]
    if not routed:
        raise ReportError("log has no routing result")
    start = routed[-1]

    # constraints, whole log
    for line in lines:
        match = CONSTRAIN.match(line) or DERIVED.match(line)
        if match:
            log["constrained"][match["net"]] = float(match["mhz"])
        elif "constraining clock net" in line or "Derived frequency constraint" in line:
            raise ReportError(f"unparsed line: {line}")
        if MISSING_NET in line:
            log["missing_nets"].append(line)

    # timing after routing
    hold_path = None
    for line in lines[start:]:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            log["fmax"][clock_net(match["clock"])] = {
                "fmax": float(match["fmax"]), "target": float(match["target"]),
                "passed": match["result"] == "PASS"}
        elif "Max frequency for" in line:
            match = XFMAX.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            log["xfmax"].append(match.groupdict())
        elif "Max delay" in line:
            match = MAX_DELAY.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            log["max_delay"].append((match["launch"], match["capture"], float(match["delay"])))
        elif "Hold/min time violations" in line:
            match = HOLD_COUNT.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            log["hold_count"] = int(match["count"])
        elif "Hold/min time violation for" in line:
            match = HOLD_PATH.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            label = match["clock"] or f"{match['launch']} -> {match['capture']}"
            hold_path = {"clock": label, "start": None, "end": None}
            log["hold_paths"].append(hold_path)
        elif "has no interior paths" in line:
            match = NO_INTERIOR.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            log["no_interior"].append(clock_net(match["clock"]))
        elif hold_path is not None and PATH_SOURCE.match(line):
            if hold_path["start"] is None:
                hold_path["start"] = PATH_SOURCE.match(line)["point"]
        elif hold_path is not None and PATH_SINK.match(line):
            hold_path["end"] = PATH_SINK.match(line)["point"]
        elif line.startswith("Info: Critical path report"):
            hold_path = None

    # errors and warnings, whole log
    for line in lines:
        if line.startswith("ERROR:"):
            timing = FMAX.match(line) or XFMAX.match(line) or HOLD_PATH.match(line)
            if not timing:
                log["errors"].append(line)
        elif line.startswith("Warning:"):
            if MISSING_NET in line:
                continue
            timing = FMAX.match(line) or XFMAX.match(line) or HOLD_PATH.match(line)
            if timing and not not_signoff:
                raise ReportError(f"timing warning in a sign-off run: {line}")
            if not timing:
                log["warnings"].append(line.removeprefix("Warning: "))

    if len(log["hold_paths"]) != min(10, log["hold_count"]):
        raise ReportError(f"log announces {log['hold_count']} hold violations "
                          f"and lists {len(log['hold_paths'])}")
    if not log["fmax"]:
        raise ReportError("log has no Fmax line after routing")
    return log


# ============================================================================
# Report
# ============================================================================
def read_report(text):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise ReportError(f"report is not JSON: {error}")
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            raise ReportError(f"report has no {key} section")
    for label, key, estimate in RESOURCES:
        if key not in report["utilization"]:
            raise ReportError(f"report has no utilisation of {key}")
    return report


def path_summary(path):
    segments = path["path"]
    if not segments:
        raise ReportError(f"critical path {path['from']} -> {path['to']} has no segments")
    total = 0.0
    logic = 0.0
    levels = 0
    for segment in segments:
        kind = segment["type"]
        total += segment["delay"]
        if kind in ("clk-to-q", "source", "logic", "setup", "hold"):
            logic += segment["delay"]
        if kind == "logic":
            levels += 1
        if kind not in ("clk-to-q", "source", "logic", "setup", "hold", "routing",
                        "clk-to-clk", "clk-skew"):
            raise ReportError(f"unknown path segment type {kind}")
    first = segments[0]["from"]
    last = segments[-1]["to"]
    return {"launch": path["from"], "capture": path["to"], "total": total,
            "logic": logic, "routing": total - logic, "levels": levels,
            "start": f"{first['cell']}.{first['port']}", "end": f"{last['cell']}.{last['port']}"}


def read_placement(text):
    cells = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReportError(f"placement line {number} is not x, y, z, type, name")
        cells.append((fields[3], fields[4]))
    if not cells:
        raise ReportError("placement table is empty")
    return cells


def unit_use(cells):
    units = {key: {"LUT4": 0, "EBR": 0, "FF": 0} for key, *rest in ESTIMATES}
    units.update({key: {"LUT4": 0, "EBR": 0, "FF": 0} for key, *rest in EXTRA_UNITS})
    units["other"] = {"LUT4": 0, "EBR": 0, "FF": 0}
    patterns = [(key, re.compile(pattern)) for key, *rest, pattern in ESTIMATES]
    patterns += [(key, re.compile(pattern)) for key, label, pattern in EXTRA_UNITS]
    kinds = {"TRELLIS_COMB": "LUT4", "DP16KD": "EBR", "TRELLIS_FF": "FF"}
    for cell_type, name in cells:
        kind = kinds.get(cell_type)
        if kind is None:
            continue
        unit = next((key for key, pattern in patterns if pattern.match(name)), "other")
        units[unit][kind] += 1
    return units


# ============================================================================
# Analysis of one run
# ============================================================================
def expected_clocks(options):
    clocks = {}
    if options.lpf:
        for line in pathlib.Path(options.lpf).read_text().splitlines():
            match = LPF_FREQUENCY.match(line)
            if match:
                clocks[match["net"]] = float(match["mhz"])
            elif re.match(r"^\s*FREQUENCY\b", line):
                raise ReportError(f"unparsed LPF line: {line}")
    for pair in options.clock or []:
        net, mhz = pair.split("=")
        clocks[net] = float(mhz)
    if not clocks:
        raise ReportError("no clock constraint given (--lpf or --clock)")
    return clocks


def analyse(run_dir, options):
    run_dir = pathlib.Path(run_dir)
    files = {}
    names = ["pnr.log", "report.json", "nextpnr.status"]
    if options.scope == "image":
        names.append("placement.tsv")
    for name in names:
        path = run_dir / name
        if not path.is_file():
            raise ReportError(f"{path} is missing")
        files[name] = path.read_text()

    status = STATUS.match(files["nextpnr.status"].strip())
    if not status:
        raise ReportError("nextpnr.status is not 'exit N seconds S'")
    log = read_log(files["pnr.log"], options.not_signoff)
    report = read_report(files["report.json"])

    problems = []
    timing_failures = []

    # constraints
    for line in log["missing_nets"]:
        problems.append(f"constraint names no net: {line}")
    for net, mhz in expected_clocks(options).items():
        if net not in log["constrained"]:
            problems.append(f"FREQUENCY on {net} was not applied")

    # clocks
    clocks = []
    for name, figures in sorted(report["fmax"].items()):
        net = clock_net(name)
        if net not in log["constrained"]:
            problems.append(f"clock {net} is unconstrained")
        elif abs(log["constrained"][net] - figures["constraint"]) > 0.001 * figures["constraint"]:
            problems.append(f"clock {net} is timed at {figures['constraint']:.2f} MHz, "
                            f"constrained to {log['constrained'][net]:.2f} MHz")
        logged = log["fmax"].get(net)
        if logged is None or abs(logged["fmax"] - figures["achieved"]) > 0.006:
            raise ReportError(f"report and log disagree on the Fmax of {net}")
        slack = 1000.0 / figures["constraint"] - 1000.0 / figures["achieved"]
        passed = figures["achieved"] >= figures["constraint"]
        if not passed:
            timing_failures.append(f"{net} reaches {figures['achieved']:.2f} MHz "
                                   f"of {figures['constraint']:.2f} MHz")
        clocks.append((net, figures["constraint"], figures["achieved"], slack, passed))
    if set(log["fmax"]) != {clock_net(name) for name in report["fmax"]}:
        raise ReportError("report and log list different clocks")

    # clocks seen only in crossings or without interior paths
    seen = set(log["no_interior"])
    for path in report["critical_paths"]:
        for event in (path["from"], path["to"]):
            if event != "<async>":
                seen.add(clock_net(event))
    for net in sorted(seen - {clock for clock, *rest in clocks}):
        if net not in log["constrained"]:
            problems.append(f"clock {net} is unconstrained")

    # hold
    if log["hold_count"]:
        timing_failures.append(f"{log['hold_count']} hold violations")

    # tool status
    for line in log["errors"]:
        problems.append(f"nextpnr error: {line}")
    code = int(status["code"])
    if code != 0 and not timing_failures and not problems:
        problems.append(f"nextpnr exited with status {code} and logged no cause")

    paths = [path_summary(path) for path in report["critical_paths"]]
    units = unit_use(read_placement(files["placement.tsv"])) if options.scope == "image" else None
    if units is not None:
        for key in options.absent:
            if key not in units:
                raise ReportError(f"unknown unit {key}")
        for key, label, count, luts, ebrs, pattern in ESTIMATES:
            placed = units[key]["LUT4"] + units[key]["EBR"] + units[key]["FF"]
            if key not in options.absent and placed == 0:
                problems.append(f"no cell of unit {key} was recognised in the placement")

    return {"dir": run_dir, "seconds": int(status["seconds"]), "exit": code,
            "log": log, "report": report, "clocks": clocks, "paths": paths, "units": units,
            "problems": problems, "timing_failures": timing_failures,
            "passed": not problems and not timing_failures}


# ============================================================================
# Text
# ============================================================================
def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def run_text(name, result, options):
    out = [name, "-" * len(name), ""]
    if options.not_signoff:
        out += ["This is not a sign-off run. It was placed and routed with",
                "--timing-allow-fail, so its timing figures show how far the image is",
                "from closure and prove nothing about it.", ""]
    verdict = "passed" if result["passed"] else "failed"
    out += [f"nextpnr-ecp5 exited with status {result['exit']} after {result['seconds']} s. "
            f"The run {verdict} its checks.", ""]

    out += ["Each clock was timed after routing against its constraint.", ""]
    rows = [(net, f"{target:.2f}", f"{fmax:.2f}", f"{slack:+.3f}", "pass" if passed else "FAIL")
            for net, target, fmax, slack, passed in result["clocks"]]
    out += table(("Clock", "Target MHz", "Fmax MHz", "Slack ns", "Result"), rows) + [""]
    log = result["log"]
    if log["no_interior"]:
        out += ["These clocks have no register-to-register path inside their domain: "
                + ", ".join(sorted(log["no_interior"])) + ".", ""]

    if log["hold_count"]:
        out += [f"Hold. nextpnr reported {log['hold_count']} hold violations after routing. "
                "The worst of them are below.", ""]
        rows = [(path["clock"], path["start"] or "-", path["end"] or "-") for path in log["hold_paths"]]
        out += table(("Clock", "Start", "End"), rows) + [""]
    else:
        out += ["Hold. nextpnr-ecp5 0.11.1 checks hold on every path between registers of one",
                "clock, or of related clocks, after routing, and prints only the violations. This",
                "log has no hold violation, so none was found. The tool prints no hold slack, so",
                "the hold margin is not reported. Paths between unrelated clocks are not checked",
                "for hold.", ""]

    if log["max_delay"]:
        out += ["nextpnr does not time paths between unrelated clocks. Their worst delays are",
                "below and are compared with their bounds by the crossing check.", ""]
        rows = [(launch, capture, f"{delay:.2f}") for launch, capture, delay in log["max_delay"]]
        out += table(("Launch", "Capture", "Delay ns"), rows) + [""]

    out += ["The worst path of each clock and clock pair is listed below.", ""]
    rows = [(f"{clock_net(path['launch'])} -> {clock_net(path['capture'])}", f"{path['total']:.2f}",
             f"{path['logic']:.2f}", f"{path['routing']:.2f}", path["levels"], path["start"], path["end"])
            for path in result["paths"]]
    out += table(("Clocks", "Delay ns", "Logic ns", "Route ns", "Levels", "Start", "End"), rows) + [""]

    utilisation = result["report"]["utilization"]
    if options.scope == "unit":
        out += ["Device use is below. The requirements give no estimate for this unit alone.", ""]
    else:
        scope_note = ("the validator alone, one third of the three validators"
                      if options.scope == "validator" else "the complete image")
        out += [f"Device use is compared below with the estimate for {scope_note}.", ""]
    rows = []
    for label, key, estimate in RESOURCES:
        used = utilisation[key]["used"]
        available = utilisation[key]["available"]
        if options.scope == "unit":
            estimate = "-"
        elif options.scope == "validator":
            estimate = {"TRELLIS_COMB": f"{16500 // 3:,}", "DP16KD": f"{90 // 3}",
                        "MULT18X18D": "0"}.get(key, "-")
        rows.append((label, f"{used:,}", f"{available:,}", f"{100.0 * used / available:.1f} %", estimate))
    out += table(("Resource", "Used", "Available", "Use", "Estimate"), rows) + [""]

    if result["units"] is not None:
        out += ["Placed cells are counted per unit by instance path. Cells whose names carry no",
                "instance path, such as some carry chains, are counted as other.", ""]
        rows = []
        for key, label, count, luts, ebrs, pattern in ESTIMATES:
            use = result["units"][key]
            if key in options.absent:
                rows.append((label, count, f"{luts:,}", "not in image", ebrs, "not in image"))
            else:
                rows.append((label, count, f"{luts:,}", f"{use['LUT4']:,}", ebrs, use["EBR"]))
        for key, label, pattern in EXTRA_UNITS + [("other", "Other", "")]:
            use = result["units"][key]
            if use["LUT4"] or use["EBR"]:
                rows.append((label, "-", "-", f"{use['LUT4']:,}", "-", use["EBR"]))
        out += table(("Unit", "Count", "LUT4 est.", "LUT4 placed", "EBR est.", "EBR placed"), rows) + [""]

    if log["warnings"]:
        out += ["nextpnr gave these warnings:", ""]
        for line in sorted(set(log["warnings"])):
            out.append(f"- {line} ({log['warnings'].count(line)}x)")
        out.append("")

    if result["problems"] or result["timing_failures"]:
        out += ["The run failed for these reasons:", ""]
        out += [f"- {line}" for line in result["problems"] + result["timing_failures"]]
        out.append("")
    return out


def summary_text(results, committed):
    out = ["Seeds", "-----", "", "Every seed of the set is listed with its worst clock.", ""]
    rows = []
    for seed, result, error in results:
        if error:
            rows.append((seed, "no result", "-", "-", "-", error))
            continue
        worst = min(result["clocks"], key=lambda clock: clock[3])
        state = "pass" if result["passed"] else "FAIL"
        cause = "; ".join(result["problems"] + result["timing_failures"]) or "-"
        rows.append((seed, state, f"{worst[0]} {worst[3]:+.3f} ns", result["log"]["hold_count"],
                     result["seconds"], cause))
    out += table(("Seed", "Result", "Worst slack", "Hold viol.", "Seconds", "Cause"), rows) + [""]
    return out


# ============================================================================
# Commands
# ============================================================================
def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("run", "summary"))
    parser.add_argument("dirs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name")
    parser.add_argument("--lpf")
    parser.add_argument("--clock", action="append")
    parser.add_argument("--scope", choices=("image", "validator", "unit"), required=True)
    parser.add_argument("--absent", default="")
    parser.add_argument("--not-signoff", action="store_true")
    parser.add_argument("--committed", type=int)
    options = parser.parse_args(argv)
    options.absent = [key for key in options.absent.split(",") if key]
    if options.command == "run" and (len(options.dirs) != 1 or not options.name):
        parser.error("run takes one RUN_DIR and --name")
    if options.command == "summary" and options.committed is None:
        parser.error("summary needs --committed")
    return options


def main(argv):
    options = parse(argv)
    out = pathlib.Path(options.out)

    if options.command == "run":
        try:
            result = analyse(options.dirs[0], options)
        except ReportError as error:
            out.write_text(f"{options.name}\n\nNo report: {error}\n")
            print(f"timing_report: {options.name}: {error}", file=sys.stderr)
            return 1
        out.write_text("\n".join(run_text(options.name, result, options)) + "\n")
        print(f"timing_report: {options.name} {'passed' if result['passed'] else 'FAILED'}, see {out}")
        if result["problems"]:
            return 1
        if result["timing_failures"] and not options.not_signoff:
            return 1
        return 0

    results = []
    for run_dir in options.dirs:
        match = re.search(r"seed(\d+)$", run_dir.rstrip("/"))
        if not match:
            print(f"timing_report: {run_dir} is not a seed directory", file=sys.stderr)
            return 1
        try:
            results.append((int(match[1]), analyse(run_dir, options), None))
        except ReportError as error:
            results.append((int(match[1]), None, str(error)))
    text = summary_text(results, options.committed)
    passed = {seed for seed, result, error in results if result and result["passed"]}
    seeds = {seed for seed, result, error in results}
    if options.committed not in seeds:
        text += [f"The committed seed {options.committed} is not in the set."]
        verdict = False
    else:
        verdict = options.committed in passed and len(passed - {options.committed}) >= 1
        text += [f"The committed seed {options.committed} "
                 f"{'passed' if options.committed in passed else 'failed'}, and "
                 f"{len(passed - {options.committed})} of the other {len(seeds) - 1} seeds passed. "
                 f"The set {'meets' if verdict else 'does not meet'} the sign-off rule."]
    out.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
