# ==========================================================================
# partition_clock_eco.tcl  Far clock leaf buffers moved to their registers
# ==========================================================================
# Sourced by post_detail_route.tcl after partition_eco.tcl, in the routing
# session. The tree builder can leave a leaf buffer tens of microns from
# the registers that it drives: in the narrowed partition of commit
# c563197, clkbuf_4_10__f_u_walk_engine.u_write_gate.gated_clk stood 30 um
# west of its 14 registers, and sign-off read 64.5 ps of clock slew at TT
# against 60 ps. The routed wire, not the driver, sets that slew, so SS
# reads nearly the same figure.
#
# On the extracted wires, every flop clock pin above CLOCK_ECO_SLEW_LIMIT
# ps at the slow corner names its net (the memories' clock pins are judged
# apart from the registers' and are left out). The buffer
# that drives such a net goes to the middle of its registers, the detailed
# placer legalizes it with every other cell locked, its two nets lose their
# wires, and detailed routing runs again in this session. Nothing changes
# when no pin is above the limit.

set clock_eco_block [ord::get_db_block]
set clock_eco_limit [expr {[info exists ::env(CLOCK_ECO_SLEW_LIMIT)] ? $::env(CLOCK_ECO_SLEW_LIMIT) : 50.0}]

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
set clock_eco_touched {}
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
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
      lappend clock_eco_touched [[$iterm getNet] getName]
    }
  }
  utl::info FLW 972 [format "partition_clock_eco: %s from (%.2f, %.2f) towards (%.2f, %.2f) um, %d registers" \
                       [$driver getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
                       [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count]
}

if {![llength $clock_eco_moved]} {
  global_route -end_incremental -allow_congestion
  utl::metric_int "partition_clock_eco__moved" 0
  return
}

# Only the moved buffers may move while the placer legalizes them
set clock_eco_status [dict create]
foreach inst [$clock_eco_block getInsts] {
  if {[lsearch -exact $clock_eco_moved $inst] >= 0} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set clock_eco_status [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $clock_eco_status {
  [$clock_eco_block findInst $name] setPlacementStatus $status
}
foreach inst $clock_eco_moved {
  lassign [$inst getLocation] x y
  utl::info FLW 973 [format "partition_clock_eco: %s legalized at (%.2f, %.2f) um" \
                       [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# --------------------------------------------------------------- route the two nets of each buffer again
global_route -end_incremental -allow_congestion
foreach name [lsort -unique $clock_eco_touched] {
  set wire [[$clock_eco_block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route {*}$::all_args
utl::metric_int "partition_clock_eco__moved" [llength $clock_eco_moved]
