# ============================================================================
# test_release_scripts.py : hierarchy report and release summary
# ============================================================================

import json
import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "release"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))

import hierarchy_report  # noqa: E402
import release_summary  # noqa: E402
from test_flow_scripts import load_case, write_run  # noqa: E402


# ============================================================================
# Hierarchy report
# ============================================================================
def hierarchy(tmp_path, *arguments):
    out = tmp_path / "hierarchy.rst"
    tsv = tmp_path / "hierarchy.tsv"
    code = hierarchy_report.main([*arguments, "--out", str(out), "--tsv", str(tsv)])
    return code, out, tsv


def test_hierarchy_counts(tmp_path):
    code, out, tsv = hierarchy(tmp_path, str(CASES / "placement.tsv"))
    assert code == 0
    rows = {line.split("\t")[0]: line.split("\t")[1:] for line in tsv.read_text().splitlines()[1:]}
    assert rows["validator0"] == ["2", "1", "1"]
    assert rows["validator1"] == ["1", "1", "1"]
    assert rows["packer0"] == ["1", "0", "1"]
    assert rows["snapshot"] == ["1", "0", "0"] and rows["snapshot_packer"] == ["0", "1", "0"]
    assert rows["management"] == ["1", "0", "1"]
    assert rows["other"] == ["1", "0", "0"]
    text = out.read_text()
    assert "Shadow-book validator                         3      16,500     4" in text
    assert "Complete image" in text


def test_hierarchy_totals_match_the_table(tmp_path):
    code, out, tsv = hierarchy(tmp_path, str(CASES / "placement.tsv"))
    lines = (CASES / "placement.tsv").read_text().splitlines()
    counted = [line for line in lines if line.split("\t")[3] in hierarchy_report.KINDS]
    rows = [line.split("\t") for line in tsv.read_text().splitlines()[1:]]
    assert sum(int(row[1]) + int(row[2]) + int(row[3]) for row in rows) == len(counted)


def test_hierarchy_missing_file(tmp_path, capsys):
    code, out, tsv = hierarchy(tmp_path, str(tmp_path / "none.tsv"))
    assert code == 1 and "is missing" in capsys.readouterr().err
    assert not out.exists() and not tsv.exists()


@pytest.mark.parametrize("line", [
    "10\t20\tTRELLIS_COMB\tlink0.x",
    "10\tlow\t0\tTRELLIS_COMB\tlink0.x",
    "10\t20\t0\t\tlink0.x",
    "",
])
def test_hierarchy_unparsed_line(line, tmp_path, capsys):
    source = tmp_path / "placement.tsv"
    source.write_text((CASES / "placement.tsv").read_text() + line + "\n10\t20\t0\tTRELLIS_FF\tlink0.y\n")
    code, out, tsv = hierarchy(tmp_path, str(source))
    assert code == 1 and "unparsed line" in capsys.readouterr().err
    assert not out.exists()


def test_hierarchy_unit_not_found(tmp_path, capsys):
    source = tmp_path / "placement.tsv"
    source.write_text("".join(line + "\n" for line in (CASES / "placement.tsv").read_text().splitlines()
                              if "channel[1].encoder" not in line))
    code, out, tsv = hierarchy(tmp_path, str(source))
    assert code == 1 and "no placed cell found for encoder1" in capsys.readouterr().err


def test_hierarchy_baseline_within_a_tenth(tmp_path):
    code, out, tsv = hierarchy(tmp_path, str(CASES / "placement.tsv"), "--baseline", str(CASES / "baseline.tsv"))
    assert code == 0, out.read_text()
    assert "compared below with the baseline" in out.read_text()


def test_hierarchy_baseline_growth_fails(tmp_path, capsys):
    baseline = tmp_path / "baseline.tsv"
    baseline.write_text((CASES / "baseline.tsv").read_text().replace("validator0\t2\t1\t1", "validator0\t1\t1\t1"))
    code, out, tsv = hierarchy(tmp_path, str(CASES / "placement.tsv"), "--baseline", str(baseline))
    assert code == 1
    assert "validator0 LUT4 2 above 1" in capsys.readouterr().err
    assert "FAIL" in out.read_text()


@pytest.mark.parametrize("change, message", [
    (("validator2\t1\t1\t1\n", ""), "baseline has no row for validator2"),
    (("encoder0\t1\t0\t0", "encoder0\t1\tmany\t0"), "unparsed line"),
    (("hierarchy\tLUT4\tFF\tEBR", "name\tLUT"), "header"),
])
def test_hierarchy_bad_baseline(change, message, tmp_path, capsys):
    baseline = tmp_path / "baseline.tsv"
    baseline.write_text((CASES / "baseline.tsv").read_text().replace(*change))
    code, out, tsv = hierarchy(tmp_path, str(CASES / "placement.tsv"), "--baseline", str(baseline))
    assert code == 1 and message in capsys.readouterr().err


def test_hierarchy_of_every_unit_estimate():
    units = {unit for name, unit, pattern in hierarchy_report.HIERARCHIES}
    assert {key for key, *rest in hierarchy_report.ESTIMATES} <= units


# ============================================================================
# Long runs
# ============================================================================
def long_runs(tmp_path, change=None):
    runs = json.loads((CASES / "long_summary.json").read_text())
    if change:
        change({run["name"]: run for run in runs})
    path = tmp_path / "summary.json"
    path.write_text(json.dumps(runs))
    return path


def test_long_figures(tmp_path):
    out = tmp_path / "long.rst"
    assert release_summary.main(["long", "--runs", str(long_runs(tmp_path)), "--out", str(out)]) == 0
    text = out.read_text()
    assert "long_random      pass    6512.3        1900    622.9" in text
    assert "0        4.000    4.000    4.001         9.376       9.380" in text
    assert "The worst latency over the long runs is 622.9 ns" in text


def set_metric(name, key, value):
    def change(runs):
        runs[name]["metrics"][key] = value
    return change


def drop_metric(name, key):
    def change(runs):
        del runs[name]["metrics"][key]
    return change


def fail_run(name):
    def change(runs):
        runs[name]["passed"] = False
        runs[name]["failures"] = ["planted"]
    return change


def drop_run(name):
    def change(runs):
        runs[name]["name"] = "renamed"
    return change


@pytest.mark.parametrize("change, message", [
    (set_metric("long_rate", "updates_1", "3.990M"), "feed carries 3.990 M updates/s"),
    (set_metric("long_rate", "carried_2", "3.900M"), "carried 3.900 M/s of 4.000 M/s"),
    (set_metric("long_link_burst", "carried_0", "9.200M"), "full link carried 9.200 M/s"),
    (set_metric("long_random", "latency_ns", 1000.5), "latency 1000.5 ns above 1000 ns"),
    (set_metric("long_rate", "skew_ns", 16.5), "A/B skew 16.5 ns above 16 ns"),
    (set_metric("long_random", "latency_samples", 0), "long_random measured no latency"),
    (set_metric("long_rate", "wait_ns", 2500.0), "waited 2500.0 ns"),
    (set_metric("long_rate", "updates_0", "fast"), "is not a number"),
    (drop_metric("long_rate", "updates_2"), "long_rate has no updates_2 figure"),
    (drop_metric("long_link_burst", "burst_1"), "long_link_burst has no burst_1 figure"),
    (fail_run("long_pass_rate"), "long_pass_rate failed: planted"),
    (drop_run("long_link_burst"), "long run long_link_burst has no result"),
])
def test_long_misses_fail(change, message, tmp_path, capsys):
    assert release_summary.main(["long", "--runs", str(long_runs(tmp_path, change))]) == 1
    assert message in capsys.readouterr().err


def test_long_missing_or_broken_summary(tmp_path, capsys):
    assert release_summary.main(["long", "--runs", str(tmp_path / "none.json")]) == 1
    assert "is missing" in capsys.readouterr().err
    broken = tmp_path / "broken.json"
    broken.write_text('[{"name": "long_random", ')
    assert release_summary.main(["long", "--runs", str(broken)]) == 1
    assert "is not JSON" in capsys.readouterr().err


# ============================================================================
# Coverage
# ============================================================================
def coverage_case(tmp_path, old=None, new=None):
    folder = tmp_path / "coverage"
    shutil.copytree(CASES / "coverage", folder)
    if old is not None:
        text = (folder / "coverage.txt").read_text()
        assert old in text
        (folder / "coverage.txt").write_text(text.replace(old, new))
    return folder


def coverage(folder, *extra):
    return release_summary.main(["coverage", "--report", str(folder / "coverage.txt"),
                                 "--runs", str(folder / "summary.json"), *extra])


def test_coverage_figure(tmp_path, capsys):
    assert coverage(coverage_case(tmp_path)) == 0
    text = capsys.readouterr().out
    assert "rtl/validator  900        960    93.8 %" in text
    assert "total          1,840      1,970  93.4 %" in text


def test_coverage_below_bound(tmp_path, capsys):
    folder = coverage_case(tmp_path)
    assert coverage(folder, "--minimum", "93.5") == 1
    assert "line coverage 93.4 % is below 93.5 %" in capsys.readouterr().err
    folder = coverage_case(tmp_path / "low", "900 /   960   93.8 %", "700 /   960   72.9 %")
    (folder / "coverage.txt").write_text((folder / "coverage.txt").read_text()
                                         .replace("total 1840 / 1970 lines, 93.4 %", "total 1640 / 1970 lines, 83.2 %"))
    assert coverage(folder) == 1
    assert "line coverage 83.2 % is below 90 %" in capsys.readouterr().err


@pytest.mark.parametrize("old, new, message", [
    ("rtl/tx/feed_mac.sv                         300 /   330   90.9 %\n", "rtl/tx/feed_mac.sv 300 of 330\n",
     "unparsed line"),
    ("total 1840 / 1970 lines, 93.4 %\n", "", "has no total line"),
    ("450 /   480", "451 /   480", "do not add up"),
])
def test_coverage_bad_report(old, new, message, tmp_path, capsys):
    assert coverage(coverage_case(tmp_path, old, new)) == 1
    assert message in capsys.readouterr().err


def test_coverage_failed_run(tmp_path, capsys):
    folder = coverage_case(tmp_path)
    runs = json.loads((folder / "summary.json").read_text())
    runs[1]["passed"] = False
    runs[1]["failures"] = ["planted"]
    (folder / "summary.json").write_text(json.dumps(runs))
    assert coverage(folder) == 1
    assert "coverage run random_small failed: planted" in capsys.readouterr().err


def test_coverage_missing_report(tmp_path, capsys):
    assert release_summary.main(["coverage", "--report", str(tmp_path / "coverage.txt")]) == 1
    assert "is missing" in capsys.readouterr().err


# ============================================================================
# Summary
# ============================================================================
@pytest.fixture
def release(tmp_path, monkeypatch):
    """Inputs of a passing release: seeds 1 and 2 meet timing, 3 and 4 do not."""
    monkeypatch.setattr(release_summary, "section_commit", lambda: (["The release was built from commit c0ffee.", ""], []))
    good = load_case("timing_good.json")
    fail = load_case("timing_fmax_fail.json")
    seeds = []
    for seed, case in enumerate((good, good, fail, fail), 1):
        write_run(case, tmp_path / f"seed{seed}")
        seeds.append(str(tmp_path / f"seed{seed}"))
    hierarchy_report.main([str(CASES / "placement.tsv"), "--out", str(tmp_path / "hierarchy.rst")])
    shutil.copytree(CASES / "coverage", tmp_path / "coverage")
    (tmp_path / "mdp_top.bit").write_bytes(b"\xff" * 64)
    (tmp_path / "case.lpf").write_text('FREQUENCY NET "core_clk" 90 MHz;\nFREQUENCY NET "tx_clk" 125 MHz;\n')
    arguments = {"--lpf": str(tmp_path / "case.lpf"), "--committed": "1",
                 "--crossings": str(CASES / "crossings.rst"), "--hierarchy": str(tmp_path / "hierarchy.rst"),
                 "--long": str(CASES / "long_summary.json"), "--coverage": str(tmp_path / "coverage" / "coverage.txt"),
                 "--smoke": str(CASES / "smoke_summary.json"), "--four-state": str(CASES / "four_state.log"),
                 "--bitstream": str(tmp_path / "mdp_top.bit"), "--out": str(tmp_path / "summary.rst")}
    return tmp_path, arguments, seeds, good


def run_summary(arguments, seeds):
    flat = ["summary"] + [item for pair in arguments.items() for item in pair] + ["--seeds", *seeds]
    return release_summary.main(flat)


def test_summary_passes(release):
    tmp_path, arguments, seeds, good = release
    code = run_summary(arguments, seeds)
    text = (tmp_path / "summary.rst").read_text()
    assert code == 0, text
    assert "Every check of the release passed." in text
    for number, title in enumerate(("Commit", "Timing and Device Use", "Clock-Domain Crossings",
                                    "Use per Hierarchy", "Rates, Latency and A/B Skew", "Line Coverage",
                                    "Netlist Smoke Test", "Four-State Run", "Bitstream"), 2):
        assert f"{number}. {title}" in text
    assert "Seed 4 MHz / ns" in text
    assert "seeds passed, so the set\nmeets the sign-off rule." in text
    assert "Hold. No seed has a hold violation." in text
    assert "validator0" in text and "Complete image" in text
    assert "Every crossing was found and is within its bound." in text
    assert "random_small  pass    635.8" in text
    assert "17 of 17 monitors armed" in text
    assert "mdp_top.bit, 64 bytes" in text
    assert "MISSING" not in text


@pytest.mark.parametrize("key, message", [
    ("--smoke", "Netlist Smoke Test: netlist smoke summary"),
    ("--four-state", "Four-State Run: four-state log"),
    ("--crossings", "Clock-Domain Crossings: crossing report"),
    ("--hierarchy", "Use per Hierarchy: hierarchy report"),
    ("--long", "Rates, Latency and A/B Skew: long-run summary"),
    ("--coverage", "Line Coverage: coverage report"),
    ("--bitstream", "Bitstream: bitstream"),
])
def test_summary_missing_section_fails(key, message, release):
    tmp_path, arguments, seeds, good = release
    arguments[key] = str(tmp_path / "absent")
    assert run_summary(arguments, seeds) == 1
    text = (tmp_path / "summary.rst").read_text()
    assert "The release failed for the reasons below." in text
    assert f"- {message}" in text
    assert text.count("MISSING.") == 1


def test_summary_missing_seed_fails(release):
    tmp_path, arguments, seeds, good = release
    (tmp_path / "seed4" / "report.json").unlink()
    assert run_summary(arguments, seeds) == 1
    text = (tmp_path / "summary.rst").read_text()
    assert "seed 4 has no timing result" in text


def test_summary_signoff_rule_fails(release):
    tmp_path, arguments, seeds, good = release
    write_run(load_case("timing_fmax_fail.json"), tmp_path / "seed2")
    assert run_summary(arguments, seeds) == 1
    assert "does not meet the sign-off rule" in (tmp_path / "summary.rst").read_text()


def test_summary_crossing_verdict_missing(release):
    tmp_path, arguments, seeds, good = release
    crossings = tmp_path / "crossings.rst"
    crossings.write_text((CASES / "crossings.rst").read_text().replace("Every crossing was found", "A crossing was not found"))
    arguments["--crossings"] = str(crossings)
    assert run_summary(arguments, seeds) == 1
    assert "crossing report does not end with" in (tmp_path / "summary.rst").read_text()


def failed_four_state(path):
    path.write_text((CASES / "four_state.log").read_text().replace("PASS four_state_full", "FAIL four_state_full"))


def failed_smoke(path):
    runs = json.loads((CASES / "smoke_summary.json").read_text())
    runs[0]["passed"] = False
    runs[0]["failures"] = ["planted"]
    path.write_text(json.dumps(runs))


@pytest.mark.parametrize("key, write, message", [
    ("--four-state", failed_four_state, "four_state_full failed"),
    ("--smoke", failed_smoke, "netlist smoke run random_small failed: planted"),
])
def test_summary_failed_check(key, write, message, release):
    tmp_path, arguments, seeds, good = release
    write(tmp_path / "failed")
    arguments[key] = str(tmp_path / "failed")
    assert run_summary(arguments, seeds) == 1
    assert message in (tmp_path / "summary.rst").read_text()


def test_summary_dirty_tree(release, monkeypatch):
    tmp_path, arguments, seeds, good = release
    monkeypatch.setattr(release_summary.subprocess, "run", fake_git(" M rtl/mdp_top.sv\n"))
    monkeypatch.setattr(release_summary, "section_commit", ORIGINAL_COMMIT)
    assert run_summary(arguments, seeds) == 1
    assert "the work tree differs from its commit" in (tmp_path / "summary.rst").read_text()


ORIGINAL_COMMIT = release_summary.section_commit


def fake_git(status):
    class Result:
        def __init__(self, stdout):
            self.stdout = stdout

    def run(command, **options):
        return Result("c0ffee\n" if command[1] == "rev-parse" else status)
    return run


# ============================================================================
# Release target
# ============================================================================
def test_release_dry_run_has_every_stage():
    import subprocess
    result = subprocess.run(["make", "-n", "release", "BUILD=build"], cwd=ROOT, capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert "git status --porcelain" in text
    for seed in range(1, 5):
        assert f"--seed {seed} --json build/flow/full/mdp_top.json" in text
        assert f"--name full-seed{seed}" in text
    assert text.count("--pre-place flow/floorplan.py") == 4
    assert "--timing-allow-fail" not in text and "allow-unconstrained" not in text
    for command in ("-C tb/top long", "-C tb/top coverage", "-C tb/netlist smoke IMAGE=full",
                    "-C tb/netlist four-state", "scripts/crossing_check.py", "ecppack --compress",
                    "scripts/hierarchy_report.py", "scripts/release_summary.py summary"):
        assert command in text, command
    assert text.count("yosys -q -l build/flow/full/synth.log") == 1
