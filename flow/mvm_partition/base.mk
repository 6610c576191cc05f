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

# Detailed routing of this floorplan stopped improving after about ten
# iterations (153 violations after the 6th, 84 after the 10th, in two
# crowded spots), and its later iterations took 4 to 8 minutes each. With
# DETAILED_ROUTE_END_ITERATION = 10 it runs eleven iterations (numbered 0
# to 10). The narrowed outline, stopped there too, kept 79 violations
# (runs/mvm_partition_base_route.rst, section 9), where it had routed
# clean in 64 iterations before, so the limit is this outline's only.
export DETAILED_ROUTE_END_ITERATION = 10
