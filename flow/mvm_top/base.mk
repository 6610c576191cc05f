# ==========================================================================
# base.mk  Top outline, base variant
# ==========================================================================

# --------------------------------------------------------------- strips (um)
export TOP_EDGE_MARGIN  = 1.0
export TOP_WEST_STRIP   = 36.0
export TOP_EAST_STRIP   = 10.0
export TOP_CHANNEL      = 5.0
export TOP_SPINE        = 10.0

# The narrowed outline takes this share of the width off the east edge.
# Pass-through pins stay inside its middle half in both outlines.
export TOP_NARROWED_BY  = 0.06
