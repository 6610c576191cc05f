# ==========================================================================
# tapcell.tcl  Well taps and end caps
# ==========================================================================
# The kit allows 30 um between a cell and its nearest tap. tapcell puts a
# tap every 2 x TAP_DISTANCE um in a row and staggers alternate rows, so a
# distance of 25 um keeps every cell within 25 um of a tap in its own row.

set tap_distance [expr {[info exists ::env(TAP_DISTANCE)] ? $::env(TAP_DISTANCE) : 25}]

tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
