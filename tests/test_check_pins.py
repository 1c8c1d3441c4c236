# =============================================================================
# test_check_pins.py : pin-plan check on real and bad inputs
# =============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"
CASES = ROOT / "tests" / "cases" / "pins"
INPUTS = ["constraints/mdp.lpf", "flow/nextpnr_device.txt", "rtl/mdp_top.sv",
          "doc/pinout.rst", "doc/clocking.rst"]


def run_check(root, database=None):
    environment = dict(os.environ)
    if database is not None:
        environment["TRELLIS_DB"] = database
    result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(root)],
                            capture_output=True, text=True, env=environment, timeout=120)
    return result.returncode, result.stdout + result.stderr


def read_case(path):
    case = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        case[key.strip()] = value.strip()
    return case


def copy_inputs(destination):
    for name in INPUTS:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)


# =============================================================================
# Real files
# =============================================================================

def test_real_files_pass():
    code, output = run_check(ROOT)
    assert code == 0, output
    closing = output.strip().splitlines()[-1]
    assert closing.startswith("pin check: ") and closing.endswith(" 0 failed"), output


# =============================================================================
# Bad inputs
# =============================================================================

CASE_FILES = sorted(CASES.glob("*.case"))


def test_cases_present():
    assert len(CASE_FILES) >= 6


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_bad_input_fails(path, tmp_path):
    case = read_case(path)
    copy_inputs(tmp_path)

    if "file" in case:
        target = tmp_path / case["file"]
        text = target.read_text()
        if "append" in case:
            text += case["append"] + "\n"
        else:
            lines = text.splitlines(keepends=True)
            hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == case["replace"]]
            assert len(hits) == 1, "case %s: line to replace found %d times" % (path.name, len(hits))
            replacement = case.get("with", "")
            lines[hits[0]] = replacement + "\n" if replacement else ""
            text = "".join(lines)
        target.write_text(text)

    code, output = run_check(tmp_path, case.get("database"))
    assert code != 0, "case %s passed the check:\n%s" % (path.name, output)
    assert case["expect"] in output, "case %s failed for another reason:\n%s" % (path.name, output)
    assert output.strip().splitlines()[-1].startswith("pin check: ")
