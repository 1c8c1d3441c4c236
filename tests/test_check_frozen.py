# =============================================================================
# test_check_frozen.py : frozen pins and clocks on real and bad inputs
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_frozen.py"


def copy_tree(target):
    for folder in ("constraints", "rtl"):
        shutil.copytree(ROOT / folder, target / folder)
    (target / "flow").mkdir()
    shutil.copy(ROOT / "flow" / "nextpnr_device.txt", target / "flow")
    return target


def run_check(root, base):
    result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(root),
                             "--base-tree", str(base)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


# ============================================================================
# Cases
# ============================================================================
def test_same_tree_passes(tmp_path):
    status, text = run_check(copy_tree(tmp_path / "now"), ROOT)
    assert status == 0, text
    assert "core_pll" in text and "tx_pll" in text


def test_changed_pin_fails(tmp_path):
    tree = copy_tree(tmp_path / "now")
    edit(tree / "constraints" / "mdp.lpf", 'SITE "B3"', 'SITE "C3"')
    status, text = run_check(tree, ROOT)
    assert status == 1
    assert 'SITE "C3"' in text


def test_changed_frequency_fails(tmp_path):
    tree = copy_tree(tmp_path / "now")
    edit(tree / "constraints" / "mdp.lpf", 'FREQUENCY NET "core_clk" 90.000000 MHz',
         'FREQUENCY NET "core_clk" 85.000000 MHz')
    status, _ = run_check(tree, ROOT)
    assert status == 1


def test_changed_pll_divider_fails(tmp_path):
    tree = copy_tree(tmp_path / "now")
    edit(tree / "rtl" / "top" / "clock_reset.sv", ".CLKFB_DIV       (18)", ".CLKFB_DIV       (19)")
    status, text = run_check(tree, ROOT)
    assert status == 1
    assert "core_pll differs" in text


def test_changed_device_fails(tmp_path):
    tree = copy_tree(tmp_path / "now")
    edit(tree / "flow" / "nextpnr_device.txt", "--speed 8", "--speed 7")
    status, _ = run_check(tree, ROOT)
    assert status == 1


def test_missing_lpf_fails(tmp_path):
    tree = copy_tree(tmp_path / "now")
    (tree / "constraints" / "mdp.lpf").unlink()
    status, text = run_check(tree, ROOT)
    assert status == 1
    assert "missing" in text
