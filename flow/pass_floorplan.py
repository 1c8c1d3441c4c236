# ============================================================================
# pass_floorplan.py : block RAM sites of the pass-through image
# ============================================================================

import re

# The static placer leaves its analytical stage only once fewer than 15 % of
# the block RAMs overlap. On the pass-through image 3 of its 18 RAMs stayed
# stacked (16.7 %) and the placer never stopped, so every RAM is bound to a
# site here and the analytical stage treats it as fixed.
ram_row = 46
sites = {
    r"link0\.fifo\.":               (4, 6),
    r"link1\.fifo\.":               (8, 10),
    r"link2\.fifo\.":               (118, 120),
    r"pair\[0\]\.feed\.buffer\.":   (40, 42, 44),
    r"pair\[1\]\.feed\.buffer\.":   (49, 51, 53),
    r"pair\[2\]\.feed\.buffer\.":   (58, 60, 62),
    r"pair\[3\]\.feed\.buffer\.":   (64, 69, 71),
    r"mgmt\.":                      (78, 80, 82, 84, 87, 89, 91, 93),
}

ram_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        site = ctx.getBelLocation(bel)
        if site.y == ram_row:
            ram_bels[site.x] = bel

rams = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams.append(name)
rams.sort()
for pattern, columns in sites.items():
    group = [name for name in rams if re.match(pattern, name)]
    if len(group) > len(columns):
        raise SystemExit(f"pass_floorplan: {len(group)} block RAMs match {pattern}, {len(columns)} sites")
    for name, column in zip(group, columns):
        ctx.bindBel(ram_bels[column], ctx.cells[name], STRENGTH_USER)
        rams.remove(name)
    print(f"pass_floorplan: {len(group)} block RAMs of {pattern} in row {ram_row}")

if rams:
    raise SystemExit(f"pass_floorplan: block RAMs without a site: {', '.join(rams)}")
