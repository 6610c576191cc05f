# ==========================================================================
# partition_padding.tcl  Placement padding of crowded masters
# ==========================================================================
# Detailed routing of the partition stalled in two spots (rebuild of
# cea8f31, runs/mvm_partition_base_route.rst sections 6 and 7):
# - The tree builder moves each clock gate to the middle of its registers.
#   The 16 walk contexts' start registers share one region, so their 16
#   gates and the first buffers of their 16 trees were legalised side by
#   side in 5 x 4 um, and their root nets crossed there.
# - The hold buffers of the insert inputs (BUFx2) filled 74% of an
#   8 x 10 um area by the pin edge.
# Sourced before every legalisation that follows the tree (the tree
# stage and global routing), so that those cells keep free sites around
# them. Sites are 54 nm wide.

set_placement_padding -masters ICGx1_ASAP7_75t_L  -left 4 -right 4
set_placement_padding -masters BUFx24_ASAP7_75t_L -left 2 -right 2
set_placement_padding -masters BUFx2_ASAP7_75t_L  -left 1 -right 1
