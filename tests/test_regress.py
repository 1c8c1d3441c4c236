# ============================================================================
# test_regress.py : verdicts and summary of the seed regression
# ============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import regress  # noqa: E402

RESULT = (regress.RESULT,)


def job(tmp_path, command, name="unit", seed=1, timeout=30, needs=(), patterns=RESULT):
    return regress.Job((name, seed), command, str(tmp_path / ("%s_%s.log" % (name, seed))),
                       str(tmp_path), timeout=timeout, needs=needs, patterns=patterns)


def run(jobs, slots=4):
    runner = regress.Runner(jobs, slots)
    runner.run()
    return runner


# ============================================================================
# Verdicts
# ============================================================================
def test_result_line_passes(tmp_path):
    passing = job(tmp_path, ["sh", "-c", "echo '12 passed, 0 failed'"])
    run([passing])
    assert passing.status == "passed", passing.reason


def test_failed_count_fails(tmp_path):
    failing = job(tmp_path, ["sh", "-c", "echo '11 passed, 1 failed'"])
    run([failing])
    assert failing.status == "failed"
    assert failing.reason == "11 passed, 1 failed"


def test_every_image_of_a_seed_must_pass(tmp_path):
    both = job(tmp_path, ["sh", "-c", "echo '4 passed, 0 failed'; echo '2 passed, 0 failed'"],
               patterns=RESULT * 2)
    first = job(tmp_path, ["sh", "-c", "echo '4 passed, 0 failed'; echo '2 passed, 1 failed'"],
                seed=2, patterns=RESULT * 2)
    second = job(tmp_path, ["sh", "-c", "echo '4 passed, 0 failed'"], seed=3, patterns=RESULT * 2)
    run([both, first, second])
    assert both.status == "passed", both.reason
    assert first.status == "failed" and second.status == "failed"
    assert second.reason.startswith("1 of 2 lines")


def test_no_test_run_fails(tmp_path):
    empty = job(tmp_path, ["sh", "-c", "echo '0 passed, 0 failed'"])
    run([empty])
    assert empty.status == "failed"


def test_missing_result_line_fails(tmp_path):
    silent = job(tmp_path, ["true"])
    run([silent])
    assert silent.status == "failed"


def test_exit_status_fails_despite_result_line(tmp_path):
    crashed = job(tmp_path, ["sh", "-c", "echo '3 passed, 0 failed'; kill -SEGV $$"])
    run([crashed])
    assert crashed.status == "failed"
    assert "exit status" in crashed.reason


def test_time_out_fails(tmp_path):
    stuck = job(tmp_path, ["sh", "-c", "sleep 30; echo '1 passed, 0 failed'"], timeout=1)
    run([stuck])
    assert stuck.status == "failed"
    assert "time-out" in stuck.reason


def test_failed_build_fails_its_seeds(tmp_path):
    build = job(tmp_path, ["false"], seed="build", patterns=())
    seeds = [job(tmp_path, ["sh", "-c", "echo '1 passed, 0 failed'"], seed=seed, needs=(("unit", "build"),))
             for seed in (1, 2)]
    run([build] + seeds)
    assert build.status == "failed"
    assert all(item.status == "failed" and item.reason.startswith("not run") for item in seeds)


# ============================================================================
# Summary
# ============================================================================
def test_summary_form(tmp_path):
    jobs = [job(tmp_path, ["sh", "-c", "echo '1 passed, 0 failed'"], seed=seed) for seed in (1, 2, 3)]
    jobs[1].command = ["sh", "-c", "echo '0 passed, 1 failed'"]
    run(jobs)
    results = regress.gather(jobs, {"unit": [1, 2, 3]}, [])
    path = tmp_path / "summary.json"
    regress.write_json(str(path), results, True)
    assert json.loads(path.read_text()) == {
        "complete": True,
        "testbenches": {"unit": {"seeds": [1, 2, 3], "failed": [2], "passed": 2}}}
    regress.write_rst(str(tmp_path / "summary.rst"), results, True, 4, 60.0, "a test tree", "")
    assert "unit       1 to 3  2       1       2" in (tmp_path / "summary.rst").read_text()
