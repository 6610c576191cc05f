# ==========================================================================
# top_slew_repair.tcl  Slew repair of the nets that global routing slows
# ==========================================================================
# Procedures for top_grt_repair.tcl, which calls them at the start of the
# routing stage, before the stage's own global routing, on the tree
# stage's routes read back from the database.
#
# The tree stage repairs slew on the placement estimate, which takes every
# signal wire at M6 (top_rc.tcl), since the long nets cross the
# partitions there. Routed, the nets in the channels and the spine run on
# M2 to M5, at two to four times the resistance, and about 1,400 nets came
# to the routing stage over the slew limit less its margin. The resizer
# repaired them on routed wires, with an incremental route for each
# change, in 74 minutes (runs/mvm_top_base_route.rst 6.13).
#
# slow_signal_nets lists the signal nets with a pin over the limit less
# SLEW_MARGIN on the current parasitics. repair_slow_nets repairs only
# those nets, on the placement estimate with M2's resistance, the highest
# of the routing layers, while the other nets are held untouched. The
# stage's own repair on routed wires then finds few nets left.

proc slow_signal_nets {} {
  set limit  320.0
  set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  set bound  [expr {$limit * (1.0 - $margin / 100.0)}]
  set slow {}
  set count 0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    incr count
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $bound} {
        lappend slow [get_full_name $net]
        break
      }
    }
  }
  utl::info FLW 985 [format "top_slew_repair: %d of %d signal nets over %.0f ps" \
    [llength $slow] $count $bound]
  return $slow
}

proc repair_slow_nets {names} {
  set slow [dict create]
  foreach name $names { dict set slow $name 1 }
  set held {}
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    if {![dict exists $slow [get_full_name $net]]} { lappend held $net }
  }
  set_dont_touch $held
  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  repair_design \
    -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}] \
    -cap_margin  [expr {[info exists ::env(CAP_MARGIN)]  ? $::env(CAP_MARGIN)  : 0}]
  unset_dont_touch $held
  source [file join $::env(FLOW_SCRIPTS) top_rc.tcl]
}

# The new cells are legalized around the clock's cells, which stay where
# the balance measured them (as in top_post_cts.tcl).
proc top_legalize {} {
  set held_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
      }
    }
  }
  global_connect
  source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
  detailed_placement -max_displacement {2000 200}
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
