#!/usr/bin/env python3
# ============================================================================
# icarus_sources.py : Icarus copies of the RTL with listed rewrites
# ============================================================================
"""Copies the RTL and primitive models into a build folder for Icarus.

Icarus Verilog 13 rejects a few SystemVerilog constructs that the RTL uses.
Each rewrite below replaces one construct by an equivalent that Icarus
accepts, in the copy only. A rewrite must match exactly the number of times
given, so that an RTL change can never leave one silently unapplied.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


# ============================================================================
# Rewrites: file, construct, pattern, replacement, expected matches
# ============================================================================

REWRITES = [
    ("sim/ecp5/mgmt_prims.sv",
     "string parameter set from a conditional of two literals of unequal length (DELAYG DEL_MODE)",
     r"parameter string DEL_MODE", "parameter        DEL_MODE", 1),

    ("sim/ecp5/ebr_prims.sv",
     "string parameters compared with literals of unequal length (DP16KD REGMODE and others)",
     r"parameter string ", "parameter        ", 10),

    ("rtl/mgmt/rgmii_rx.sv",
     "port expression with a conditional on the genvar (Icarus then rejects the loop's bit selects)",
     r"\.A\(bit_index == 4 \? rx_ctl : rxd\[bit_index % 4\]\)", ".A(rx_bits[bit_index])", 1),

    ("rtl/mgmt/rgmii_rx.sv",
     "declaration of the input bits for the rewrite above",
     r"(  logic \[4:0\] delayed;\n)", r"\1  wire  [4:0] rx_bits = {rx_ctl, rxd};\n", 1),

    ("rtl/mgmt/mgmt_rx.sv",
     "enum variable assigned from a conditional of two enum constants",
     r"state <= slot_free \? BODY : DISCARD;",
     "if (slot_free) state <= BODY; else state <= DISCARD;", 1),

    ("rtl/mgmt/mgmt_core.sv",
     "enum variable assigned from a conditional of two enum constants",
     r"state       <= \(word_number == last_word\) \? HEADER_SUM : READ_ISSUE;",
     "if (word_number == last_word) state <= HEADER_SUM; else state <= READ_ISSUE;", 1),

    ("rtl/feed/snapshot_publisher.sv",
     "whole unpacked array assigned in one statement (the walk's chunk table)",
     r"    chunk_table_q <= chunk_table;",
     "    for (int k = 0; k < TABLE_CHUNKS; k++) chunk_table_q[k] <= chunk_table[k];", 1),

    ("rtl/feed/fast_pkg.sv",
     "part-select assignment to a struct member inside a function",
     r"    for \(int b = 0; b < PART_BYTES; b\+\+\)\n      result\.bytes\[8\*b \+: 8\] = (used\[b\] \? code\[40\*part \+ 8\*b \+: 8\] : 8'h00);",
     r"    result.bytes = '0;\n    for (int b = 0; b < PART_BYTES; b++)\n      result.bytes = result.bytes | (40'(\1) << (8*b));", 1),
]


# Files whose assignment patterns with member names become concatenations.
NAMED_PATTERNS = {}

PATTERN = re.compile(r"'\{(\s*[a-z_]+\s*:[^;]*?)\}(?=\s*;)", re.S)


def struct_members(texts):
    """Member names of every packed struct, in declaration order."""
    members = set()
    for text in texts:
        for body in re.findall(r"typedef struct packed \{(.*?)\}", text, re.S):
            names = re.findall(r"(\w+)\s*;", body)
            members.add(tuple(names))
    return members


def named_patterns(relative, text, structs):
    """'{a: x, b: y} in declaration order becomes {x, y}, so every value must be sized."""
    def replace(match):
        fields = re.split(r",\s*(?=[a-z_]+\s*:)", match.group(1).strip())
        names = tuple(field.split(":", 1)[0].strip() for field in fields)
        values = [" ".join(field.split(":", 1)[1].split()) for field in fields]
        if names not in structs:
            raise SystemExit("icarus_sources: %s: members %s are not a struct in declaration order"
                             % (relative, ", ".join(names)))
        for value in values:
            if re.fullmatch(r"'[01xz]|\d+", value):
                raise SystemExit("icarus_sources: %s: unsized value %s in a pattern" % (relative, value))
        return "{" + ", ".join(values) + "}"
    return PATTERN.subn(replace, text)


def rewrite(relative, text, structs):
    notes = []
    if relative in NAMED_PATTERNS:
        text, found = named_patterns(relative, text, structs)
        if found != NAMED_PATTERNS[relative]:
            raise SystemExit("icarus_sources: %s: %d assignment patterns with member names, expected %d"
                             % (relative, found, NAMED_PATTERNS[relative]))
        notes.append("%s: assignment pattern with member names (%d)" % (relative, found))
    for path, construct, pattern, replacement, count in REWRITES:
        if path != relative:
            continue
        text, found = re.subn(pattern, replacement, text)
        if found != count:
            raise SystemExit("icarus_sources: %s: %d matches for the rewrite of %s, expected %d"
                             % (path, found, construct, count))
        notes.append("%s: %s (%d)" % (path, construct, found))
    return text, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Icarus copies of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="file list to write, in compile order")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args(argv)

    texts = {}
    for source in arguments.sources:
        with open(source) as handle:
            texts[source] = handle.read()
    structs = struct_members(texts.values())

    done = set()
    written = []
    notes = []
    for source in arguments.sources:
        relative = os.path.relpath(os.path.abspath(source), ROOT)
        text, applied = rewrite(relative, texts[source], structs)
        notes.extend(applied)
        done.add(relative)
        target = os.path.join(arguments.out, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)

    unused = sorted(({path for path, *_ in REWRITES} | set(NAMED_PATTERNS)) - done)
    if unused:
        raise SystemExit("icarus_sources: rewrites for files not given: %s" % ", ".join(unused))
    with open(arguments.list, "w") as handle:
        handle.write("\n".join(written) + "\n")
    for line in notes:
        print("icarus_sources: " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
