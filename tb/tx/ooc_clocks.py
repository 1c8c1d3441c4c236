# ============================================================================
# ooc_clocks.py : out-of-context clock targets for feed_pair
# ============================================================================

# Each clock is asked for a third above its working frequency.
ctx.addClock("core_clk", 120)
ctx.addClock("tx_clk", 167)
