# ============================================================================
# test_flow_scripts.py : report, crossing and picture scripts of the flow
# ============================================================================

import copy
import json
import pathlib
import struct
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "scripts"))

import crossing_check  # noqa: E402
import placement_png  # noqa: E402
import timing_report  # noqa: E402


# ============================================================================
# Case files
# ============================================================================
def set_path(tree, path, value):
    for key in path[:-1]:
        tree = tree[key]
    tree[path[-1]] = value


def load_case(name):
    case = json.loads((CASES / name).read_text())
    if "base" not in case:
        return case
    merged = copy.deepcopy(load_case(case["base"]))
    for key in ("description", "options", "status", "expect"):
        if key in case:
            merged[key] = case[key]
    for old, new in case.get("log_replace", []):
        assert old in merged["log"], old
        merged["log"] = [new if line == old else line for line in merged["log"]]
    if "log_insert_before" in case:
        marker, lines = case["log_insert_before"]
        index = merged["log"].index(marker)
        merged["log"][index:index] = lines
    for old, new in case.get("table_replace", []):
        assert any(old in line for line in merged["table"]), old
        merged["table"] = [line.replace(old, new) for line in merged["table"]]
    for path, value in case.get("report_set", []):
        set_path(merged["report"], path, value)
    for key in case.get("report_delete", []):
        del merged["report"][key]
    if "placement_drop" in case:
        merged["placement"] = [line for line in merged["placement"] if case["placement_drop"] not in line]
    if "map_drop" in case:
        merged["map"] = [line for line in merged["map"] if case["map_drop"] not in line]
    return merged


def write_run(case, run_dir):
    run_dir.mkdir(parents=True, exist_ok=True)
    (run_dir / "pnr.log").write_text("\n".join(case["log"]) + "\n")
    (run_dir / "report.json").write_text(json.dumps(case["report"]))
    (run_dir / "nextpnr.status").write_text(case["status"] + "\n")
    (run_dir / "placement.tsv").write_text("\n".join(case["placement"]) + "\n")


def case_names(prefix):
    return sorted(path.name for path in CASES.glob(f"{prefix}_*.json"))


# ============================================================================
# Timing report
# ============================================================================
@pytest.mark.parametrize("name", case_names("timing"))
def test_timing_case(name, tmp_path):
    case = load_case(name)
    write_run(case, tmp_path / "seed1")
    out = tmp_path / "timing.rst"
    code = timing_report.main(["run", *case["options"], "--name", "case", "--out", str(out),
                               str(tmp_path / "seed1")])
    text = out.read_text()
    assert code == case["expect"]["exit"], text
    for phrase in case["expect"]["text"]:
        assert phrase in text, f"{phrase!r} missing from:\n{text}"


def test_timing_bad_cases_fail():
    bad = [name for name in case_names("timing") if load_case(name)["expect"]["exit"] != 0]
    assert len(bad) >= 8


def test_missing_status_is_an_error(tmp_path):
    case = load_case("timing_good.json")
    write_run(case, tmp_path / "seed1")
    (tmp_path / "seed1" / "nextpnr.status").unlink()
    out = tmp_path / "timing.rst"
    assert timing_report.main(["run", *case["options"], "--name", "case", "--out", str(out),
                               str(tmp_path / "seed1")]) == 1
    assert "nextpnr.status is missing" in out.read_text()


def test_estimates_add_up():
    assert sum(luts for key, label, count, luts, ebrs, pattern in timing_report.ESTIMATES) == 44400
    assert sum(ebrs for key, label, count, luts, ebrs, pattern in timing_report.ESTIMATES) == 134
    assert timing_report.TOTAL_LUTS == 44400 and timing_report.TOTAL_EBRS == 134


def test_lpf_frequency_lines():
    options = timing_report.parse(["run", "--scope", "image", "--lpf", str(ROOT / "constraints" / "mdp.lpf"),
                                   "--name", "x", "--out", "x", "dir"])
    clocks = timing_report.expected_clocks(options)
    assert clocks["core_clk"] == 90.0 and clocks["tx_clk"] == 125.0
    assert clocks["link2_word_clk"] == 150.0 and clocks["mgmt_rx_clk"] == 125.0


# ============================================================================
# Seed rule
# ============================================================================
@pytest.mark.parametrize("results, verdict", [
    (("good", "good", "fail", "fail"), 0),
    (("good", "fail", "fail", "fail"), 1),
    (("fail", "good", "good", "good"), 1),
    (("good", "fail", "missing", "good"), 0),
])
def test_seed_rule(results, verdict, tmp_path):
    good = load_case("timing_good.json")
    fail = load_case("timing_fmax_fail.json")
    dirs = []
    for seed, kind in enumerate(results, 1):
        run_dir = tmp_path / f"seed{seed}"
        if kind != "missing":
            write_run(good if kind == "good" else fail, run_dir)
        dirs.append(str(run_dir))
    out = tmp_path / "seeds.rst"
    code = timing_report.main(["summary", *good["options"], "--committed", "1", "--out", str(out), *dirs])
    assert code == verdict, out.read_text()
    assert out.read_text().count("\nno result") + out.read_text().count("  no result") <= results.count("missing")
    for seed in range(1, 5):
        assert f"\n{seed}  " in out.read_text()


# ============================================================================
# Crossing check
# ============================================================================
@pytest.mark.parametrize("name", case_names("crossing"))
def test_crossing_case(name, tmp_path):
    case = load_case(name)
    (tmp_path / "clocking.rst").write_text("\n".join(case["table"]) + "\n")
    (tmp_path / "crossings.txt").write_text("\n".join(case["map"]) + "\n")
    (tmp_path / "report.json").write_text(json.dumps(case["report"]))
    out = tmp_path / "crossings.rst"
    code = crossing_check.main(["--table", str(tmp_path / "clocking.rst"), "--map", str(tmp_path / "crossings.txt"),
                                "--links", str(case["links"]), "--out", str(out), str(tmp_path / "report.json")])
    text = out.read_text()
    assert code == case["expect"]["exit"], text
    for phrase in case["expect"]["text"]:
        assert phrase in text, f"{phrase!r} missing from:\n{text}"


def test_clock_plan_table_has_a_pattern_per_row():
    rows = crossing_check.read_table((ROOT / "doc" / "clocking.rst").read_text())
    patterns = crossing_check.read_map((ROOT / "flow" / "crossings.txt").read_text())
    assert len(rows) >= 10
    assert {(row["from"], row["to"], row["data"]) for row in rows} == set(patterns)


# ============================================================================
# Placement picture
# ============================================================================
def test_placement_png(tmp_path):
    case = load_case("timing_good.json")
    source = tmp_path / "placement.tsv"
    source.write_text("\n".join(case["placement"]) + "\n")
    target = tmp_path / "placement.png"
    assert placement_png.main([str(source), str(target)]) == 0
    data = target.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n") and len(data) < 200 * 1024
    width, height = struct.unpack(">II", data[16:24])
    assert width == placement_png.GRID_WIDTH * placement_png.SCALE
    assert height > placement_png.GRID_HEIGHT * placement_png.SCALE
    length = struct.unpack(">I", data[33:37])[0]
    raw = zlib.decompress(data[41:41 + length])
    assert len(raw) == height * (1 + 3 * width)


@pytest.mark.parametrize("line, message", [
    ("10\t20\tTRELLIS_COMB\tlink0.x", "is not x, y, z, type, name"),
    ("400\t20\t0\tTRELLIS_COMB\tlink0.x", "outside"),
])
def test_placement_png_bad_input(line, message, tmp_path, capsys):
    source = tmp_path / "placement.tsv"
    source.write_text(line + "\n")
    assert placement_png.main([str(source), str(tmp_path / "out.png")]) == 1
    assert message in capsys.readouterr().err
    assert not (tmp_path / "out.png").exists()
