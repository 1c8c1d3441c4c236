#!/usr/bin/env python3
# ============================================================================
# reset_cone_check.py : kept registers fed from asynchronously reset flops
# ============================================================================
"""Usage: reset_cone_check.py NETLIST.json WAIVERS.txt REPORT.txt

NETLIST is the flattened gate-level netlist of the whole design (yosys prep,
techmap, write_json). A register is kept through an asynchronous reset when
that reset does not clear it. If its next value depends on a flop of the
same clock that the reset does clear, the reset can assert inside the setup
window of the kept register, and each of its bits then takes the old or the
new value on its own, so a count can land on a value that it never held.

The check lists every flop that holds state (its own output reaches its
input) and whose input cone holds a flop of the same clock that a reset
clears asynchronously while the holding flop is not cleared by that reset.
A reset is named by its root, found by following the asynchronous control
through logic and through reset synchronizer stages to the flop or port that
starts it. The root is marked "same clock" when it is a flop of the kept
register's own clock, and "asynchronous" otherwise.

Kept bits of one register, and kept bits that step from a common source flop
of the same root whatever their names, form a group. A finding whose bits
each stand alone in their group is reported as ONE-BIT and does not fail, because a single flop takes
either the old or the new value. Every other finding must be mended or
matched by a line of WAIVERS with its reason, and every waiver must match a
finding. The check fails on any open finding, any stale waiver, a missing
input and any cell type that it does not know, and it writes no report then.
"""

import collections
import json
import pathlib
import re
import sys

# ============================================================================
# Cell library
# ============================================================================
GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_", "$_TBUF_",
}

# cells whose outputs are taken as sources with no reset
SOURCES = {
    "$mem_v2", "DP16KD", "ODDRX1F", "IDDRX1F", "IDDRX2F", "DELAYG", "CLKDIVF",
    "DCCA", "ECLKSYNCB", "ECLKBRIDGECS", "EHXPLLL", "$scopeinfo",
}

PLAIN_FLOP = re.compile(r"^\$_DFF_([PN])_$")
LOAD_FLOP = re.compile(r"^\$_ALDFF_([PN])([PN])_$")
RESET_FLOP = re.compile(r"^\$_DFF_([PN])([PN])([01])_$")
SET_RESET_FLOP = re.compile(r"^\$_DFFSR_([PN])([PN])([PN])_$")


class Flop:
    __slots__ = ("name", "clock", "data", "controls", "output")

    def __init__(self, name, clock, data, controls, output):
        self.name = name
        self.clock = clock
        self.data = data
        self.controls = controls
        self.output = output


def fail(message):
    sys.exit(f"reset_cone_check: {message}")


# ============================================================================
# Netlist
# ============================================================================
def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    return design["modules"][tops[0]]


# A bit takes the name of a public net that holds it, from the deepest level
# of the hierarchy, which is where a register is declared, then the widest,
# so that every bit of a register takes the register's name and not that of
# a port that carries a part of it.
def bit_names(module):
    names = {}
    def rank(item):
        name, net = item
        return (net.get("hide_name", 0), -name.count("."), -len(net["bits"]), len(name), name)

    for name, net in sorted(module["netnames"].items(), key=rank):
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
    return names


def register_name(bit_name):
    return re.sub(r"\[\d+\]$", "", bit_name)


def build(module):
    flops = {}
    drivers = {}
    fanin = {}
    inputs = set()

    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    inputs.add(bit)

    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        flop = None

        if match := PLAIN_FLOP.match(kind):
            flop = Flop(name, connections["C"], connections["D"], [], connections["Q"])
        elif match := LOAD_FLOP.match(kind):
            flop = Flop(name, connections["C"], connections["D"] + connections["AD"],
                        connections["L"], connections["Q"])
        elif match := RESET_FLOP.match(kind):
            flop = Flop(name, connections["C"], connections["D"], connections["R"], connections["Q"])
        elif match := SET_RESET_FLOP.match(kind):
            flop = Flop(name, connections["C"], connections["D"],
                        connections["S"] + connections["R"], connections["Q"])
        elif kind == "TRELLIS_FF":
            parameters = cell.get("parameters", {})
            mode = str(parameters.get("SRMODE", "")).strip()
            if mode not in ("ASYNC", "LSR_OVER_CE"):
                fail(f"{name}: TRELLIS_FF with SRMODE {mode!r} is not handled")
            controls = connections["LSR"] if mode == "ASYNC" else []
            data = connections["DI"] + connections["CE"] + ([] if mode == "ASYNC" else connections["LSR"])
            flop = Flop(name, connections["CLK"], data, controls, connections["Q"])

        if flop is not None:
            if len(flop.output) != 1:
                fail(f"{name}: flop of {len(flop.output)} bits")
            flops[flop.output[0]] = flop
            drivers[flop.output[0]] = ("flop", flop)
            continue

        if kind in GATES:
            cell_inputs = [bit for port, bits in connections.items()
                           if directions.get(port) == "input" for bit in bits]
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for bit in bits:
                        drivers[bit] = ("gate", name)
                        fanin[bit] = cell_inputs
            continue

        if kind in SOURCES:
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for bit in bits:
                        drivers[bit] = ("source", name)
            continue

        fail(f"{name}: cell type {kind} is not handled")

    for bit in inputs:
        drivers.setdefault(bit, ("input", bit))
    return flops, drivers, fanin


# ============================================================================
# Cones
# ============================================================================
def cone(start_bits, drivers, fanin):
    """Flop, port and source bits that reach start_bits through gates."""
    found = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        kind, _ = drivers.get(bit, ("undriven", None))
        if kind == "gate":
            stack.extend(b for b in fanin[bit] if isinstance(b, int))
        else:
            found.add(bit)
    return found


class Roots:
    """Root of the asynchronous control of each flop."""

    def __init__(self, flops, drivers, fanin, names):
        self.flops = flops
        self.drivers = drivers
        self.fanin = fanin
        self.names = names
        self.memo = {}
        self.clocks = {}

    def transparent(self, flop):
        # a synchronizer stage passes its control on: its data is a constant
        # or the output of a stage with the same control
        seen = set()
        while flop.controls and flop.output[0] not in seen:
            seen.add(flop.output[0])
            varying = [bit for bit in flop.data if isinstance(bit, int)]
            if not varying:
                return True
            if len(varying) != 1 or varying[0] not in self.flops:
                return False
            before = self.flops[varying[0]]
            if before.controls != flop.controls:
                return False
            flop = before
        return False

    def of_bits(self, bits):
        roots = set()
        for bit in cone(bits, self.drivers, self.fanin):
            roots |= self.of_source(bit)
        return frozenset(roots)

    def of_source(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        kind, item = self.drivers.get(bit, ("undriven", None))
        if kind == "flop" and self.transparent(item):
            result = self.of_bits(item.controls)
        elif kind == "flop":
            name = self.names.get(bit, item.name)
            self.clocks[name] = tuple(item.clock)
            result = frozenset([name])
        elif kind == "input":
            result = frozenset([self.names.get(bit, str(bit))])
        else:
            result = frozenset([f"{kind}:{self.names.get(bit, bit)}"])
        self.memo[bit] = result
        return result

    def of_flop(self, flop):
        return self.of_bits(flop.controls) if flop.controls else frozenset()


# ============================================================================
# Findings
# ============================================================================
def findings(flops, drivers, fanin, names):
    """Kept register -> reset root -> [source registers, bits, same clock, bits in groups].

    Kept bits of one register, and kept bits that step from a common source
    flop of one root, form a group, and a bit alone in its group is a one-bit
    finding.
    """
    roots = Roots(flops, drivers, fanin, names)
    result = collections.defaultdict(dict)
    sources_of = collections.defaultdict(lambda: collections.defaultdict(set))

    for bit, flop in flops.items():
        sources = cone(flop.data, drivers, fanin)
        if bit not in sources:
            continue
        kept = roots.of_flop(flop)
        register = register_name(names.get(bit, flop.name))
        for source in sources:
            if source == bit or source not in flops:
                continue
            other = flops[source]
            if other.clock != flop.clock or not other.controls:
                continue
            for root in roots.of_flop(other) - kept:
                entry = result[register].setdefault(root, [set(), set(), False, set()])
                entry[0].add(register_name(names.get(source, other.name)))
                entry[1].add(bit)
                entry[2] = roots.clocks.get(root) == tuple(flop.clock)
                sources_of[root][bit].add(source)

    for root, kept_sources in sources_of.items():
        parent = {bit: bit for bit in kept_sources}

        def find(bit):
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        first_kept = {}
        for bit, sources in kept_sources.items():
            register = ("register", register_name(names.get(bit, flops[bit].name)))
            for source in list(sources) + [register]:
                if source in first_kept:
                    parent[find(bit)] = find(first_kept[source])
                else:
                    first_kept[source] = bit
        size = collections.Counter(find(bit) for bit in kept_sources)
        for bit in kept_sources:
            if size[find(bit)] > 1:
                register = register_name(names.get(bit, flops[bit].name))
                result[register][root][3].add(bit)
    return result


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def read_waivers(path):
    waivers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not all(fields):
                fail(f"{path}:{number}: expected 'register | reset root | reason'")
            waivers.append((pattern(fields[0]), pattern(fields[1]), fields[2], number, fields[0]))
    return waivers


def main():
    if len(sys.argv) != 4:
        fail("usage: reset_cone_check.py NETLIST.json WAIVERS.txt REPORT.txt")
    report = pathlib.Path(sys.argv[3])
    report.unlink(missing_ok=True)
    for path in sys.argv[1:3]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    module = load(sys.argv[1])
    names = bit_names(module)
    flops, drivers, fanin = build(module)
    if not flops:
        fail(f"{sys.argv[1]} holds no flops")
    result = findings(flops, drivers, fanin, names)
    waivers = read_waivers(sys.argv[2])
    used = set()
    counts = collections.Counter()

    lines = [f"flops {len(flops)}, kept registers with findings {len(result)}", ""]
    for register in sorted(result):
        for root in sorted(result[register]):
            sources, bits, same_clock, grouped = result[register][root]
            sources = sorted(sources)
            shown = ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")
            kind = "same clock" if same_clock else "asynchronous"
            matching = [w for w in waivers if w[0].match(register) and w[1].match(root)]
            waiver = matching[0] if matching else None
            if not grouped:
                verdict = "ONE-BIT"
            elif waiver:
                verdict = "WAIVED"
                used.update(w[3] for w in matching)
            else:
                verdict = "OPEN"
            counts[verdict] += 1
            lines.append(f"{verdict:8s}{register}\n  reset   {root} ({kind})\n  bits    {len(bits)}\n  from    {shown}")
            if verdict == "WAIVED":
                lines.append(f"  reason  {waiver[2]}")
    stale = [w for w in waivers if w[3] not in used]
    for waiver in stale:
        lines.append(f"STALE   waiver line {waiver[3]}: {waiver[4]}")
    lines.append("")
    summary = (f"open {counts['OPEN']}, waived {counts['WAIVED']}, one-bit {counts['ONE-BIT']}, "
               f"stale waivers {len(stale)}")
    lines.append(summary)

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    if counts["OPEN"] or stale:
        fail(f"see {sys.argv[3]}")


if __name__ == "__main__":
    main()
