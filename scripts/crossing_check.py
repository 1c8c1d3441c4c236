#!/usr/bin/env python3
# ============================================================================
# crossing_check.py : routed clock-domain crossings against their bounds
# ============================================================================
"""Usage: crossing_check.py --table CLOCKING_RST --map CROSSINGS_TXT --out FILE [--links N] REPORT_JSON

REPORT_JSON is nextpnr's report written with --detailed-timing-report. Its
detailed net timings give, for every register input, the latest arrival from
each launching clock. That arrival includes the launching flop's clock to
output delay and any logic on the way, so it is never below the routed delay
that the bound limits. A crossing is recognised by the instance path of its
capturing flop or of the cell that drives the flop's input, because flattening
can name a capturing flop after a net of another unit.
"""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_report import clock_net, table  # noqa: E402

LINKS = 3
SECTION = "Clock-Domain Crossings"
COLUMNS = ("From", "To", "Data", "Structure", "Bound")


class CrossingError(Exception):
    pass


# ============================================================================
# Crossing table and endpoint map
# ============================================================================
def read_table(text):
    lines = text.splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip().endswith(SECTION) and set(lines[index + 1].strip()) == {"="})
    except StopIteration:
        raise CrossingError(f"clock plan has no section '{SECTION}'")
    rules = [index for index in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index].strip())]
    if len(rules) < 3:
        raise CrossingError("crossing table is not a complete simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        fields = []
        for index, (left, right) in enumerate(spans):
            end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
            fields.append(line[left:end].strip())
        return fields

    if tuple(cells(lines[rules[0] + 1])) != COLUMNS:
        raise CrossingError(f"crossing table columns are not {', '.join(COLUMNS)}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        source, destination, data, structure, bound = cells(line)
        if bound == "none":
            limit = None
        else:
            match = re.fullmatch(r"([0-9.]+) ns", bound)
            if not match:
                raise CrossingError(f"unparsed bound '{bound}' in crossing table")
            limit = float(match[1])
        rows.append({"from": source, "to": destination, "data": data,
                     "structure": structure, "bound": limit})
    if not rows:
        raise CrossingError("crossing table is empty")
    return rows


def read_map(text):
    patterns = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 4:
            raise CrossingError(f"crossing map line {number} is not from | to | data | pattern")
        patterns[tuple(fields[:3])] = fields[3]
    return patterns


def domains(name, link):
    if name == "link_clk[n]":
        return {f"link{link}_word_clk"}
    if name == "any":
        return None
    if not re.fullmatch(r"[a-z_0-9]+", name):
        raise CrossingError(f"unknown clock '{name}' in crossing table")
    return {name}


# ============================================================================
# Routed arrivals
# ============================================================================
def read_arrivals(text):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise CrossingError(f"report is not JSON: {error}")
    if "detailed_net_timings" not in report:
        raise CrossingError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    arrivals = []
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if launch == capture or capture == "<async>":
                continue
            arrivals.append({"launch": "<async>" if launch == "<async>" else clock_net(launch),
                             "capture": clock_net(capture), "cell": endpoint["cell"], "driver": net["driver"],
                             "port": endpoint["port"], "net": net["net"],
                             "delay": float(endpoint["delay"][1])})
    return arrivals


# ============================================================================
# Check
# ============================================================================
def check(rows, patterns, arrivals, links=LINKS):
    results = []
    problems = []
    claimed = set()

    for row in rows:
        key = (row["from"], row["to"], row["data"])
        if key not in patterns:
            problems.append(f"crossing '{row['data']}' ({row['from']} to {row['to']}) has no endpoint pattern")
            continue
        pattern = patterns[key]
        linked = "link_clk[n]" in (row["from"], row["to"])
        for link in range(links) if linked else [None]:
            label = f"{row['data']}, link {link}" if linked else row["data"]
            source = domains(row["from"], link)
            destination = domains(row["to"], link)
            if pattern == "-":
                results.append((row, label, 0, None, "no register path, bounded by design"))
                continue
            expression = re.compile(pattern.replace("{n}", str(link)))
            found = [index for index, arrival in enumerate(arrivals)
                     if arrival["capture"] in destination
                     and (source is None or arrival["launch"] in source)
                     and (expression.match(arrival["cell"]) or expression.match(arrival["driver"]))]
            claimed.update(found)
            if not found:
                problems.append(f"crossing '{label}' was not found in the routed design")
                results.append((row, label, 0, None, "NOT FOUND"))
                continue
            worst = max((arrivals[index] for index in found), key=lambda arrival: arrival["delay"])
            if row["bound"] is None:
                verdict = "no bound"
            elif worst["delay"] <= row["bound"]:
                verdict = "pass"
            else:
                verdict = "FAIL"
                problems.append(f"crossing '{label}' arrives in {worst['delay']:.2f} ns, "
                                f"above its {row['bound']:.2f} ns bound, at {worst['cell']}.{worst['port']}")
            results.append((row, label, len(found), worst, verdict))

    # endpoints that no crossing of the table explains
    unclaimed = [arrival for index, arrival in enumerate(arrivals) if index not in claimed]
    resets = [arrival for arrival in unclaimed if arrival["port"] == "LSR" and arrival["launch"] != "<async>"]
    inputs = [arrival for arrival in unclaimed if arrival["launch"] == "<async>"]
    strays = [arrival for arrival in unclaimed if arrival not in resets and arrival not in inputs]
    for arrival in strays:
        problems.append(f"unlisted crossing {arrival['launch']} -> {arrival['capture']} "
                        f"at {arrival['cell']}.{arrival['port']} ({arrival['delay']:.2f} ns)")
    return results, problems, resets, inputs


def report_text(results, problems, resets, inputs):
    out = ["Clock-domain crossings", "----------------------", "",
           "Each crossing of the clock plan was found among the routed register inputs, and",
           "its latest arrival was compared with its bound.", ""]
    rows = []
    for row, label, count, worst, verdict in results:
        bound = "none" if row["bound"] is None else f"{row['bound']:.2f}"
        delay = "-" if worst is None else f"{worst['delay']:.2f}"
        rows.append((f"{row['from']} -> {row['to']}", label, count, delay, bound, verdict))
    out += table(("Clocks", "Data", "Endpoints", "Worst ns", "Bound ns", "Result"), rows) + [""]
    if resets:
        worst = max(arrival["delay"] for arrival in resets)
        out += [f"{len(resets)} reset inputs (LSR) are driven from another clock, the worst in "
                f"{worst:.2f} ns. Reset assertion is asynchronous and its release is synchronized in "
                "the destination domain, so these are not bounded.", ""]
    if inputs:
        out += [f"{len(inputs)} register inputs are reached from asynchronous start points "
                "(device pins and PLL outputs). Pins are covered by the interface budgets, "
                "not by this table.", ""]
    if problems:
        out += ["The check failed:", ""] + [f"- {line}" for line in problems[:40]]
        if len(problems) > 40:
            out.append(f"- and {len(problems) - 40} more")
        out.append("")
    else:
        out += ["Every crossing was found and is within its bound.", ""]
    return out


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--table", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--links", type=int, default=LINKS)
    options = parser.parse_args(argv)
    try:
        rows = read_table(pathlib.Path(options.table).read_text())
        patterns = read_map(pathlib.Path(options.map).read_text())
        arrivals = read_arrivals(pathlib.Path(options.report).read_text())
        results, problems, resets, inputs = check(rows, patterns, arrivals, options.links)
    except (OSError, CrossingError) as error:
        pathlib.Path(options.out).write_text(f"Clock-domain crossings\n\nNo result: {error}\n")
        print(f"crossing_check: {error}", file=sys.stderr)
        return 1
    text = report_text(results, problems, resets, inputs)
    pathlib.Path(options.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
