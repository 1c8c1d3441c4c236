#!/usr/bin/env python3
# ============================================================================
# netlist_shim.py : gate netlist wrapper with the testbench probes
# ============================================================================
"""Prepares a Yosys netlist of mdp_top for the top-level testbench.

The netlist module is renamed mdp_top_gate, and a generated module mdp_top
with the same ports wraps it. The wrapper rebuilds the RTL hierarchy that
tb_top reaches into (dut.link0.frame.write_count and so on) from the nets
that the flattened netlist still drives. Synthesis renames many flop
outputs and leaves the RTL name declared but undriven, so every probe bit
is traced to a cell output or an input port. A probe with no driven net is
tied off and listed as TIED in the probe table, with the check that it
feeds, and smoke.py leaves that check out.
"""

import argparse
import re
import sys

LINKS = 3
PAIRS = 4

# accepted-record count in link_status_t: lowest bit, width
RECORDS_FIELD = (96, 32)

# validator stage kinds: kind_q[1:11] of op_kind_t, flattened with stage 1 in
# bits 21:20, and the OP_RECORD code
STAGE_KINDS = 22
STAGE_ONE = (21, 20)
OP_RECORD = 1


# ============================================================================
# Netlist names
# ============================================================================

def read_declarations(path):
    """Declared nets of the netlist, name to width."""
    pattern = re.compile(r"\s*(?:wire|input|output|inout|reg)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;")
    names = {}
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                name = match.group(3)
                name = name[1:] if name.startswith("\\") else name
                width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
                names[name] = width
    return names


# output pins of the cells that synthesis writes
OUTPUT_PINS = {
    "TRELLIS_FF": {"Q"}, "LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}, "TRELLIS_DPR16X4": {"DO"},
    "ODDRX1F": {"Q"}, "IDDRX1F": {"Q0", "Q1"}, "IDDRX2F": {"Q0", "Q1", "Q2", "Q3"},
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"},
    "DCCA": {"CLKO"}, "ECLKSYNCB": {"ECLKO"}, "CLKDIVF": {"CDIVX"}, "DELAYG": {"Z"},
    "ECLKBRIDGECS": {"ECSOUT"}, "$_TBUF_": {"Y"}, "L6MUX21": {"Z"}, "PFUMX": {"Z"},
    "DP16KD": {"DO%s%d" % (port, bit) for port in "AB" for bit in range(18)},
}

TERM = re.compile(r"\\(\S+)\s*(?:\[(\d+)(?::(\d+))?\])?|([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?|(\d+'[hbd][0-9a-fA-FxXzZ]+)")


def expand(expression, names):
    """Bits of a netlist expression, most significant first; None for a constant bit."""
    bits = []
    for match in TERM.finditer(expression.strip().strip("{}")):
        escaped, high, low, plain, plain_high, plain_low, constant = match.groups()
        if constant:
            width = int(constant.split("'")[0])
            bits.extend([None] * width)
            continue
        name = escaped if escaped is not None else plain
        high = high if escaped is not None else plain_high
        low = low if escaped is not None else plain_low
        if high is None:
            width = names.get(name, 1)
            bits.extend((name, index) for index in range(width - 1, -1, -1))
        elif low is None:
            bits.append((name, int(high)))
        else:
            bits.extend((name, index) for index in range(int(high), int(low) - 1, -1))
    return bits


def driven_bits(path, names):
    """Netlist bits with a driver: a cell output, an input port or an alias of one."""
    driven = set()
    aliases = {}
    cell = None
    header = re.compile(r"\s*(\\?\$?[A-Za-z_][\w$]*) (?:#\(|\\?\S+\s*\()")
    pin = re.compile(r"\s*\.(\w+)\((.*)\),?\s*$")
    with open(path) as source:
        for line in source:
            if line.startswith("  input "):
                match = re.match(r"\s*input\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", line)
                name = match.group(3).lstrip("\\")
                driven.update((name, index) for index in range(names.get(name, 1)))
                continue
            if line.startswith("  assign "):
                left, right = line[len("  assign "):].rstrip().rstrip(";").split(" = ", 1)
                for target, origin in zip(expand(left, names), expand(right, names)):
                    if origin is None:
                        driven.add(target)
                    else:
                        aliases[target] = origin
                continue
            match = header.match(line)
            if match and not line.lstrip().startswith("."):
                name = match.group(1).lstrip("\\")
                if name in OUTPUT_PINS:
                    cell = name
                continue
            match = pin.match(line)
            if match and cell is not None and match.group(1) in OUTPUT_PINS[cell]:
                driven.update(bit for bit in expand(match.group(2), names) if bit is not None)

    def resolve(bit, depth=0):
        while bit in aliases and bit not in driven and depth < 64:
            bit = aliases[bit]
            depth += 1
        return bit in driven
    return {bit for bit in aliases if resolve(bit)} | driven


def reference(name):
    """Hierarchical reference to a netlist net from the wrapper."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return "gate." + name
    return "gate.\\" + name + " "


# EHXPLLL parameters that the project's PLL model does not declare. They set
# the secondary outputs, trims and lock options, none of which the model
# has, so they are dropped from the copy. A secondary output that is enabled
# stops the build instead.
PLL_UNMODELLED = {
    "CLKOP_TRIM_DELAY", "CLKOP_TRIM_POL", "CLKOS_CPHASE", "CLKOS_DIV", "CLKOS_ENABLE",
    "CLKOS_FPHASE", "CLKOS_TRIM_DELAY", "CLKOS_TRIM_POL", "CLKOS2_CPHASE", "CLKOS2_DIV",
    "CLKOS2_ENABLE", "CLKOS2_FPHASE", "CLKOS3_CPHASE", "CLKOS3_DIV", "CLKOS3_ENABLE",
    "CLKOS3_FPHASE", "INT_LOCK_STICKY", "PLL_LOCK_DELAY", "PLL_LOCK_MODE", "REFIN_RESET",
    "SYNC_ENABLE",
}


def pll_parameters(lines):
    kept = []
    dropped = 0
    for line in lines:
        match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
        if not match:
            raise SystemExit("netlist_shim: EHXPLLL parameter line not understood: %s" % line.strip())
        name, value = match.groups()
        if name in PLL_UNMODELLED:
            if name.endswith("_ENABLE") and name.startswith("CLKOS") and value != '"DISABLED"':
                raise SystemExit("netlist_shim: EHXPLLL %s is %s, and the model has no such output"
                                 % (name, value))
            dropped += 1
            continue
        kept.append("    .%s(%s)" % (name, value))
    return [line + ",\n" for line in kept[:-1]] + [kept[-1] + "\n"], dropped


def rename_module(source_path, target_path):
    found = 0
    plls = 0
    dropped = 0
    block = None
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.startswith("module mdp_top("):
                line = "module mdp_top_gate(" + line[len("module mdp_top("):]
                found += 1
            if block is not None:
                if line.lstrip().startswith(")"):
                    kept, count = pll_parameters(block)
                    target.writelines(kept)
                    dropped += count
                    plls += 1
                    block = None
                else:
                    block.append(line)
                    continue
            elif re.match(r"\s*EHXPLLL #\($", line):
                block = []
            target.write(line)
    if found != 1:
        raise SystemExit("netlist_shim: %s has %d mdp_top modules, expected one" % (source_path, found))
    return plls, dropped


# ============================================================================
# Probes
# ============================================================================

class Probes:
    def __init__(self, names, driven):
        self.names = names
        self.driven = driven
        self.undriven = []
        self.tied = []
        self.lines = []
        self.report = []
        self.missing = []

    def need(self, name, width=None, bits=None):
        if name not in self.names:
            return False
        if width is not None and self.names[name] != width:
            return False
        bits = range(self.names[name]) if bits is None else bits
        if all((name, index) in self.driven for index in bits):
            return True
        self.undriven.append(name)
        return False

    def direct(self, target, name, width=None, label=None):
        if self.need(name, width):
            self.lines.append("  assign %s = %s;" % (target, reference(name)))
            self.report.append("%-44s %s" % (label or target, name))
            return True
        return False

    def tie(self, name, value, check, target=None):
        """A probe with no driven net in the netlist, tied off; its check is not run."""
        self.lines.append("  assign %s = %s;" % (target or name, value))
        self.tied.append((name, value, check))

    def fail(self, label, wanted):
        self.missing.append("%s (looked for %s)" % (label, wanted))


def gray_decode(target, source, width=8):
    """An assign that decodes an 8-bit Gray count into binary."""
    terms = [source] + ["(%s >> %d)" % (source, shift) for shift in range(1, width)]
    return "  assign %s = %s;" % (target, " ^ ".join(terms))


def plant_target(path):
    """Net on the D0 input of the ODDRX1F that drives A0 TXD[0]."""
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"\n  ODDRX1F #\((?:.*?)\)\s*(?:\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        if pins.get("Q", "").strip() in ("\\pair[0].feed.mac_a.tail.pins.txd [0]", "feed_a_txd[0]"):
            net = pins.get("D0", "").strip()
            return None if re.match(r"\d+'", net) else net + (" " if net.startswith("\\") and "[" not in net else "")
    return None


def copy_outputs(path):
    """Q nets of the last flops of each channel synchronizer's link copy."""
    with open(path) as source:
        text = source.read()
    nets = []
    for channel in range(3):
        instance = re.escape("\\clocks.channel[%d].chan_sync.copy[0].stage[2].flop" % channel)
        match = re.search(r"\n  \) " + instance + r"\s*\((.*?)\);", text, re.S)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))) if match else {}
        nets.append(pins.get("Q", "").strip() or None)
    return nets


def build_wrapper(names, driven, pass_through, plant_net=None, chan_copies=(None, None, None)):
    probes = Probes(names, driven)
    out = []
    out.append("// " + "=" * 76)
    out.append("// mdp_top (netlist wrapper) : generated by tb/netlist/netlist_shim.py")
    out.append("// " + "=" * 76)
    out.append("")
    out.append("`timescale 1ps / 1ps")
    out.append("")
    out.append("/* verilator lint_off DECLFILENAME */")
    out.append("module mdp_top #(")
    out.append("  parameter bit PASS_THROUGH = 1'b%d" % pass_through)
    out.append(") (")
    out.append("""  input  logic        osc_125m_left,
  input  logic        osc_125m_right,
  input  logic        board_reset_n,
  input  logic        link0_clk_p,
  input  logic [3:0]  link0_data_p,
  output logic        link0_back_p,
  input  logic        link1_clk_p,
  input  logic [3:0]  link1_data_p,
  output logic        link1_back_p,
  input  logic        link2_clk_p,
  input  logic [3:0]  link2_data_p,
  output logic        link2_back_p,
  output logic [3:0]  feed_a_txc,
  output logic [3:0]  feed_a_tx_ctl,
  output logic [15:0] feed_a_txd,
  output logic [3:0]  feed_b_txc,
  output logic [3:0]  feed_b_tx_ctl,
  output logic [15:0] feed_b_txd,
  input  logic        mgmt_rxc,
  input  logic        mgmt_rx_ctl,
  input  logic [3:0]  mgmt_rxd,
  output logic        mgmt_txc,
  output logic        mgmt_tx_ctl,
  output logic [3:0]  mgmt_txd,
  output logic        mgmt_mdc,
  inout  wire         mgmt_mdio,
  output logic [2:0]  phy_reset_n
);

  import mdp_pkg::*;

  // ==========================================================================
  // Gate netlist
  // ==========================================================================
  mdp_top_gate gate (
    .osc_125m_left(osc_125m_left), .osc_125m_right(osc_125m_right),
    .board_reset_n(board_reset_n),
    .link0_clk_p(link0_clk_p), .link0_data_p(link0_data_p), .link0_back_p(link0_back_p),
    .link1_clk_p(link1_clk_p), .link1_data_p(link1_data_p), .link1_back_p(link1_back_p),
    .link2_clk_p(link2_clk_p), .link2_data_p(link2_data_p), .link2_back_p(link2_back_p),
    .feed_a_txc(feed_a_txc), .feed_a_tx_ctl(feed_a_tx_ctl), .feed_a_txd(feed_a_txd),
    .feed_b_txc(feed_b_txc), .feed_b_tx_ctl(feed_b_tx_ctl), .feed_b_txd(feed_b_txd),
    .mgmt_rxc(mgmt_rxc), .mgmt_rx_ctl(mgmt_rx_ctl), .mgmt_rxd(mgmt_rxd),
    .mgmt_txc(mgmt_txc), .mgmt_tx_ctl(mgmt_tx_ctl), .mgmt_txd(mgmt_txd),
    .mgmt_mdc(mgmt_mdc), .mgmt_mdio(mgmt_mdio), .phy_reset_n(phy_reset_n));

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic        core_clk;
  logic        tx_clk;
  logic        core_rst;
  logic        tx_rst;
  logic        mgmt_rx_rst;
  logic [2:0]  chan_rst;
""")
    for name in ("core_clk", "tx_clk", "core_rst", "mgmt_rx_rst"):
        if not probes.direct(name, name, 1):
            probes.fail(name, name)

    # The transmit synchronizer's own last stage drives no logic and is
    # removed, so the transmit reset is read from its first copy, which
    # releases on the same edge.
    if probes.direct("tx_rst", "tx_rst", 1):
        pass
    elif probes.need("tx_rst_copies", 13, bits=[0]):
        probes.lines.append("  assign tx_rst = %s[0];" % reference("tx_rst_copies"))
        probes.report.append("%-44s %s" % ("tx_rst", "tx_rst_copies[0]"))
    else:
        probes.fail("tx_rst", "tx_rst or tx_rst_copies[0]")
    # The channel synchronizers' own stages may be renamed after a net of
    # the snapshot walk, so a channel reset is read from its link copy,
    # which releases on the same edge.
    if not probes.direct("chan_rst", "chan_rst", 3):
        if all(chan_copies):
            for channel, net in enumerate(chan_copies):
                probes.lines.append("  assign chan_rst[%d] = gate.%s;" % (channel, net))
                probes.report.append("%-44s %s" % ("chan_rst[%d]" % channel, net))
        else:
            probes.fail("chan_rst", "chan_rst or the Q of clocks.channel[n].chan_sync.copy[0].stage[2].flop")
    out.extend(probes.lines)
    probes.lines = []

    # records into the validators
    out.append("")
    out.append("  // " + "=" * 74)
    out.append("  // Record hand-over")
    out.append("  // " + "=" * 74)
    out.append("  logic         rec_valid [3];")
    out.append("  logic         rec_ready [3];")
    out.append("  record_t      rec       [3];")
    out.append("  logic [31:0]  records_now  [3];")
    out.append("  logic [31:0]  records_last [3];")
    derived = False
    for link in range(LINKS):
        core = "link%d.core." % link
        # In the full image a one-record stage sits between the link core and
        # the validator, so the hand-over is the stage's and not the link's.
        if pass_through:
            valid, ready, record = core + "rec_valid", core + "rec_ready", core + "rec"
        else:
            stage = "core_full.channel[%d]." % link
            valid, ready, record = stage + "book_valid", stage + "book_ready", stage + "book_rec"
        if probes.need(valid, 1) and probes.need(ready, 1):
            probes.direct("rec_valid[%d]" % link, valid, 1)
            probes.direct("rec_ready[%d]" % link, ready, 1)
        elif pass_through and probes.need("link%d.status" % link, 203):
            low, width = RECORDS_FIELD
            probes.lines.append("  assign records_now[%d] = %s[%d:%d];"
                                % (link, reference("link%d.status" % link), low + width - 1, low))
            probes.lines.append("  assign rec_valid[%d] = records_now[%d] == records_last[%d] + 32'd1;"
                                % (link, link, link))
            probes.lines.append("  assign rec_ready[%d] = 1'b1;" % link)
            probes.report.append("%-44s link%d.status records field, one cycle after it steps"
                                 % ("rec_valid[%d], rec_ready[%d]" % (link, link), link))
            derived = True
        elif probes.need("core_full.channel[%d].book.kind_q" % link, STAGE_KINDS, STAGE_ONE):
            kinds = reference("core_full.channel[%d].book.kind_q" % link)
            probes.lines.append("  assign rec_valid[%d] = %s[%d:%d] == 2'd%d;"
                                % (link, kinds, STAGE_ONE[0], STAGE_ONE[1], OP_RECORD))
            probes.lines.append("  assign rec_ready[%d] = 1'b1;" % link)
            probes.report.append("%-44s core_full.channel[%d].book.kind_q stage 1 is a record,"
                                 " one cycle after the hand-over"
                                 % ("rec_valid[%d], rec_ready[%d]" % (link, link), link))
        else:
            probes.tie("rec_valid[%d]" % link, "1'b0", "delivery")
            probes.tie("rec_ready[%d]" % link, "1'b0", "delivery")
        if not probes.direct("rec[%d]" % link, record, 176):
            probes.fail("rec[%d]" % link, record)
    if any(line.startswith("rec_valid") and "kind_q" in line for line in probes.report):
        out.append("")
        out.append("  // The validator's stage-1 kind is a record in the cycle after rec_go, while")
        out.append("  // the record stage still holds the record it handed over, so rec is read")
        out.append("  // with it.")
        out.append("  // The validator's own reset clears the kind, so a record taken during a")
        out.append("  // channel reset cannot be seen through this probe.")
    out.extend(probes.lines)
    probes.lines = []
    if derived:
        out.append("")
        out.append("  // The netlist keeps no name for rec_valid, so a hand-over is taken to be")
        out.append("  // the cycle after the accepted-record count steps, when rec is loaded.")
        out.append("  always_ff @(posedge core_clk)")
        out.append("    for (int n = 0; n < 3; n++) records_last[n] <= records_now[n];")

    # entries into the feed pairs
    out.append("")
    out.append("  // " + "=" * 74)
    out.append("  // Entry streams and port registers")
    out.append("  // " + "=" * 74)
    out.append("  logic         ent_valid [4];")
    out.append("  logic         ent_ready [4];")
    out.append("  port_cfg_t    cfg_a     [4];")
    out.append("  port_cfg_t    cfg_b     [4];")
    for pair in range(PAIRS):
        for signal in ("ent_valid", "ent_ready"):
            target = "%s[%d]" % (signal, pair)
            if probes.direct(target, "pair[%d].feed.%s" % (pair, signal), 1):
                continue
            # An unpacked array is flattened with element 0 in the top bit.
            if probes.need(signal, PAIRS):
                probes.lines.append("  assign %s = %s[%d];" % (target, reference(signal), PAIRS - 1 - pair))
                probes.report.append("%-44s %s bit %d" % (target, signal, PAIRS - 1 - pair))
            else:
                probes.tie(target, "1'b0", "entry_reset")
        for side in "ab":
            if not probes.direct("cfg_%s[%d]" % (side, pair), "pair[%d].feed.cfg_%s" % (pair, side), 201):
                probes.fail("cfg_%s[%d]" % (side, pair), "pair[%d].feed.cfg_%s" % (pair, side))
    out.extend(probes.lines)
    probes.lines = []

    # hierarchy of the RTL names
    out.append("")
    out.append("  // " + "=" * 74)
    out.append("  // RTL hierarchy of the probes")
    out.append("  // " + "=" * 74)
    for link in range(LINKS):
        prefix = "link%d." % link
        out.append("  if (1) begin : link%d" % link)
        for name in ("word_clk", "chan_reset", "word_fifo_rst", "word_rst"):
            out.append("    logic %s;" % name)
        for name in ("word_clk", "chan_reset", "word_rst"):
            if not probes.direct(name, prefix + name, 1, label=prefix + name):
                probes.fail(prefix + name, prefix + name)
        out.extend("  " + line for line in probes.lines)
        probes.lines = []
        out.append("    if (1) begin : frame")
        out.append("      logic [7:0] write_count;")
        out.append("      logic [7:0] write_count_gray;")
        if not probes.direct("write_count_gray", prefix + "frame.write_count_gray", 8,
                             label=prefix + "frame.write_count_gray"):
            probes.fail(prefix + "frame.write_count_gray", prefix + "frame.write_count_gray")
        if not probes.direct("write_count", prefix + "frame.write_count", 8,
                             label=prefix + "frame.write_count"):
            if probes.need(prefix + "frame.write_count_gray", 8):
                # Synthesis may merge a count bit into its Gray copy, which the
                # framer loads in the same cycle from the same count, so the
                # count is decoded from the Gray register instead.
                probes.lines.append(gray_decode("write_count", "write_count_gray"))
                probes.report.append("%-44s %s decoded from Gray"
                                     % (prefix + "frame.write_count", prefix + "frame.write_count_gray"))
            else:
                probes.fail(prefix + "frame.write_count", prefix + "frame.write_count")
        out.extend("    " + line for line in probes.lines)
        probes.lines = []
        out.append("    end")
        out.append("    if (1) begin : core")
        out.append("      logic [7:0] write_count_seen;")
        out.append("      logic [7:0] written;")
        out.append("      logic [7:0] read_count;")
        for name in ("write_count_seen", "read_count"):
            if not probes.direct(name, prefix + "core." + name, 8, label=prefix + "core." + name):
                probes.tie(prefix + "core." + name, "'0", "fifo", target=name)
        if not probes.direct("written", prefix + "core.written", 8, label=prefix + "core.written"):
            if probes.need(prefix + "core.write_count_seen", 8):
                # decoded one cycle ahead of the RTL's register
                probes.lines.append(gray_decode("written", "write_count_seen"))
                probes.report.append("%-44s %s decoded from Gray, one cycle early"
                                     % (prefix + "core.written", prefix + "core.write_count_seen"))
            else:
                probes.tie(prefix + "core.written", "'0", "fifo", target="written")
        out.extend("    " + line for line in probes.lines)
        probes.lines = []
        out.append("    end")
        if any(check == "fifo" and name.startswith(prefix) for name, _, check in probes.tied):
            # The record FIFO assertion cannot see the core side, so it is held in reset.
            out.append("    assign word_fifo_rst = 1'b1;")
            probes.tied.append((prefix + "word_fifo_rst", "1'b1", "fifo"))
        elif not probes.direct("word_fifo_rst", prefix + "word_fifo_rst", 1, label=prefix + "word_fifo_rst"):
            probes.fail(prefix + "word_fifo_rst", prefix + "word_fifo_rst")
        out.extend("  " + line for line in probes.lines)
        probes.lines = []
        out.append("  end")

    out.append("  for (genvar p = 0; p < 4; p++) begin : pair")
    out.append("    if (1) begin : feed")
    for side in "ab":
        out.append("      if (1) begin : mac_%s" % side)
        out.append("        logic enable_sync;")
        out.append("      end")
    out.append("    end")
    out.append("  end")
    for pair in range(PAIRS):
        for side in "ab":
            name = "pair[%d].feed.mac_%s.enable_sync" % (pair, side)
            if not probes.direct(name, name, 1):
                probes.fail(name, name)
    out.extend(probes.lines)
    probes.lines = []

    # fault for the smoke test's own check, off unless +plant_netlist
    if plant_net:
        out.append("")
        out.append("  initial")
        out.append("    if ($test$plusargs(\"plant_netlist\")) force gate.%s = 1'b0;" % plant_net)
    else:
        probes.fail("plant", "the D0 input of the A0 TXD[0] output register")

    out.append("")
    out.append("endmodule")
    out.append("/* verilator lint_on DECLFILENAME */")
    return "\n".join(out) + "\n", probes


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="netlist wrapper for the top-level testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="renamed netlist to write")
    parser.add_argument("--wrapper", required=True, help="wrapper module to write")
    parser.add_argument("--probes", required=True, help="probe table to write")
    parser.add_argument("--pass-through", type=int, choices=(0, 1), required=True)
    arguments = parser.parse_args(argv)

    names = read_declarations(arguments.netlist)
    if not names:
        raise SystemExit("netlist_shim: no nets read from %s" % arguments.netlist)
    has_validator = any(name.startswith("core_full.") for name in names)
    if has_validator != (arguments.pass_through == 0):
        raise SystemExit("netlist_shim: %s is not the %s image" % (
            arguments.netlist, "pass-through" if arguments.pass_through else "full"))

    driven = driven_bits(arguments.netlist, names)
    text, probes = build_wrapper(names, driven, arguments.pass_through, plant_target(arguments.netlist),
                                 copy_outputs(arguments.netlist))
    with open(arguments.probes, "w") as out:
        out.write("probe                                        netlist source\n")
        for line in probes.report:
            out.write(line + "\n")
        for name, value, check in probes.tied:
            out.write("TIED %s %s %s\n" % (name, value, check))
        for line in sorted(set(probes.undriven)):
            out.write("UNDRIVEN %s (declared, with no driver in the netlist)\n" % line)
        for line in probes.missing:
            out.write("MISSING " + line + "\n")
    if probes.missing:
        for line in probes.missing:
            print("netlist_shim: no netlist source for %s" % line)
        return 1
    plls, dropped = rename_module(arguments.netlist, arguments.gate)
    print("netlist_shim: %d EHXPLLL parameters without a model counterpart dropped from %d PLLs"
          % (dropped, plls))
    with open(arguments.wrapper, "w") as out:
        out.write(text)
    print("netlist_shim: %d nets, %d probes from the netlist, %d tied off, table in %s"
          % (len(names), len(probes.report), len(probes.tied), arguments.probes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
