# ==========================================================================
# partition_pre_grt.tcl  Global routing capacity of the partition
# ==========================================================================
# The memories block M1 to M4 and M5 runs north to south, so every macro is
# a wall to horizontal wires and many nets must go round one. The platform
# keeps back a quarter of each layer, which made those detours overflow
# elsewhere. A smaller reserve leaves room for them.

set_global_routing_layer_adjustment M2-M5 0.15
