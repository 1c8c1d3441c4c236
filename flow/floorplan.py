# ============================================================================
# floorplan.py : RAM rows, link regions and MAC tail regions
# ============================================================================

import re

# nextpnr runs this before placement, so the pads are not yet bound to their
# bels. Their sites come from the BEL attribute that the LPF set.
pad_site = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "BEL" in cell.attrs:
        site = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        if site:
            pad_site[name[: -len("$tr_io")]] = (int(site.group(1)), int(site.group(2)))

last_column = 126


def pads(pattern):
    found = [site for name, site in pad_site.items() if re.fullmatch(pattern, name)]
    if not found:
        raise SystemExit(f"floorplan: no pad matches {pattern}")
    return found


def constrain(region, patterns, cell_types):
    count = 0
    for name, cell in ctx.cells:
        if cell.type in cell_types and any(re.match(p, name) for p in patterns):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise SystemExit(f"floorplan: region {region} has no cell")
    return count


logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# ============================================================================
# Validator RAM rows
# ============================================================================
# Each validator's block RAMs are kept to a row of their own, and the rows
# are far apart, so the three 1,040-bit row paths do not crowd one part of
# the die. Row 46 leaves its two ends to the link FIFOs.
validator_rows = {0: (82, 0, last_column), 1: (46, 12, 117), 2: (22, 0, last_column)}

for channel, (row, first, last) in validator_rows.items():
    region = f"validator{channel}_ram"
    ctx.createRectangularRegion(region, first, row, last, row)
    count = constrain(region, [rf"core_full\.channel\[{channel}\]\.book\."], ("DP16KD",))
    print(f"floorplan: validator {channel}, {count} block RAMs in row {row}, columns {first} to {last}")

# ============================================================================
# Link regions
# ============================================================================
# The word-domain logic of a link (deskew, framer, back channel) sits in a
# box beside the link's own pins, with the FIFO RAMs at the end of the
# nearest RAM row. Left to the placer it spread over the middle of the die
# and the 6.67 ns word-clock paths were mostly wire. The core-side receiver
# stays free, because it feeds the validator and the register bank; held in
# the box as well, it pulled their paths across the die.
link_width  = 22
link_height = 20
link_fifo_columns = {0: (3, 7), 1: (8, 11), 2: (118, 121)}
fifo_row = 46

for link in range(3):
    sites = pads(rf"link{link}_(data_p\[\d\]|clk_p|back_p)")
    rows = [y for x, y in sites]
    left_side = sites[0][0] == 0
    first_column = 1 if left_side else last_column - link_width
    last_col = first_column + link_width - 1
    middle = (min(rows) + max(rows)) // 2
    if middle < fifo_row:
        top, bottom = fifo_row - link_height, fifo_row - 1
    else:
        top, bottom = fifo_row + 1, fifo_row + link_height
    region = f"link{link}_logic"
    ctx.createRectangularRegion(region, first_column, top, last_col, bottom)
    count = constrain(region,
                      [rf"link{link}\.(deskew|frame|back|word_reset_sync|word_fifo_reset_sync)\.",
                       rf"link{link}_back_p_"],
                      logic_types)

    first, last = link_fifo_columns[link]
    fifo_region = f"link{link}_fifo"
    ctx.createRectangularRegion(fifo_region, first, fifo_row, last, fifo_row)
    rams = constrain(fifo_region, [rf"link{link}\.fifo\.memory\."], ("DP16KD",))
    print(f"floorplan: link {link}, {count} cells in columns {first_column} to {last_col}, "
          f"rows {top} to {bottom}, {rams} FIFO RAMs in row {fifo_row}")

# ============================================================================
# MAC tail regions
# ============================================================================
# The output registers, FCS and tail stage of each MAC sit in the rows next
# to the MAC's own pins, so the 8 ns paths into the ODDRX1F cells are short.
# Synthesis names these cells after whichever net it keeps, so they are found
# by walking back from the output cells through two register stages. The
# rest of the MAC is left free, because its route stages must spread between
# the reader and the pins.
tail_depth     = 6
control_inputs = {"CLK", "LSR", "CE", "WCK", "WRE"}
register_stops = 2


def tail_cells(output_cells):
    found = set()
    frontier = [(cell, 0) for cell in output_cells]
    while frontier:
        cell, registers = frontier.pop()
        for port_name, port in cell.ports:
            if port.type != PortType.PORT_IN or port.net is None or str(port_name) in control_inputs:
                continue
            driver = port.net.driver.cell
            if driver is None or driver.type not in logic_types or driver.name in found:
                continue
            depth = registers + (1 if driver.type == "TRELLIS_FF" else 0)
            if depth > register_stops:
                continue
            found.add(driver.name)
            frontier.append((driver, depth))
    return found


ports = [("mgmt_mac", r"mgmt_(txc|tx_ctl|txd\[\d\])")]
for pair in range(4):
    data = "|".join(str(4 * pair + bit) for bit in range(4))
    for side in "ab":
        ports.append((f"mac_{side}{pair}", rf"feed_{side}_(txc|tx_ctl)\[{pair}\]|feed_{side}_txd\[({data})\]"))

for mac, pad_pattern in ports:
    sites = pads(pad_pattern)
    columns = [x for x, y in sites]
    row = sites[0][1]
    first_column, last_col = max(1, min(columns) - 1), min(last_column - 1, max(columns) + 2)
    if row == 0:
        top, bottom = 1, tail_depth
    else:
        top, bottom = row - tail_depth, row - 1
    region = f"{mac}_tail"
    ctx.createRectangularRegion(region, first_column, top, last_col, bottom)
    outputs = []
    for name, cell in ctx.cells:
        if cell.type in ("SIOLOGIC", "IOLOGIC") and re.fullmatch(f"({pad_pattern})\\$tr_io\\$IOL", name):
            outputs.append(cell)
    names = tail_cells(outputs)
    if not outputs or not names:
        raise SystemExit(f"floorplan: no tail cell found for {mac}")
    for name in names:
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: {mac}, {len(names)} tail cells in columns {first_column} to {last_col}, rows {top} to {bottom}")
