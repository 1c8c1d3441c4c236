#!/usr/bin/env python3
# ============================================================================
# member_baseline.py : member tests against an earlier or mutated decoder
# ============================================================================

import argparse
import ast
import concurrent.futures
import io
import os
import shutil
import subprocess
import sys
import tokenize
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# operator and literal replacements of the mutant sweep
SWAPS = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "==", "+": "-",
         "-": "+", "and": "or", "or": "and", "True": "False", "False": "True", "not": ""}


# ============================================================================
# Package copy and test run
# ============================================================================

def make_tree(tree, member_source):
    """Copy of mdp/ and templates/ under tree, with member_source as mdp/member.py."""
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "mdp"), os.path.join(tree, "mdp"),
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(os.path.join(ROOT, "templates"), os.path.join(tree, "templates"))
    write_member(tree, member_source)


def write_member(tree, member_source):
    with open(os.path.join(tree, "mdp", "member.py"), "w") as out:
        out.write(member_source)


def run_tests(tree, tests, report, timeout=None):
    """Outcome and first message line of every test, run from tree so that its copy is imported.

    Returns None when pytest did not run or wrote no report.
    """
    if os.path.exists(report):
        os.remove(report)
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               "--junitxml=%s" % report] + [os.path.join(ROOT, item) for item in tests]

    # no bytecode, so that a mutant written within the same second is never stale
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True,
                                timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        return None
    if result.returncode not in (0, 1) or not os.path.exists(report):
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        return None

    outcomes = {}
    for case in ElementTree.parse(report).iter("testcase"):
        name = "%s::%s" % (case.get("classname").split(".")[-1], case.get("name"))
        problem = case.find("failure")
        if problem is None:
            problem = case.find("error")
        if case.find("skipped") is not None:
            outcomes[name] = ("SKIPPED", case.find("skipped").get("message", ""))
        elif problem is not None:
            message = (problem.get("message") or "").splitlines()
            outcomes[name] = ("FAILED", message[0] if message else "")
        else:
            outcomes[name] = ("PASSED", "")
    return outcomes or None


# ============================================================================
# Earlier decoder
# ============================================================================

def baseline(args):
    old = subprocess.run(["git", "show", "%s:mdp/member.py" % args.commit], cwd=ROOT,
                         capture_output=True, text=True, check=True).stdout
    tree = os.path.join(args.build, args.commit)
    make_tree(tree, old)
    outcomes = run_tests(tree, args.tests, os.path.join(args.build, "%s.xml" % args.commit))
    if outcomes is None:
        print("member_baseline: pytest did not run or wrote no results")
        return 2

    failed = sorted(name for name, (state, _) in outcomes.items() if state != "PASSED")
    passed = sorted(name for name, (state, _) in outcomes.items() if state == "PASSED")
    print("decoder of %s, %d tests: %d fail, %d pass" % (args.commit, len(outcomes),
                                                         len(failed), len(passed)))
    for name in failed:
        print("  %-4s  %s\n        %s" % (outcomes[name][0][:4], name, outcomes[name][1][:110]))
    for name in passed:
        print("  pass  %s" % name)

    missing = []
    for wanted in args.must_fail:
        chosen = [name for name in outcomes
                  if name.split("::", 1)[1] == wanted or name.split("::", 1)[1].startswith(wanted)]
        if not chosen or any(outcomes[name][0] == "PASSED" for name in chosen):
            missing.append(wanted)
    for wanted in missing:
        print("member_baseline: %s does not fail on %s" % (wanted, args.commit))
    return 1 if missing else 0


# ============================================================================
# Mutant sweep
# ============================================================================

def mutants(source):
    """(line, original, replacement, mutated source) for every token in SWAPS and integer."""
    lines = source.splitlines(keepends=True)
    for token in tokenize.generate_tokens(io.StringIO(source).readline):
        if token.type in (tokenize.OP, tokenize.NAME) and token.string in SWAPS:
            replacement = SWAPS[token.string]
        elif token.type == tokenize.NUMBER and token.string.replace("_", "").isdigit():
            replacement = str(int(token.string.replace("_", "")) + 1)
        else:
            continue
        (row, column), (end_row, end_column) = token.start, token.end
        if row != end_row:
            continue
        line = lines[row - 1]
        text = "".join(lines[:row - 1] + [line[:column] + replacement + line[end_column:]]
                       + lines[row:])
        try:
            ast.parse(text)
        except SyntaxError:
            continue
        yield row, token.string, replacement, text


def sweep(args):
    source = open(os.path.join(ROOT, "mdp", "member.py")).read()
    work = os.path.join(args.build, "mutants")
    reference = os.path.join(work, "reference")
    make_tree(reference, source)
    base = run_tests(reference, args.tests, os.path.join(work, "reference.xml"))
    if base is None:
        print("member_baseline: the unmutated run did not complete")
        return 2
    passing = {name for name, (state, _) in base.items() if state == "PASSED"}
    print("unmutated decoder, %d tests: %d pass" % (len(base), len(passing)))
    for name in sorted(set(base) - passing):
        print("  fails unmutated: %s" % name)

    items = list(mutants(source))
    trees = [os.path.join(work, "worker%d" % index) for index in range(args.jobs)]
    for tree in trees:
        make_tree(tree, source)

    def run(index):
        tree = trees[index % args.jobs]
        row, original, replacement, text = items[index]
        write_member(tree, text)
        return index, run_tests(tree, args.tests, os.path.join(tree, "report.xml"),
                                timeout=args.timeout)

    # one worker tree per job, each taking every jobs-th mutant in turn
    killed = {name: [] for name in passing}
    survived, stopped = [], []

    def lane(first):
        return [run(index) for index in range(first, len(items), args.jobs)]

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = [item for lane_result in pool.map(lane, range(args.jobs))
                   for item in lane_result]
    for index, outcomes in sorted(results):
        row, original, replacement, _ = items[index]
        label = "line %d: %r -> %r" % (row, original, replacement)
        if outcomes is None:
            stopped.append(label)
            continue
        failing = [name for name in passing if outcomes.get(name, ("FAILED",))[0] != "PASSED"]
        if not failing:
            survived.append(label)
        for name in failing:
            killed[name].append(label)

    print("%d mutants: %d killed, %d survived, %d stopped (time-out or no report)"
          % (len(items), len(items) - len(survived) - len(stopped), len(survived), len(stopped)))
    for name in sorted(killed):
        labels = killed[name]
        print("  %3d  %s%s" % (len(labels), name, "  first: " + labels[0] if labels else ""))
    unkilled = sorted(name for name, labels in killed.items() if not labels)
    for name in unkilled:
        print("member_baseline: no mutant fails %s" % name)
    if args.verbose:
        for name in sorted(killed):
            for label in killed[name]:
                print("  kills %s  %s" % (name, label))
        for label in survived:
            print("  survived  %s" % label)
        for label in stopped:
            print("  stopped   %s" % label)
    return 1 if unkilled else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run member tests with mdp/member.py taken from an earlier commit, or "
                    "with each operator mutant of the current one.")
    parser.add_argument("--commit", default="043daca",
                        help="commit whose mdp/member.py is tested (release 1.4)")
    parser.add_argument("--mutants", action="store_true",
                        help="sweep operator mutants of mdp/member.py instead")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0,
                        help="seconds for one mutant's run")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "member_baseline"))
    parser.add_argument("--must-fail", action="append", default=[], metavar="TEST",
                        help="test name, or prefix of names, that must fail on that decoder")
    parser.add_argument("tests", nargs="*", default=["tests/test_member_arbitration.py"])
    args = parser.parse_args(argv)
    args.build = os.path.abspath(args.build)
    return sweep(args) if args.mutants else baseline(args)


if __name__ == "__main__":
    sys.exit(main())
