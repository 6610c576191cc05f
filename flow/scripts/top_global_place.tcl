# ==========================================================================
# top_global_place.tcl  Anchors freed and scan stitched after placement
# ==========================================================================

# --------------------------------------------------------------- anchors
if {![info exists ::top_anchored]} {
  error "top_global_place: top_anchors.tcl did not run in this session"
}
set block [ord::get_db_block]
foreach name $::top_anchored {
  [$block findInst $name] setPlacementStatus PLACED
}
utl::info FLW 931 "[llength $::top_anchored] anchored cells free for legalization."

# --------------------------------------------------------------- scan
source [file join $::env(FLOW_SCRIPTS) top_scan_stitch.tcl]
global_connect
