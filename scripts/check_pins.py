#!/usr/bin/env python3
# =============================================================================
# check_pins.py : pin, clock and device-option consistency check
# =============================================================================

import argparse
import json
import os
import re
import sys

DEVICE_OPTIONS = ["--85k", "--package CABGA756", "--speed 8"]
PACKAGE = "CABGA756"
PART_DIR = os.path.join("ECP5", "LFE5U-85F")

SIDE_BANKS = {2, 3, 6, 7}
VCCIO_OF = {"LVCMOS25": "2.5", "LVDS": "2.5"}
ATTRIBUTE_VALUES = {
    "IO_TYPE": {"LVCMOS25", "LVDS"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "SLEWRATE": {"SLOW", "FAST"},
    "DIFFRESISTOR": {"100"},
    "DRIVE": {"4", "8", "12", "16"},
    "HYSTERESIS": {"ON", "OFF"},
}

# Bank plan of the architecture, by port-name prefix.
BANK_PLAN = [
    ("link0_", 7), ("link1_", 6), ("link2_", 3),
    ("feed_a_", 0), ("osc_125m_left", 0),
    ("feed_b_", 4),
    ("mgmt_", 1), ("phy_reset_n", 1), ("board_reset_n", 1), ("osc_125m_right", 1),
]
CLOCK_PORTS = re.compile(r"^(link\d_clk_p|mgmt_rxc)$")
BACK_PORTS = re.compile(r"^link\d_back_p$")
PLL_REFERENCE = {"osc_125m_left": "ULC_GPLL", "osc_125m_right": "URC_GPLL"}


# =============================================================================
# Result tally
# =============================================================================

class Tally:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition

    def fail(self, message):
        self.failures.append(message)


# =============================================================================
# Readers
# =============================================================================

def read_text(path, tally):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        tally.fail("cannot read %s: %s" % (path, error))
        return None


def parse_lpf(text, tally):
    locate, iobuf, frequency = {}, {}, {}
    body = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0].strip()
        if code:
            body.append((number, code))

    statement, first = "", None
    statements = []
    for number, code in body:
        if not statement:
            first = number
        statement += " " + code
        while ";" in statement:
            head, statement = statement.split(";", 1)
            statements.append((first, head.strip()))
            first = number
        statement = statement.strip()
    if statement:
        tally.fail("LPF line %d: unparsed text without ';': %s" % (first, statement))

    locate_re = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"$')
    iobuf_re = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)$')
    freq_re = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHz$')
    for number, text_line in statements:
        match = locate_re.match(text_line)
        if match:
            port, pin = match.groups()
            if not tally.check(port not in locate, "LPF line %d: second LOCATE for %s" % (number, port)):
                continue
            locate[port] = pin
            continue
        match = iobuf_re.match(text_line)
        if match:
            port, pairs = match.groups()
            attributes = dict(item.split("=", 1) for item in pairs.split())
            if not tally.check(port not in iobuf, "LPF line %d: second IOBUF for %s" % (number, port)):
                continue
            iobuf[port] = attributes
            continue
        match = freq_re.match(text_line)
        if match:
            kind, name, mhz = match.groups()
            if not tally.check((kind, name) not in frequency,
                               "LPF line %d: second FREQUENCY for %s %s" % (number, kind, name)):
                continue
            frequency[(kind, name)] = float(mhz)
            continue
        tally.fail("LPF line %d: unparsed statement: %s" % (number, text_line))
    return locate, iobuf, frequency


def parse_top_ports(text, tally):
    match = re.search(r"module\s+mdp_top\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
    if not tally.check(match is not None, "rtl/mdp_top.sv: port list of mdp_top not found"):
        return []
    ports = []
    port_re = re.compile(
        r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*$")
    for line in match.group(1).splitlines():
        code = line.split("//", 1)[0].strip()
        if not code:
            continue
        found = port_re.match(code)
        if not found:
            tally.fail("rtl/mdp_top.sv: unparsed port line: %s" % code)
            continue
        direction, high, low, name = found.groups()
        if high is None:
            ports.append((name, direction))
        else:
            for bit in range(int(low), int(high) + 1):
                ports.append(("%s[%d]" % (name, bit), direction))
    tally.check(len(ports) > 0, "rtl/mdp_top.sv: no ports found")
    return ports


def rst_tables(text):
    """Return every simple table as (header cells, rows of cells)."""
    lines = text.splitlines()
    tables = []
    index = 0
    rule_re = re.compile(r"^=+( +=+)+\s*$")
    while index < len(lines):
        if not rule_re.match(lines[index]):
            index += 1
            continue
        rule = lines[index]
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
        block = []
        index += 1
        rules_seen = 1
        while index < len(lines) and rules_seen < 3:
            if rule_re.match(lines[index]):
                rules_seen += 1
            else:
                block.append(lines[index])
            index += 1
        if rules_seen < 3 or not block:
            continue

        def cells(line):
            out = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                out.append(line[start:stop].strip())
            return out

        header = cells(block[0])
        rows = []
        for line in block[1:]:
            if not line.strip():
                continue
            row = cells(line)
            if row[0] == "" and rows:
                rows[-1] = [(a + " " + b).strip() for a, b in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((header, rows))
    return tables


def find_table(tables, first_header, source, tally):
    for header, rows in tables:
        if header and header[0] == first_header:
            return header, rows
    tally.fail("%s: table starting with column '%s' not found" % (source, first_header))
    return None, []


def load_package(database, tally):
    path = os.path.join(database, PART_DIR, "iodb.json")
    try:
        with open(path, encoding="utf-8") as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        tally.fail("Trellis database unreadable (%s): %s" % (path, error))
        return None
    if PACKAGE not in iodb.get("packages", {}):
        tally.fail("Trellis database has no package %s" % PACKAGE)
        return None
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, place in iodb["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        info = dict(metadata.get(key, {}))
        info.update(place)
        info["pin"] = pin
        pins[pin] = info
        by_site[key] = pin
    for info in pins.values():
        partner = {"A": "B", "C": "D"}.get(info["pio"])
        info["complement"] = by_site.get((info["row"], info["col"], partner)) if partner else None
        info["site"] = site_name(info)
    return pins


def site_name(info):
    row, col, pio = info["row"], info["col"], info["pio"]
    if row == 0:
        return "PT%d%s" % (col, pio)
    if col == 0:
        return "PL%d%s" % (row, pio)
    if info.get("bank") in (2, 3):
        return "PR%d%s" % (row, pio)
    return "PB%d%s" % (col, pio)


def planned_bank(port):
    for prefix, bank in BANK_PLAN:
        if port.startswith(prefix):
            return bank
    return None


# =============================================================================
# Checks
# =============================================================================

def check(root, database):
    tally = Tally()

    # inputs
    lpf_text = read_text(os.path.join(root, "constraints", "mdp.lpf"), tally)
    device_text = read_text(os.path.join(root, "flow", "nextpnr_device.txt"), tally)
    top_text = read_text(os.path.join(root, "rtl", "mdp_top.sv"), tally)
    pinout_text = read_text(os.path.join(root, "doc", "pinout.rst"), tally)
    clocking_text = read_text(os.path.join(root, "doc", "clocking.rst"), tally)
    pins = load_package(database, tally)
    if None in (lpf_text, device_text, top_text, pinout_text, clocking_text) or pins is None:
        return tally

    locate, iobuf, frequency = parse_lpf(lpf_text, tally)
    ports = parse_top_ports(top_text, tally)
    port_names = [name for name, _ in ports]
    directions = dict(ports)

    # device options
    options = [line.strip() for line in device_text.splitlines()
               if line.strip() and not line.strip().startswith("#")]
    tally.check(options == DEVICE_OPTIONS,
                "flow/nextpnr_device.txt: device options %s, expected %s" % (options, DEVICE_OPTIONS))
    pin_tables = rst_tables(pinout_text)
    _, device_rows = find_table(pin_tables, "Item", "doc/pinout.rst", tally)
    documented = {row[0]: row[1] for row in device_rows}
    tally.check(documented.get("nextpnr options") == " ".join(DEVICE_OPTIONS),
                "doc/pinout.rst: device table gives nextpnr options '%s'" % documented.get("nextpnr options"))
    tally.check(" ".join(options) == documented.get("nextpnr options"),
                "device options in flow/nextpnr_device.txt differ from doc/pinout.rst")

    # every port constrained, nothing extra
    for name in port_names:
        tally.check(name in locate, "port %s has no LOCATE" % name)
        tally.check(name in iobuf and "IO_TYPE" in iobuf[name], "port %s has no IOBUF IO_TYPE" % name)
    for name in sorted(set(locate) | set(iobuf)):
        tally.check(name in directions, "LPF constrains %s, which is not a port of mdp_top" % name)

    # pin table of the document
    header, pin_rows = find_table(pin_tables, "Port", "doc/pinout.rst", tally)
    table = {}
    if header:
        expected_header = ["Port", "Pin", "Site", "Bank", "Standard", "N pin", "Termination", "Reason"]
        tally.check(header == expected_header, "doc/pinout.rst: port table header %s" % header)
        for row in pin_rows:
            tally.check(row[0] not in table, "doc/pinout.rst: port %s listed twice" % row[0])
            table[row[0]] = dict(zip(expected_header, row))
    for name in port_names:
        tally.check(name in table, "doc/pinout.rst: port %s missing from the port table" % name)
    for name in table:
        tally.check(name in directions, "doc/pinout.rst: %s is not a port of mdp_top" % name)

    # each constrained pin
    used = {}
    bank_use = {}
    bank_vccio = {}
    for name in port_names:
        pin = locate.get(name)
        attributes = iobuf.get(name, {})
        io_type = attributes.get("IO_TYPE")
        if pin is None:
            continue
        info = pins.get(pin)
        if not tally.check(info is not None, "%s: pin %s does not exist in %s" % (name, pin, PACKAGE)):
            continue
        bank = info.get("bank")
        function = info.get("function", "")

        # attribute legality
        for key, value in attributes.items():
            if tally.check(key in ATTRIBUTE_VALUES, "%s: IOBUF attribute %s is not in the allowed set" % (name, key)):
                tally.check(value in ATTRIBUTE_VALUES[key], "%s: %s=%s is not a legal value" % (name, key, value))
        if "DRIVE" in attributes:
            tally.fail("%s: DRIVE is ignored by the Trellis bitstream on a 2.5 V pin" % name)
        if "DIFFRESISTOR" in attributes:
            tally.check(io_type == "LVDS" and directions.get(name) == "input" and bank in SIDE_BANKS,
                        "%s: DIFFRESISTOR needs an LVDS input on bank 2, 3, 6 or 7" % name)

        # banks and configuration pins
        tally.check(bank != 8 and "/" not in function and "CSN" not in function,
                    "%s: pin %s is a configuration pin (%s)" % (name, pin, function or "bank 8"))
        plan = planned_bank(name)
        tally.check(plan is not None and bank == plan,
                    "%s: pin %s is in bank %s, the bank plan gives %s" % (name, pin, bank, plan))

        # document row
        row = table.get(name)
        if row:
            tally.check(row["Pin"] == pin, "%s: document gives pin %s, LPF gives %s" % (name, row["Pin"], pin))
            tally.check(row["Bank"] == str(bank),
                        "%s: document gives bank %s, pin %s is in bank %s" % (name, row["Bank"], pin, bank))
            tally.check(row["Site"] == info["site"],
                        "%s: document gives site %s, database gives %s" % (name, row["Site"], info["site"]))
            tally.check(row["Standard"] == io_type,
                        "%s: document gives %s, LPF gives IO_TYPE %s" % (name, row["Standard"], io_type))
            termination = "100 ohm" if attributes.get("DIFFRESISTOR") == "100" else "none"
            tally.check(row["Termination"] == termination,
                        "%s: document gives termination '%s', LPF gives '%s'" % (name, row["Termination"], termination))
            partner = info["complement"] if io_type == "LVDS" else None
            tally.check(row["N pin"] == (partner or "-"),
                        "%s: document gives N pin %s, database gives %s" % (name, row["N pin"], partner or "-"))
            tally.check(len(row["Reason"]) > 0, "%s: document gives no reason" % name)

        # differential pairs
        taken = [pin]
        if io_type == "LVDS":
            if tally.check(info["pio"] in ("A", "C") and info["complement"],
                           "%s: LVDS pin %s is not the true side of a pair" % (name, pin)):
                taken.append(info["complement"])
        for item in taken:
            tally.check(item not in used, "pin %s is used twice (%s and %s)" % (item, used.get(item), name))
            used.setdefault(item, name)
        bank_use[bank] = bank_use.get(bank, 0) + len(taken)
        if io_type in VCCIO_OF:
            voltage = VCCIO_OF[io_type]
            tally.check(bank_vccio.setdefault(bank, voltage) == voltage,
                        "bank %s mixes I/O voltages" % bank)

        # clock, PLL reference and back-channel rules
        if CLOCK_PORTS.match(name):
            tally.check(function.startswith("PCLKT"),
                        "%s: clock pin %s is not a PCLK true pin (function '%s')" % (name, pin, function))
        if name in PLL_REFERENCE:
            tally.check(function.startswith(PLL_REFERENCE[name]) and function.endswith("T_IN"),
                        "%s: pin %s is not a %s reference input" % (name, pin, PLL_REFERENCE[name]))
        if BACK_PORTS.match(name):
            tally.check(io_type == "LVDS" and bank in SIDE_BANKS and info["pio"] == "A",
                        "%s: pin %s is not a true-LVDS A/B output pair of banks 2, 3, 6 or 7" % (name, pin))

    # RGMII transmit slew, one setting a port
    groups = {}
    for name in port_names:
        match = re.match(r"^(feed_[ab])_(txc|tx_ctl|txd)\[(\d+)\]$", name)
        if match:
            index = int(match.group(3)) // 4 if match.group(2) == "txd" else int(match.group(3))
            groups.setdefault("%s%d" % (match.group(1), index), []).append(name)
        elif name in ("mgmt_txc", "mgmt_tx_ctl") or name.startswith("mgmt_txd["):
            groups.setdefault("mgmt", []).append(name)
    for group, members in sorted(groups.items()):
        slews = {iobuf.get(member, {}).get("SLEWRATE") for member in members}
        tally.check(len(members) == 6 and len(slews) == 1 and None not in slews,
                    "RGMII port %s: SLEWRATE must be set and equal on its six pins (%s)" % (group, sorted(map(str, slews))))

    # bank summary
    header, bank_rows = find_table(pin_tables, "Bank", "doc/pinout.rst", tally)
    summary = {}
    for row in bank_rows:
        if row[0].isdigit():
            summary[int(row[0])] = dict(zip(header, row))
    for bank in sorted(set(pin["bank"] for pin in pins.values())):
        row = summary.get(bank)
        if not tally.check(row is not None, "doc/pinout.rst: bank %d missing from the bank table" % bank):
            continue
        size = sum(1 for pin in pins.values() if pin["bank"] == bank)
        tally.check(row.get("Pins") == str(size),
                    "bank %d: document gives %s pins, database gives %d" % (bank, row.get("Pins"), size))
        tally.check(row.get("Used") == str(bank_use.get(bank, 0)),
                    "bank %d: document gives %s used, LPF uses %d" % (bank, row.get("Used"), bank_use.get(bank, 0)))
        if bank in bank_vccio:
            tally.check(row.get("VCCIO") == bank_vccio[bank] + " V",
                        "bank %d: document gives VCCIO %s, I/O types need %s V" % (bank, row.get("VCCIO"), bank_vccio[bank]))

    # clock table
    clock_tables = rst_tables(clocking_text)
    header, clock_rows = find_table(clock_tables, "Clock", "doc/clocking.rst", tally)
    documented = {}
    for row in clock_rows:
        entry = dict(zip(header, row))
        constraint = entry.get("Constraint", "")
        if constraint in ("", "derived"):
            continue
        parts = constraint.split()
        if not tally.check(len(parts) == 2 and parts[0] in ("PORT", "NET"),
                           "doc/clocking.rst: unparsed constraint '%s'" % constraint):
            continue
        try:
            documented[(parts[0], parts[1])] = float(entry.get("MHz", ""))
        except ValueError:
            tally.fail("doc/clocking.rst: unparsed frequency '%s' for %s" % (entry.get("MHz"), constraint))
    for key, mhz in sorted(frequency.items()):
        tally.check(key in documented, "FREQUENCY %s %s is not in the clock table" % key)
        if key in documented:
            tally.check(abs(documented[key] - mhz) < 1e-6,
                        "FREQUENCY %s %s is %.6g MHz, the clock table gives %.6g MHz" % (key[0], key[1], mhz, documented[key]))
        if key[0] == "PORT":
            tally.check(key[1] in directions, "FREQUENCY PORT %s is not a port of mdp_top" % key[1])
    for key in sorted(documented):
        tally.check(key in frequency, "clock table entry %s %s has no FREQUENCY line" % key)
    for name in port_names:
        if CLOCK_PORTS.match(name) or name in PLL_REFERENCE:
            tally.check(("PORT", name) in frequency, "clock port %s has no FREQUENCY PORT line" % name)

    # edge clocks of the links
    header, edge_rows = find_table(clock_tables, "Link", "doc/clocking.rst", tally)
    dividers = {}
    for row in edge_rows:
        entry = dict(zip(header, row))
        link = entry.get("Link", "")
        pin = locate.get("link%s_clk_p" % link)
        tally.check(entry.get("Clock pin") == pin,
                    "link %s: clock table gives pin %s, LPF gives %s" % (link, entry.get("Clock pin"), pin))
        dividers[link] = entry.get("CLKDIVF", "")
    tally.check(set(dividers) == {"0", "1", "2"}, "doc/clocking.rst: edge-clock table must list links 0, 1 and 2")
    tally.check(len(set(dividers.values())) == len(dividers),
                "doc/clocking.rst: two links share one CLKDIVF")
    left = [dividers.get("0", ""), dividers.get("1", "")]
    tally.check(all(item.startswith("CLKDIV_L") for item in left) and left[0][-1:] != left[1][-1:],
                "links 0 and 1 must use CLKDIV_L0 and CLKDIV_L1 (edge-clock indices 0 and 1), table gives %s" % left)
    return tally


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the documents and the package database.")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    try:
        tally = check(args.root, args.database)
    except Exception as error:  # a crash is a failure, never a pass
        print("pin check: crashed: %r" % (error,))
        print("pin check: 0 passed, 1 failed")
        return 1
    for message in tally.failures:
        print("FAIL: " + message)
    print("pin check: %d passed, %d failed" % (tally.passed, len(tally.failures)))
    return 1 if tally.failures or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
