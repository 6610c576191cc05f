# ==========================================================================
# base.mk  Outline of mvm_partition, base variant
# ==========================================================================
# From the first synthesis with scan flops: 5,319 um2 of cells and
# 6,788 um2 of macros, 12,108 um2 in all. At 51% that needs 23,741 um2,
# which at 1.75:1 is 203.8 x 116.5 um. The core is rounded to 472 steps of
# 0.432 um (eight sites, nine M5 tracks) by 432 rows of 0.27 um, so
# 203.904 x 116.640 um (50.9%). Four rows of margin hold the pins.

export CORE_AREA = 1.080 1.080 204.984 117.720
export DIE_AREA  = 0     0     206.064 118.800

export FLOORPLAN_UTILIZATION = 51

# Detailed routing runs the flow's iterations. Before the padding of
# flow/scripts/partition_padding.tcl it stalled in two crowded spots and
# was stopped after eleven iterations (DETAILED_ROUTE_END_ITERATION = 10,
# 26 violations left); with the padded flow it reached no violation in
# its 22nd iteration (runs/mvm_partition_base_route.rst, section 12).
