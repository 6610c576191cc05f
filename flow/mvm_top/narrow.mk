# ==========================================================================
# narrow.mk  Top outline, narrowed variant
# ==========================================================================
# The base die is 887.328 um wide, and 6% of it (53.24 um) is given to the
# transaction engine at the east. The narrowed partitions (die 194.400 um
# instead of 206.064 um) give up 4 x 11.664 = 46.656 um, the channels
# 3 x 1 um and the east strip 3.6 um. On the site grid the die is then
# 834.084 um wide, 53.244 um narrower than the base.

# --------------------------------------------------------------- strips (um)
export TOP_EDGE_MARGIN  = 1.0
export TOP_WEST_STRIP   = 36.0
export TOP_EAST_STRIP   = 6.4
export TOP_CHANNEL      = 4.0
export TOP_SPINE        = 10.0

# This die is the narrowed outline itself, so nothing more is taken off.
# The pass-through window is the one the base computes (the middle half of
# 0.94 x 887.328 um). The narrowed die is not exactly 94% of the base die,
# and a window taken from it could hold another set of M7 tracks, which
# would move every north and south pin.
export TOP_NARROWED_BY  = 0.0
export TOP_PASS_WINDOW  = 208.522 625.566

# clk_core keeps the base outline's place on the south edge, the middle of
# the base outline's channel between its middle partition columns.
export TOP_CLOCK_PIN_X  = 456.672
