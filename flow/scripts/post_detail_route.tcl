# ==========================================================================
# post_detail_route.tcl  After detailed routing: supplies, then violations
# ==========================================================================

source [file join $::env(FLOW_SCRIPTS) connect_supplies.tcl]
source [file join $::env(FLOW_SCRIPTS) drc_repair.tcl]
if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE)} {
  source [file join $::env(FLOW_SCRIPTS) partition_eco.tcl]
}
