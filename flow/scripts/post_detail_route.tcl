# ==========================================================================
# post_detail_route.tcl  After detailed routing: supplies, then violations
# ==========================================================================

source [file join $::env(FLOW_SCRIPTS) connect_supplies.tcl]
source [file join $::env(FLOW_SCRIPTS) drc_repair.tcl]
if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE)} {
  source [file join $::env(FLOW_SCRIPTS) partition_eco.tcl]
}
if {[info exists ::env(CLOCK_ECO_AFTER_ROUTE)] && $::env(CLOCK_ECO_AFTER_ROUTE)} {
  source [file join $::env(FLOW_SCRIPTS) partition_clock_eco.tcl]
}
# The top: hold and slew repair on the extracted wires, in this session
# (top_eco.tcl). The routed design is written first, so that it stays at
# hand if the repair stops.
if {$::env(DESIGN_NAME) eq "mvm_top" &&
    (![info exists ::env(TOP_ECO_AFTER_ROUTE)] || $::env(TOP_ECO_AFTER_ROUTE))} {
  write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
  source [file join $::env(FLOW_SCRIPTS) top_eco.tcl]
}
