# ==========================================================================
# top_rc.tcl  Wire parasitics for estimation
# ==========================================================================
# The long nets of the top cross the partitions, where only M6 and M7 are
# open to it, so signal wires are estimated with the M6 figures. The
# platform's average (32 ohm/um) made placement repair line every lane bus
# with repeaters across the partitions. The clock tree is routed on M4 and
# above and takes the M5 figures instead of the platform's 51 ohm/um.

source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -signal -layer M6
set_wire_rc -clock  -layer M5
