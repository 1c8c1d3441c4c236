# ============================================================================
# placement_dump.py : cell placement table, run inside nextpnr-ecp5
# ============================================================================

import os

# nextpnr passes no arguments to its scripts, so the path comes from the
# environment that pnr_run.sh sets
path = os.environ["PLACEMENT_OUT"]

with open(path, "w") as table:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        table.write(f"{location.x}\t{location.y}\t{location.z}\t{cell.type}\t{name}\n")
