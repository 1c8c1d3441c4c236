#!/usr/bin/env python3
# ============================================================================
# check_frozen.py : pins, clocks and PLL settings against a release
# ============================================================================
"""Usage: check_frozen.py [--root DIR] (--base COMMIT | --base-tree DIR) [--out FILE]

Compares the LPF, the device options and every clock primitive instance of
the RTL (EHXPLLL and CLKDIVF, with their attributes, parameters and
connections) of the tree at --root with those of a released commit, read
through git, or of another tree. Any difference fails.
"""

import argparse
import pathlib
import re
import subprocess
import sys

LPF = "constraints/mdp.lpf"
DEVICE = "flow/nextpnr_device.txt"
PRIMITIVES = ("EHXPLLL", "CLKDIVF")


class FrozenError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================
class Tree:
    def __init__(self, root):
        self.root = pathlib.Path(root)
        self.name = str(root)

    def read(self, path):
        file = self.root / path
        if not file.is_file():
            raise FrozenError(f"{self.name}: {path} is missing")
        return file.read_text()

    def rtl_files(self):
        return sorted(str(path.relative_to(self.root))
                      for path in self.root.glob("rtl/**/*.sv"))


class Commit:
    def __init__(self, repository, commit):
        self.repository = repository
        self.commit = commit
        self.name = f"commit {commit}"

    def git(self, *arguments):
        result = subprocess.run(["git", "-C", str(self.repository), *arguments],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise FrozenError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
        return result.stdout

    def read(self, path):
        return self.git("show", f"{self.commit}:{path}")

    def rtl_files(self):
        names = self.git("ls-tree", "-r", "--name-only", self.commit, "rtl").split()
        return sorted(name for name in names if name.endswith(".sv"))


# ============================================================================
# Normal forms
# ============================================================================
def lpf_statements(text):
    statements = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append(" ".join(line.split()))
    if not statements:
        raise FrozenError("the LPF holds no statement")
    return statements


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clock_instances(source):
    instances = {}
    for path in source.rtl_files():
        text = strip_comments(source.read(path))
        for primitive in PRIMITIVES:
            for match in re.finditer(r"(\(\*[^*]*\*\)\s*)?\b" + primitive + r"\b(.*?\)\s*;)",
                                     text, flags=re.S):
                body = " ".join((match.group(0)).split())
                name = re.search(r"\)\s*(\w+)\s*\(", match.group(2))
                if name is None:
                    raise FrozenError(f"{source.name}: unparsed {primitive} instance in {path}")
                instances[f"{path}:{name.group(1)}"] = body
    return instances


# ============================================================================
# Comparison
# ============================================================================
def compare(current, base):
    differences = []
    checked = 0

    now, then = lpf_statements(current.read(LPF)), lpf_statements(base.read(LPF))
    checked += len(then)
    for statement in sorted(set(then) - set(now)):
        differences.append(f"LPF statement removed or changed: {statement}")
    for statement in sorted(set(now) - set(then)):
        differences.append(f"LPF statement added or changed: {statement}")
    if not differences and now != then:
        differences.append("LPF statements reordered")

    now, then = current.read(DEVICE).split(), base.read(DEVICE).split()
    checked += 1
    if now != then:
        differences.append(f"device options differ: {' '.join(then)} -> {' '.join(now)}")

    now, then = clock_instances(current), clock_instances(base)
    if not then:
        raise FrozenError(f"{base.name}: no clock primitive found in the RTL")
    checked += len(then)
    for name in sorted(set(then) | set(now)):
        if name not in now:
            differences.append(f"clock instance {name} removed")
        elif name not in then:
            differences.append(f"clock instance {name} added")
        elif now[name] != then[name]:
            differences.append(f"clock instance {name} differs:\n    was {then[name]}\n    now {now[name]}")
    return checked, sorted(then), differences


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent))
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--base")
    group.add_argument("--base-tree")
    parser.add_argument("--out")
    args = parser.parse_args()

    current = Tree(args.root)
    repository = pathlib.Path(__file__).resolve().parent.parent
    base = Tree(args.base_tree) if args.base_tree else Commit(repository, args.base)
    try:
        checked, instances, differences = compare(current, base)
    except FrozenError as error:
        print(f"check_frozen: {error}", file=sys.stderr)
        return 1
    lines = [f"Pins, device options and clock primitives of {current.name} against {base.name}.",
             f"{checked} items compared; clock instances: {', '.join(instances)}."]
    lines += differences or ["No difference."]
    lines.append("frozen pins and clocks: " + ("FAIL" if differences else "pass"))
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text, end="")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
