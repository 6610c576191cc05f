# ==========================================================================
# partition_clock_eco.tcl  Far clock leaf buffers moved to their registers
# ==========================================================================
# Sourced by post_detail_route.tcl after partition_eco.tcl, in the routing
# session. The tree builder can leave a leaf buffer tens of microns from
# the registers that it drives, and the routed wire then sets a clock slew
# above the 60 ps limit at every corner.
#
# On the extracted wires, every register clock pin above
# CLOCK_ECO_SLEW_LIMIT ps at the slow corner names its net (the memories'
# clock pins are judged apart from the registers' and are left out). The
# buffer that drives such a net goes to the middle of its registers, and
# its two nets are routed again. The move changes the clock arrival at
# those registers after the routing stage's hold repair, so hold is then
# repaired again on the extracted wires of the new routes, to
# CLOCK_ECO_HOLD_MARGIN ps at both corners, and the new cells are routed
# in turn. Each legalization moves only the changed cells. Nothing changes
# when no pin is above the limit.

set clock_eco_block [ord::get_db_block]
set clock_eco_limit [expr {[info exists ::env(CLOCK_ECO_SLEW_LIMIT)] ? $::env(CLOCK_ECO_SLEW_LIMIT) : 50.0}]
set clock_eco_hold_margin [expr {[info exists ::env(CLOCK_ECO_HOLD_MARGIN)] ? $::env(CLOCK_ECO_HOLD_MARGIN) : 10.0}]

# Detailed placement with every other placed cell locked
proc clock_eco_legalize {block movable} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the signal and clock nets on the given cells taken off
proc clock_eco_unroute {block insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [llength [lsort -unique $names]]
}

# --------------------------------------------------------------- slew on the extracted wires
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_SCRIPTS) eco_extract.tcl]
set clock_eco_spef $::env(RESULTS_DIR)/partition_clock_eco.spef
eco_extract $clock_eco_spef
file delete $clock_eco_spef

set clock_eco_nets {}
set clock_eco_worst 0.0
foreach pin [all_registers -clock_pins] {
  set owner [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$owner getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  set clock_eco_worst [expr {max($clock_eco_worst, $slew)}]
  if {$slew > $clock_eco_limit} {
    lappend clock_eco_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  }
}
set clock_eco_nets [lsort -unique $clock_eco_nets]
utl::info FLW 970 [format "partition_clock_eco: worst register clock slew %.1f ps at the slow corner, %d nets above %.1f ps" \
                     $clock_eco_worst [llength $clock_eco_nets] $clock_eco_limit]

if {![llength $clock_eco_nets]} {
  utl::metric_int "partition_clock_eco__moved" 0
  return
}

# --------------------------------------------------------------- move the drivers
source $::env(ECO_ROUTE_PRE_TCL)
global_route -start_incremental
set clock_eco_moved {}
foreach name $clock_eco_nets {
  set net [$clock_eco_block findNet $name]
  set driver ""
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$driver eq "" || $count == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 971 "partition_clock_eco: $name has no buffer driver, left as it is"
    continue
  }
  set box [$driver getBBox]
  set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  lassign [$driver getLocation] old_x old_y
  $driver setLocation $x $y
  lappend clock_eco_moved $driver
  utl::info FLW 972 [format "partition_clock_eco: %s from (%.2f, %.2f) towards (%.2f, %.2f) um, %d registers" \
                       [$driver getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
                       [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count]
}

if {![llength $clock_eco_moved]} {
  global_route -end_incremental -allow_congestion
  utl::metric_int "partition_clock_eco__moved" 0
  return
}

clock_eco_legalize $clock_eco_block $clock_eco_moved
foreach inst $clock_eco_moved {
  lassign [$inst getLocation] x y
  utl::info FLW 973 [format "partition_clock_eco: %s legalized at (%.2f, %.2f) um" \
                       [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# --------------------------------------------------------------- route the two nets of each buffer again
global_route -end_incremental -allow_congestion
clock_eco_unroute $clock_eco_block $clock_eco_moved
detailed_route {*}$::all_args
utl::metric_int "partition_clock_eco__moved" [llength $clock_eco_moved]

# --------------------------------------------------------------- hold again on the new routes
global_route -start_incremental
eco_extract $clock_eco_spef
file delete $clock_eco_spef
set clock_eco_masters [dict create]
foreach inst [$clock_eco_block getInsts] {
  dict set clock_eco_masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $clock_eco_hold_margin

set clock_eco_changed {}
foreach inst [$clock_eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $clock_eco_masters $name] || [dict get $clock_eco_masters $name] ne [[$inst getMaster] getName]} {
    lappend clock_eco_changed $inst
  }
}
utl::metric_int "partition_clock_eco__hold_cells" [llength $clock_eco_changed]
if {![llength $clock_eco_changed]} {
  global_route -end_incremental -allow_congestion
  utl::info FLW 974 "partition_clock_eco: hold met by $clock_eco_hold_margin ps after the move, nothing added"
  return
}

# A new cell beside a routed one can take its pins' access points, so the
# new cells keep a site free on each side.
set_placement_padding -instances [lmap inst $clock_eco_changed { $inst getName }] -left 1 -right 1
clock_eco_legalize $clock_eco_block $clock_eco_changed
global_route -end_incremental -allow_congestion
set clock_eco_nets [clock_eco_unroute $clock_eco_block $clock_eco_changed]
utl::info FLW 974 "partition_clock_eco: [llength $clock_eco_changed] hold cells added or resized, $clock_eco_nets nets routed again"
detailed_route {*}$::all_args
