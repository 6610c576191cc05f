# ==========================================================================
# top_rc.tcl  Wire parasitics for estimation
# ==========================================================================
# The long nets of the top cross the partitions, where only M6 and M7 are
# open to it, so signal wires are estimated with the M6 figures. The
# platform's average (32 ohm/um) made placement repair line every lane bus
# with repeaters across the partitions. Most of the clock's wire is its
# trunk, 880 um along the spine, which the router puts on M6 and M7, so the
# clock takes the M7 figures instead of the platform's 51 ohm/um.

source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -signal -layer M6
set_wire_rc -clock  -layer M7
