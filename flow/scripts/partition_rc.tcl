# ==========================================================================
# partition_rc.tcl  Wire parasitics for estimation
# ==========================================================================
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, so its estimate takes the M5 figures (19 ohm/um) instead.

source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5
