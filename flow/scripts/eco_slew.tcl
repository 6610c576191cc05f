# ==========================================================================
# eco_slew.tcl  Slew and capacitance repaired on extracted wires, then rerouted
# ==========================================================================
# Written to run after detailed routing and drc_repair.tcl, with the routed design
# loaded. The repair after global routing works on the router's estimate,
# and the routed wires of a few long nets came out slower: the narrowed
# partition's first sign-off run read 23 pins over the 320 ps slew limit
# (up to 343 ps at SS). Here the routed design is extracted, the design
# rules are repaired on those parasitics with a margin, the new and changed
# cells are legalized, the nets that they touch lose their wires and are
# routed again through incremental global routing and detailed routing.
# Sets ::eco_slew_changed (count of cells added, resized or moved).
# Not part of the flow: its one trial (runs/mvm_narrow_outline.rst,
# section 5) ended with the router reading 843,189 violations.

set eco_block   [ord::get_db_block]
set eco_spef    $::env(RESULTS_DIR)/eco_slew.spef
set eco_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]

proc eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1]]
  }
  return $state
}

# --------------------------------------------------------------- parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_spef $eco_spef
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators

# --------------------------------------------------------------- repair
set before [eco_snapshot $eco_block]
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $eco_margin -cap_margin $eco_margin -verbose
detailed_placement
global_connect
check_placement -verbose
set after [eco_snapshot $eco_block]

set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
}
set ::eco_slew_changed [llength $changed]
utl::info FLW 950 "eco_slew: [llength $changed] cells added, resized or moved"

if {[llength $changed]} {
  # Global routes of the changed nets, then their wires off
  global_route -end_incremental
  set nets [dict create]
  foreach name $changed {
    foreach iterm [[$eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 951 "eco_slew: [dict size $nets] nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 20 -verbose 1
} else {
  global_route -end_incremental
}
file delete $eco_spef
