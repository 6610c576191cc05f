# ==========================================================================
# narrow.mk  Outline of mvm_partition, narrowed variant
# ==========================================================================
# The same 12,108 um2 of cells and macros as the base outline, at 54% on
# the base height of 432 rows (116.640 um), needs 22,422 um2, so a width of
# 192.23 um. The core is rounded to 445 steps of 0.432 um, so
# 192.240 x 116.640 um (54.0%). The banks and their outer channels take
# 4 x 16.72 + 2 x 12 = 90.9 um of the width, which leaves 101.4 um between
# the inner banks, and the lane pins end at 64.8 um, west of the head
# table at x 70 um.

export CORE_AREA = 1.080 1.080 193.320 117.720
export DIE_AREA  = 0     0     194.400 118.800

export FLOORPLAN_UTILIZATION = 54

# Cells are kept out of a 4 um square beside the pin-side bottom corner of
# each inner bank (partition_macros.tcl), where detailed routing of the
# narrowed outline kept eight violations from its 27th iteration on
# (runs/mvm_narrow_outline.rst, section 7). The base outline routes clean
# without it and does not set it.
export PARTITION_CORNER_KEEPOUT = 4.0
