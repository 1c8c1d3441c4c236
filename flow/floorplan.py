# ============================================================================
# floorplan.py : one block RAM row per validator
# ============================================================================

# Each validator's block RAMs are kept to a row of their own, and the rows
# are far apart, so the three 1,040-bit row paths do not crowd one part of
# the die. The logic itself is left to the placer.
rows        = {0: 82, 1: 46, 2: 22}
last_column = 126

for channel, row in rows.items():
    ctx.createRectangularRegion(f"validator{channel}_ram", 0, row, last_column, row)

placed = {channel: 0 for channel in rows}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for channel in rows:
        if name.startswith(f"core_full.channel[{channel}].book."):
            ctx.constrainCellToRegion(name, f"validator{channel}_ram")
            placed[channel] += 1

for channel, count in placed.items():
    if count == 0:
        raise SystemExit(f"floorplan: no block RAM of validator {channel} found")
    print(f"floorplan: validator {channel}, {count} block RAMs in row {rows[channel]}")
