#!/usr/bin/env python3
# ============================================================================
# member_baseline.py : member tests against an earlier decoder
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run member tests with mdp/member.py taken from an earlier commit.")
    parser.add_argument("--commit", default="043daca",
                        help="commit whose mdp/member.py is tested (release 1.4)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "member_baseline"))
    parser.add_argument("--must-fail", action="append", default=[], metavar="TEST",
                        help="test id, or prefix of ids, that must fail on that decoder")
    parser.add_argument("tests", nargs="*", default=["tests/test_member_arbitration.py"])
    args = parser.parse_args(argv)

    # package copy with the earlier decoder
    tree = os.path.join(args.build, args.commit)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "mdp"), os.path.join(tree, "mdp"),
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(os.path.join(ROOT, "templates"), os.path.join(tree, "templates"))
    old = subprocess.run(["git", "show", "%s:mdp/member.py" % args.commit], cwd=ROOT,
                         capture_output=True, text=True, check=True).stdout
    with open(os.path.join(tree, "mdp", "member.py"), "w") as out:
        out.write(old)

    # the copy comes first on the path because pytest runs from it
    report = os.path.join(args.build, "%s.xml" % args.commit)
    if os.path.exists(report):
        os.remove(report)
    tests = [os.path.join(ROOT, item) for item in args.tests]
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               "--junitxml=%s" % report] + tests
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    if result.returncode not in (0, 1) or not os.path.exists(report):
        sys.stdout.write(result.stdout + result.stderr)
        print("member_baseline: pytest did not run (exit %d)" % result.returncode)
        return 2

    outcomes = {}
    for case in ElementTree.parse(report).iter("testcase"):
        problem = case.find("failure")
        if problem is None:
            problem = case.find("error")
        if case.find("skipped") is not None:
            outcomes[case.get("name")] = ("SKIPPED", case.find("skipped").get("message", ""))
        elif problem is not None:
            message = (problem.get("message") or "").splitlines()
            outcomes[case.get("name")] = ("FAILED", message[0] if message else "")
        else:
            outcomes[case.get("name")] = ("PASSED", "")
    if not outcomes:
        sys.stdout.write(result.stdout + result.stderr)
        print("member_baseline: no test results in %s" % report)
        return 2

    # report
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
        chosen = [name for name in outcomes if name == wanted or name.startswith(wanted)]
        if not chosen or any(outcomes[name][0] == "PASSED" for name in chosen):
            missing.append(wanted)
    for wanted in missing:
        print("member_baseline: %s does not fail on %s" % (wanted, args.commit))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
