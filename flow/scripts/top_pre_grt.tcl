# ==========================================================================
# top_pre_grt.tcl  Global routing capacity of the top
# ==========================================================================
# The partitions take 92% of the core and block M1 to M5, so every top net
# below M6 runs in strips a few microns wide beside them. The platform
# keeps back a quarter of each layer, which those strips cannot spare.
# M6 and M7 carry no pins and no cell wiring over the partitions, and the
# lanes and the insert bus cross the partitions on M6, so they keep only a
# small reserve.

set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# Slew and capacitance are repaired here with a margin, because the
# extracted wires of the partition came out slower than the estimate.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  10
