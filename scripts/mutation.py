#!/usr/bin/env python3
# ============================================================================
# mutation.py : draw and run planted faults
# ============================================================================
"""Planted-fault table.

    mutation.py draw --count N --seed S --files GLOB... [--match REGEX] --check CMD
        add N rows drawn from the given files, from lines matching REGEX
        when it is given; existing rows are kept
    mutation.py run [--only ID...]
        plant each fault in a scratch copy and run its check, which must fail
    mutation.py list

Each row names a file, the line as it stood when drawn, the operator, the
faulty line and the check that must catch it. When the line has moved the
fault follows its text. A row whose line can no longer be found fails the run,
so the table is updated by hand rather than silently thinned.
"""

import argparse
import fnmatch
import json
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutation" / "table.json"

# ============================================================================
# Operators
# ============================================================================

def _swap(pattern, replacement):
    def apply(line):
        match = re.search(pattern, line)
        if not match:
            return None
        return line[:match.start()] + match.expand(replacement) + line[match.end():]
    return apply


def _invert_if(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or "else" in line[:match.start()]:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def _lpf_site(line):
    match = re.match(r'(\s*LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(".*)', line)
    if not match:
        return None
    number = int(match.group(3))
    return f"{match.group(1)}{match.group(2)}{number + 1}{match.group(4)}"


def _lpf_frequency(line):
    match = re.match(r"(\s*FREQUENCY .*?)([0-9.]+)( MHz.*)", line)
    if not match:
        return None
    value = float(match.group(2))
    return f"{match.group(1)}{value * 0.8:g}{match.group(3)}"


def _device_speed(line):
    if "--speed" not in line:
        return None
    return re.sub(r"--speed\s+\d+", "--speed 6", line)


OPERATORS = {
    "eq_to_ne":      _swap(r" == ", " != "),
    "ne_to_eq":      _swap(r" != ", " == "),
    "and_to_or":     _swap(r" && ", " || "),
    "or_to_and":     _swap(r" \|\| ", " && "),
    "plus_to_minus": _swap(r"(\w) \+ (\w)", r"\1 - \2"),
    "bit_one_zero":  _swap(r"1'b1", "1'b0"),
    "bit_zero_one":  _swap(r"1'b0", "1'b1"),
    "invert_if":     _invert_if,
    "lpf_site":      _lpf_site,
    "lpf_frequency": _lpf_frequency,
    "device_speed":  _device_speed,
}


def _eligible(line):
    stripped = line.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "`"))

# ============================================================================
# Table
# ============================================================================

def load():
    if not TABLE.is_file():
        return []
    return json.loads(TABLE.read_text())


def save(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    TABLE.write_text(json.dumps(rows, indent=2) + "\n")


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    files = sorted({str(path.relative_to(ROOT))
                    for pattern in args.files
                    for path in ROOT.glob(pattern) if path.is_file()})
    files = [name for name in files if not any(fnmatch.fnmatch(name, skip) for skip in args.exclude)]
    if not files:
        sys.exit("mutation: no file matches")

    candidates = []
    for name in files:
        for number, line in enumerate((ROOT / name).read_text().splitlines(), start=1):
            if not _eligible(line) or (args.match and not re.search(args.match, line)):
                continue
            for operator in args.operators:
                mutated = OPERATORS[operator](line)
                if mutated is not None and mutated != line:
                    candidates.append((name, number, line, operator, mutated))
    if len(candidates) < args.count:
        sys.exit("mutation: too few candidate lines")

    taken = {(row["file"], row["original"]) for row in rows}
    next_id = max((row["id"] for row in rows), default=0) + 1
    added = 0
    for name, number, line, operator, mutated in rng.sample(candidates, len(candidates)):
        if added == args.count:
            break
        if (name, line) in taken:
            continue
        taken.add((name, line))
        rows.append({"id": next_id, "file": name, "line": number, "original": line,
                     "operator": operator, "mutated": mutated, "check": args.check,
                     "seed": args.seed, "status": "drawn"})
        print(f"row {next_id}: {name}:{number} {operator}")
        next_id += 1
        added += 1
    save(rows)


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == row["original"]]
    if not hits:
        raise LookupError(f"row {row['id']}: line not found in {row['file']}")
    index = min(hits, key=lambda hit: abs(hit + 1 - row["line"]))
    lines[index] = row["mutated"] + "\n"
    path.write_text("".join(lines))


def run(args):
    rows = load()
    if not rows:
        sys.exit("mutation: the table is empty")
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]

    caught = missed = 0
    for row in rows:
        if row.get("status") == "equivalent":
            print(f"row {row['id']}: listed as equivalent, not counted")
            continue
        with tempfile.TemporaryDirectory(prefix="mutant-", dir="/tmp") as scratch:
            tree = pathlib.Path(scratch) / "tree"
            shutil.copytree(ROOT, tree, symlinks=True,
                            ignore=shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache"))
            (tree / "build").mkdir()
            try:
                plant(row, tree)
            except LookupError as error:
                print(f"MISSED row {row['id']}: {error}")
                missed += 1
                continue
            started = time.time()
            result = subprocess.run(row["check"], shell=True, cwd=tree,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            seconds = time.time() - started
            if result.returncode != 0:
                caught += 1
                print(f"caught row {row['id']}: {row['file']} {row['operator']} by '{row['check']}' ({seconds:.0f} s)")
            else:
                missed += 1
                print(f"MISSED row {row['id']}: {row['file']} {row['operator']} survived '{row['check']}'")
                print(result.stdout[-2000:])
    print(f"mutation: {caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--exclude", nargs="*", default=[])
    drawing.add_argument("--match")
    drawing.add_argument("--operators", nargs="+", default=list(OPERATORS), choices=list(OPERATORS))
    drawing.add_argument("--check", required=True)
    running = sub.add_parser("run")
    running.add_argument("--only", type=int, nargs="*")
    sub.add_parser("list")
    args = parser.parse_args()

    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "run":
        return run(args)
    for row in load():
        print(f"{row['id']:3d} {row['file']}:{row['line']} {row['operator']} [{row['check']}] {row.get('status', '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
