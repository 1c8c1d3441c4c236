#!/usr/bin/env python3
# ============================================================================
# hierarchy_report.py : placed LUT4, flip-flops and EBRs per unit
# ============================================================================
"""Usage: hierarchy_report.py [--out FILE] [--tsv FILE] [--baseline TSV]
                             [--absent UNIT,UNIT] PLACEMENT_TSV

PLACEMENT_TSV is the table that flow/placement_dump.py writes inside nextpnr
(x, y, z, cell type, cell name, tab-separated). With --baseline, the
validators and encoders are compared with an earlier --tsv output and the
script fails if any of them has grown by more than a tenth.
"""

import argparse
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_report import ESTIMATES, TOTAL_EBRS, TOTAL_LUTS, table  # noqa: E402

KINDS = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR"}
GROWTH = 0.10
GROWTH_UNITS = ("validator", "encoder")
GROWTH_RESOURCES = ("LUT4", "EBR")

# ============================================================================
# Hierarchies
# ============================================================================
# name, unit of the estimate table, instance path pattern
HIERARCHIES = []
for number in range(3):
    HIERARCHIES += [
        (f"link{number}",      "link",      rf"link{number}\."),
        (f"validator{number}", "validator", rf"core_full\.channel\[{number}\]\.book\."),
        (f"encoder{number}",   "encoder",   rf"core_full\.channel\[{number}\]\.encoder\."),
        (f"packer{number}",    "encoder",   rf"pair\[{number}\]\.feed\.(packer|buffer)\."),
    ]
HIERARCHIES += [
    ("snapshot",        "snapshot",   r"core_full\.snapshot\."),
    ("snapshot_packer", "snapshot",   r"pair\[3\]\.feed\.(packer|buffer)\."),
]
for number in range(4):
    HIERARCHIES.append((f"feed_pair{number}", "mac", rf"pair\[{number}\]\.feed\.(reader|mac_a|mac_b|counters)\."))
HIERARCHIES += [
    ("management", "management", r"mgmt\."),
    ("monitors",   "monitors",   r"clocks\."),
    ("pass_core",  "pass",       r"core_pass\."),
]
PATTERNS = [(name, re.compile(pattern)) for name, unit, pattern in HIERARCHIES]
UNIT_OF = {name: unit for name, unit, pattern in HIERARCHIES}
LABELS = {key: label for key, label, *rest in ESTIMATES}
LABELS["pass"] = "Pass-through core"


class HierarchyError(Exception):
    pass


# ============================================================================
# Counting
# ============================================================================
def read_placement(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise HierarchyError(f"{path} is missing")
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", field) for field in fields[:3]) \
                or not fields[3] or not fields[4]:
            raise HierarchyError(f"{path}:{number}: unparsed line, expected x, y, z, type, name: {line!r}")
        cells.append((fields[3], fields[4]))
    if not cells:
        raise HierarchyError(f"{path} holds no placed cell")
    return cells


def count(cells):
    counts = {name: {"LUT4": 0, "FF": 0, "EBR": 0} for name in [*UNIT_OF, "other"]}
    for cell_type, name in cells:
        if cell_type in KINDS:
            hierarchy = next((key for key, pattern in PATTERNS if pattern.match(name)), "other")
            counts[hierarchy][KINDS[cell_type]] += 1
    return counts


def check_present(counts, absent):
    missing = []
    for name, unit, pattern in HIERARCHIES:
        if unit in absent or unit == "pass":
            continue
        if not any(counts[name].values()):
            missing.append(name)
    if missing:
        raise HierarchyError("no placed cell found for " + ", ".join(missing))


# ============================================================================
# Baseline
# ============================================================================
def read_tsv(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise HierarchyError(f"baseline {path} is missing")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
             if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != ["hierarchy", "LUT4", "FF", "EBR"]:
        raise HierarchyError(f"{path}: header is not hierarchy, LUT4, FF, EBR")
    figures = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
            raise HierarchyError(f"{path}:{number}: unparsed line: {line!r}")
        figures[fields[0]] = dict(zip(("LUT4", "FF", "EBR"), map(int, fields[1:])))
    return figures


def growth_rows(counts, baseline):
    rows = []
    failures = []
    for name, unit, pattern in HIERARCHIES:
        if unit not in GROWTH_UNITS:
            continue
        if name not in baseline:
            raise HierarchyError(f"baseline has no row for {name}")
        for kind in GROWTH_RESOURCES:
            before = baseline[name][kind]
            now = counts[name][kind]
            limit = int(before * (1 + GROWTH))
            passed = now <= limit
            rows.append((name, kind, f"{before:,}", f"{now:,}", f"{limit:,}", "pass" if passed else "FAIL"))
            if not passed:
                failures.append(f"{name} {kind} {now:,} above {limit:,} (baseline {before:,} plus a tenth)")
    return rows, failures


# ============================================================================
# Text
# ============================================================================
def report_text(counts, absent, source):
    out = textwrap.wrap(f"Placed cells of {source} are counted per hierarchy by instance path. Cells "
                        "whose names carry no instance path, such as carry chains that nextpnr "
                        "renamed, are counted as other. For the validators and encoders the last "
                        "column is the LUT4 figure plus a tenth, the most that a later image may "
                        "use when this run is its baseline.", 78) + [""]
    rows = []
    for name, unit, pattern in HIERARCHIES:
        use = counts[name]
        if unit == "pass" and not any(use.values()):
            continue
        limit = f"{int(use['LUT4'] * (1 + GROWTH)):,}" if unit in GROWTH_UNITS else "-"
        rows.append((name, LABELS[unit], f"{use['LUT4']:,}", f"{use['FF']:,}", use["EBR"], limit))
    use = counts["other"]
    rows.append(("other", "-", f"{use['LUT4']:,}", f"{use['FF']:,}", use["EBR"], "-"))
    totals = {kind: sum(item[kind] for item in counts.values()) for kind in ("LUT4", "FF", "EBR")}
    rows.append(("total", "-", f"{totals['LUT4']:,}", f"{totals['FF']:,}", totals["EBR"], "-"))
    out += table(("Hierarchy", "Unit", "LUT4", "FF", "EBR", "LUT4 +10 %"), rows) + [""]

    out += ["The units are compared below with the estimates of the requirements, which",
            "are not targets.", ""]
    rows = []
    for key, label, instances, luts, ebrs, pattern in ESTIMATES:
        names = [name for name, unit, pattern in HIERARCHIES if unit == key]
        placed_luts = sum(counts[name]["LUT4"] for name in names)
        placed_ebrs = sum(counts[name]["EBR"] for name in names)
        if key in absent:
            rows.append((label, instances, f"{luts:,}", "not in image", "-", ebrs, "not in image"))
            continue
        rows.append((label, instances, f"{luts:,}", f"{placed_luts:,}",
                     f"{100.0 * placed_luts / luts:.0f} %", ebrs, placed_ebrs))
    rows.append(("Complete image", "-", f"{TOTAL_LUTS:,}", f"{totals['LUT4']:,}",
                 f"{100.0 * totals['LUT4'] / TOTAL_LUTS:.0f} %", TOTAL_EBRS, totals["EBR"]))
    out += table(("Unit", "Count", "LUT4 est.", "LUT4 placed", "Of est.", "EBR est.", "EBR placed"), rows)
    return out + [""]


def tsv_text(counts, source):
    lines = [f"# generated by scripts/hierarchy_report.py from {source}", "hierarchy\tLUT4\tFF\tEBR"]
    for name in [name for name, unit, pattern in HIERARCHIES] + ["other"]:
        use = counts[name]
        lines.append(f"{name}\t{use['LUT4']}\t{use['FF']}\t{use['EBR']}")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================
def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placement")
    parser.add_argument("--out")
    parser.add_argument("--tsv")
    parser.add_argument("--baseline")
    parser.add_argument("--absent", default="")
    parser.add_argument("--source", default="the routed image")
    options = parser.parse_args(argv)
    absent = [key for key in options.absent.split(",") if key]

    try:
        for key in absent:
            if key not in LABELS:
                raise HierarchyError(f"unknown unit {key}")
        counts = count(read_placement(options.placement))
        check_present(counts, absent)
        text = report_text(counts, absent, options.source)
        failures = []
        if options.baseline:
            rows, failures = growth_rows(counts, read_tsv(options.baseline))
            text += ["The validators and encoders are compared below with the baseline.", ""]
            text += table(("Hierarchy", "Resource", "Baseline", "Now", "Limit", "Result"), rows) + [""]
            text += [f"- {line}" for line in failures]
    except HierarchyError as error:
        print(f"hierarchy_report: {error}", file=sys.stderr)
        return 1

    if options.out:
        pathlib.Path(options.out).write_text("\n".join(text) + "\n")
    else:
        print("\n".join(text))
    if options.tsv:
        pathlib.Path(options.tsv).write_text(tsv_text(counts, options.source))
    if failures:
        print("hierarchy_report: " + "; ".join(failures), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
