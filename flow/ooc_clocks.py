# ============================================================================
# ooc_clocks.py : clock targets of an out-of-context run
# ============================================================================

import os

# OOC_CLOCKS holds "net=MHz" pairs. A net that is not in the design only
# draws a warning from nextpnr, which timing_report.py turns into an error.
for pair in os.environ["OOC_CLOCKS"].split():
    net, frequency = pair.split("=")
    ctx.addClock(net, float(frequency))
