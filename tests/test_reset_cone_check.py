# ============================================================================
# test_reset_cone_check.py : kept registers beside asynchronous resets
# ============================================================================

import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "reset_cone_check.py"
FLOW = "prep -top top -flatten; techmap; opt_clean"
VERDICTS = ("OPEN", "WAIVED", "ONE-BIT")


# ============================================================================
# Flow and report
# ============================================================================
def synthesize(tmp_path, source, flow=FLOW):
    # A missing yosys fails the test, because a check that cannot run is never a pass.
    assert shutil.which("yosys"), "yosys is not on PATH"
    design = tmp_path / "design.sv"
    netlist = tmp_path / "design.json"
    design.write_text(textwrap.dedent(source))
    result = subprocess.run(
        ["yosys", "-q", "-p", f"read_slang --top top {design}; {flow}; write_json {netlist}"],
        capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    return netlist


def run_check(tmp_path, netlist, waivers=""):
    waiver_file = tmp_path / "waivers.txt"
    waiver_file.write_text(textwrap.dedent(waivers))
    report = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), str(waiver_file), str(report)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, report


def parse(report):
    text = report.read_text()
    lines = text.splitlines()
    header = re.fullmatch(r"flops (\d+), kept registers with findings (\d+)", lines[0])
    summary = re.fullmatch(r"open (\d+), waived (\d+), one-bit (\d+), stale waivers (\d+)", lines[-1])
    assert header and summary, text

    findings, stale = [], []
    for line in lines[1:-1]:
        if not line:
            continue
        words = line.split(maxsplit=1)
        if words[0] in VERDICTS:
            findings.append({"verdict": words[0], "register": words[1]})
        elif words[0] == "STALE":
            stale.append(words[1])
        elif match := re.fullmatch(r"  reset   (\S+) \((same clock|asynchronous)\)", line):
            findings[-1]["root"], findings[-1]["kind"] = match.groups()
        elif match := re.fullmatch(r"  bits    (\d+)", line):
            findings[-1]["bits"] = int(match.group(1))
        elif match := re.fullmatch(r"  from    (.+)", line):
            findings[-1]["from"] = match.group(1).split(", ")
        elif match := re.fullmatch(r"  reason  (.+)", line):
            findings[-1]["reason"] = match.group(1)
        else:
            pytest.fail(f"line not understood: {line!r}\n{text}")

    counts = dict(zip(("open", "waived", "one-bit", "stale"), map(int, summary.groups())))
    assert int(header.group(2)) == len({finding["register"] for finding in findings}), text
    return findings, stale, counts


def check(tmp_path, source, waivers=""):
    netlist = synthesize(tmp_path, source)
    code, output, report = run_check(tmp_path, netlist, waivers)
    findings, stale, counts = parse(report)
    return code, output, findings, stale, counts


# ============================================================================
# Designs
# ============================================================================
KEPT_COUNT = """
    module top (input logic clk, input logic rst, input logic go, output logic [3:0] count);
      logic armed;

      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk)
        if (armed) count <= count + 4'd1;
    endmodule
"""

FLAG_STEP = """
    module top (input logic clk, input logic rst, input logic go, output logic [3:0] count);
      logic armed, step;

      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk)
        step <= armed & go;

      always_ff @(posedge clk)
        if (step) count <= count + 4'd1;
    endmodule
"""

BOTH_CLEARED = """
    module top (input logic clk, input logic rst, input logic go, output logic [3:0] count);
      logic armed;

      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk or posedge rst)
        if (rst)        count <= 4'd0;
        else if (armed) count <= count + 4'd1;
    endmodule
"""

OTHER_RESET = """
    module top (input logic clk, input logic rst, input logic count_rst, input logic go,
                output logic [3:0] count);
      logic armed;

      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk or posedge count_rst)
        if (count_rst)  count <= 4'd0;
        else if (armed) count <= count + 4'd1;
    endmodule
"""

KEPT_FLAG = """
    module top (input logic clk, input logic rst, input logic go, input logic clear, output logic seen);
      logic armed;

      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk)
        if (clear)      seen <= 1'b0;
        else if (armed) seen <= 1'b1;
    endmodule
"""

# reset request {request} feeds a three-stage synchronizer with asynchronous set
SYNCHRONIZED = """
    module top (input logic clk, input logic other_clk, input logic request, input logic go,
                output logic [3:0] count);
      logic       request_q, request_other, rst;
      logic [2:0] sync;

      always_ff @(posedge clk)
        request_q <= go & request;

      always_ff @(posedge other_clk)
        request_other <= go & request;

      always_ff @(posedge clk or posedge {request})
        if ({request}) sync <= 3'b111;
        else           sync <= {{sync[1:0], 1'b0}};
      assign rst = sync[2];

      logic armed;
      always_ff @(posedge clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk)
        if (armed) count <= count + 4'd1;
    endmodule
"""

# reset request {request} clears the enable flop directly
DIRECT_REQUEST = """
    module top (input logic clk, input logic other_clk, input logic request, input logic go,
                output logic [3:0] count);
      logic request_q, request_other, armed;

      always_ff @(posedge clk)
        request_q <= go & request;

      always_ff @(posedge other_clk)
        request_other <= go & request;

      always_ff @(posedge clk or posedge {request})
        if ({request}) armed <= 1'b0;
        else           armed <= go;

      always_ff @(posedge clk)
        if (armed) count <= count + 4'd1;
    endmodule
"""

OTHER_CLOCK = """
    module top (input logic clk, input logic other_clk, input logic rst, input logic go,
                output logic [3:0] count);
      logic armed;

      always_ff @(posedge other_clk or posedge rst)
        if (rst) armed <= 1'b0;
        else     armed <= go;

      always_ff @(posedge clk)
        if (armed) count <= count + 4'd1;
    endmodule
"""


# ============================================================================
# Findings
# ============================================================================
def test_kept_count_from_reset_flop_fails(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, KEPT_COUNT)
    assert code != 0, output
    assert findings == [{"verdict": "OPEN", "register": "count", "root": "rst", "kind": "asynchronous",
                         "bits": 4, "from": ["armed"]}]
    assert counts == {"open": 1, "waived": 0, "one-bit": 0, "stale": 0}


def test_count_stepped_through_plain_flag_passes(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, FLAG_STEP)
    assert code == 0, output
    assert findings == [] and stale == []
    assert counts == {"open": 0, "waived": 0, "one-bit": 0, "stale": 0}


def test_count_and_enable_cleared_together_pass(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, BOTH_CLEARED)
    assert code == 0, output
    assert findings == [] and stale == []


def test_count_cleared_by_another_reset_fails(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, OTHER_RESET)
    assert code != 0, output
    assert [(item["verdict"], item["register"], item["root"], item["bits"]) for item in findings] == \
        [("OPEN", "count", "rst", 4)]


def test_kept_flag_is_one_bit_and_passes(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, KEPT_FLAG)
    assert code == 0, output
    assert findings == [{"verdict": "ONE-BIT", "register": "seen", "root": "rst", "kind": "asynchronous",
                         "bits": 1, "from": ["armed"]}]
    assert counts == {"open": 0, "waived": 0, "one-bit": 1, "stale": 0}


# ============================================================================
# Reset roots
# ============================================================================
@pytest.mark.parametrize("request_signal, root, kind", [
    ("request", "request", "asynchronous"),
    ("request_q", "request_q", "same clock"),
    ("request_other", "request_other", "asynchronous"),
])
def test_root_through_synchronizer(tmp_path, request_signal, root, kind):
    code, output, findings, stale, counts = check(tmp_path, SYNCHRONIZED.format(request=request_signal))
    assert code != 0, output
    assert [(item["register"], item["root"], item["kind"], item["bits"]) for item in findings] == \
        [("count", root, kind, 4)]
    assert not any(item["root"].startswith("sync") for item in findings)


@pytest.mark.parametrize("request_signal, kind", [
    ("request", "asynchronous"),
    ("request_q", "same clock"),
    ("request_other", "asynchronous"),
])
def test_root_marked_by_clock(tmp_path, request_signal, kind):
    code, output, findings, stale, counts = check(tmp_path, DIRECT_REQUEST.format(request=request_signal))
    assert code != 0, output
    assert [(item["register"], item["root"], item["kind"]) for item in findings] == \
        [("count", request_signal, kind)]


def test_reset_flop_of_other_clock_not_reported(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, OTHER_CLOCK)
    assert code == 0, output
    assert findings == [] and stale == []


# ============================================================================
# Waivers
# ============================================================================
@pytest.mark.parametrize("waiver", [
    "count | rst | counter is cleared by software after every reset",
    "c* | * | counter is cleared by software after every reset",
])
def test_matching_waiver_passes(tmp_path, waiver):
    code, output, findings, stale, counts = check(tmp_path, KEPT_COUNT, "# kept counts\n" + waiver + "\n")
    assert code == 0, output
    assert [(item["verdict"], item["register"], item["root"]) for item in findings] == \
        [("WAIVED", "count", "rst")]
    assert findings[0]["reason"] == "counter is cleared by software after every reset"
    assert counts == {"open": 0, "waived": 1, "one-bit": 0, "stale": 0}


def test_waiver_matching_nothing_is_stale(tmp_path):
    waivers = "count | rst | counter is cleared by software\nstatus | rst | no such register\n"
    code, output, findings, stale, counts = check(tmp_path, KEPT_COUNT, waivers)
    assert code != 0, output
    assert [item["verdict"] for item in findings] == ["WAIVED"]
    assert stale == ["waiver line 2: status"]
    assert counts == {"open": 0, "waived": 1, "one-bit": 0, "stale": 1}


def test_waiver_on_clean_design_is_stale(tmp_path):
    code, output, findings, stale, counts = check(tmp_path, BOTH_CLEARED, "count | rst | not needed\n")
    assert code != 0, output
    assert findings == [] and stale == ["waiver line 1: count"]


@pytest.mark.parametrize("line", [
    "count | rst",
    "count | rst | reason | extra",
    "count | | reason",
    "count rst reason",
])
def test_malformed_waiver_fails(tmp_path, line):
    netlist = synthesize(tmp_path, KEPT_COUNT)
    code, output, report = run_check(tmp_path, netlist, f"count | rst | fine\n{line}\n")
    assert code != 0, output
    assert "waivers.txt:2: expected 'register | reset root | reason'" in output


# ============================================================================
# Bad inputs
# ============================================================================
@pytest.mark.parametrize("source", [
    "module top; endmodule\n",
    "module top (input logic a, input logic b, output logic y); assign y = a ^ b; endmodule\n",
])
def test_netlist_without_flops_fails(tmp_path, source):
    netlist = synthesize(tmp_path, source)
    code, output, report = run_check(tmp_path, netlist)
    assert code != 0, output
    assert "holds no flops" in output


def test_missing_netlist_fails(tmp_path):
    code, output, report = run_check(tmp_path, tmp_path / "absent.json")
    assert code != 0, output
    assert not report.exists()


def test_latch_is_unknown_cell(tmp_path):
    source = """
        module top (input logic enable, input logic d, output logic q);
          always_latch
            if (enable) q <= d;
        endmodule
    """
    code, output, report = run_check(tmp_path, synthesize(tmp_path, source))
    assert code != 0, output
    assert re.search(r"cell type \$_DLATCH_P_ is not handled", output), output


def test_coarse_netlist_is_unknown_cell(tmp_path):
    netlist = synthesize(tmp_path, KEPT_COUNT, flow="prep -top top -flatten")
    code, output, report = run_check(tmp_path, netlist)
    assert code != 0, output
    assert "is not handled" in output


# ============================================================================
# Naming, rings and reset vectors
# ============================================================================
# A count whose low bit also drives a shorter port is still one register.
def test_count_split_by_port_name_fails(tmp_path):
    source = """
        module top (input logic clk, input logic rst, input logic go,
                    output logic odd, output logic [1:0] value);
          logic       armed;
          logic [1:0] count;

          always_ff @(posedge clk or posedge rst)
            if (rst) armed <= 1'b0;
            else     armed <= go;

          always_ff @(posedge clk)
            if (armed) count <= count + 2'd1;

          assign odd   = count[0];
          assign value = count;
        endmodule
    """
    code, output, findings, stale, counts = check(tmp_path, source)
    assert code != 0, output
    assert [(item["verdict"], item["bits"]) for item in findings] == [("OPEN", 2)]


# A ring of flops that share one asynchronous control is not a synchronizer,
# and the search through it ends.
def test_reset_from_ring_is_reported(tmp_path):
    source = """
        module top (input logic clk, input logic rst, input logic go, output logic [3:0] count);
          logic [1:0] ring;
          logic       armed;

          always_ff @(posedge clk or posedge rst)
            if (rst) ring <= 2'b01;
            else     ring <= {ring[0], ring[1]};

          always_ff @(posedge clk or posedge ring[0])
            if (ring[0]) armed <= 1'b0;
            else         armed <= go;

          always_ff @(posedge clk)
            if (armed) count <= count + 4'd1;
        endmodule
    """
    netlist = synthesize(tmp_path, source)
    code, output, report = run_check(tmp_path, netlist)
    assert "Traceback" not in output, output
    findings, stale, counts = parse(report)
    assert code != 0, output
    assert [(item["verdict"], item["register"]) for item in findings] == [("OPEN", "count")]


# Two bits of one reset vector are two resets.
def test_count_cleared_by_other_bit_of_reset_vector_fails(tmp_path):
    source = """
        module top (input logic clk, input logic [1:0] rst, input logic go, output logic [3:0] count);
          logic armed;

          always_ff @(posedge clk or posedge rst[1])
            if (rst[1]) armed <= 1'b0;
            else        armed <= go;

          always_ff @(posedge clk or posedge rst[0])
            if (rst[0])     count <= 4'd0;
            else if (armed) count <= count + 4'd1;
        endmodule
    """
    code, output, findings, stale, counts = check(tmp_path, source)
    assert code != 0, output
    assert [(item["verdict"], item["register"], item["bits"]) for item in findings] == [("OPEN", "count", 4)]
