# ==========================================================================
# top_detail_place.tcl  Before detailed placement of the top
# ==========================================================================
# The long nets' repair repeaters are replaced by one in each channel that
# the net crosses, and every cell still over a partition is moved out of
# it. After the clock tree only the second step runs again
# (top_post_cts.tcl).

source [file join $::env(FLOW_SCRIPTS) top_channel_repeaters.tcl]
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]

# With TOP_STRIP_SPREAD = 1 the west strip's cells are spread east before
# legalization (top_strip_spread.tcl).
if {[info exists ::env(TOP_STRIP_SPREAD)] && $::env(TOP_STRIP_SPREAD)} {
  source [file join $::env(FLOW_SCRIPTS) top_strip_spread.tcl]
}
