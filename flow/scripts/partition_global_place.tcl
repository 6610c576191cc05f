# ==========================================================================
# partition_global_place.tcl  Scan stitch after global placement
# ==========================================================================

source [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]
global_connect
