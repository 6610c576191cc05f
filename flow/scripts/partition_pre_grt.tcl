# ==========================================================================
# partition_pre_grt.tcl  Global routing capacity of the partition
# ==========================================================================
# The memories block M1 to M4 and M5 runs north to south, so every macro is
# a wall to horizontal wires and many nets must go round one. The platform
# keeps back a quarter of each layer, which made those detours overflow
# elsewhere. A smaller reserve leaves room for them.

set_global_routing_layer_adjustment M2-M5 0.15

# Repair at global route reads estimated wires. On the routed partition of
# commit 03104db, 95 scan-enable pins that met the 320 ps slew limit at
# global route were up to 351.6 ps once extracted, so slew and capacitance
# are repaired here with a margin. The narrowed outline, repaired with a
# margin of 20, still had 23 pins over the limit once routed and extracted
# (worst 343.4 ps, runs/mvm_narrow_outline.rst), so the margin is 30. A hold margin of 25 ps in place of 15
# was tried as well: it stacked up to six hold buffers on insert inputs
# and left setup at -62.6 ps at global route, so hold keeps the flow's.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN)  10

source [file join $::env(FLOW_SCRIPTS) partition_padding.tcl]
