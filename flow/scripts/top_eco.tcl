# ==========================================================================
# top_eco.tcl  Hold and slew repair of the routed top, in its routing session
# ==========================================================================
# Sourced by post_detail_route.tcl for mvm_top (unless TOP_ECO_AFTER_ROUTE
# is 0), with the detailed-routed design loaded, in the detailed-routing
# session. Detailed routing of a routed design in a session of its own read
# the whole design as violations (runs/mvm_partition_base_route.rst 14),
# so the repair, the incremental routes and the second detailed routing
# run in the session that routed it.
#
# On the extracted wires and the functional SDC read again (so that the
# ports count from the reference register that sign-off takes):
# - the signal nets with a pin over the slew limit less
#   TOP_ECO_SLEW_MARGIN (%) are listed (top_slew_repair.tcl);
# - every endpoint below TOP_ECO_HOLD_MARGIN ps of hold slack gets a chain
#   of hold cells at its pin, as far as its setup slack allows
#   (top_hold_fix.tcl);
# - the listed nets are repaired with the other nets held
#   (repair_slow_nets);
# - the new cells are legalized with every other cell locked, so that no
#   routed cell moves;
# - the nets of every new, resized or moved cell lose their wires, the
#   incremental global route routes them, and detailed routing runs again
#   with the flow's arguments.
#
# With TOP_ECO_TRIAL = 1 the script runs on a database from global
# routing, on its global routes' parasitics, and stops before detailed
# routing, so that the repair and the incremental route can be judged
# without a routed design. Nothing is written in that mode.

# The hook is sourced inside a procedure: what the procedures below read
# is declared global.
global eco_block eco_trial
set eco_block [ord::get_db_block]
set eco_trial [expr {[info exists ::env(TOP_ECO_TRIAL)] && $::env(TOP_ECO_TRIAL)}]
set eco_hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 5.0}]
set eco_slew_margin [expr {[info exists ::env(TOP_ECO_SLEW_MARGIN)] ? $::env(TOP_ECO_SLEW_MARGIN) : 10.0}]

# Global routing capacity as the routing stage had it, then the stage's
# global routes loaded from the database's guides
source [file join $::env(FLOW_SCRIPTS) top_pre_grt.tcl]
global_route -start_incremental

# first: extract and read; otherwise read the first extraction again
proc eco_parasitics {first} {
  global eco_trial
  if {$eco_trial} {
    estimate_parasitics -global_routing
    return
  }
  set spef $::env(RESULTS_DIR)/top_eco.spef
  if {$first} {
    # Extracted in a process of its own, so that the routed wires stay
    # (eco_extract.tcl)
    source [file join $::env(FLOW_SCRIPTS) eco_extract.tcl]
    eco_extract $spef
    return
  }
  # Read again after the resizer's repair, whose nets differ from the
  # extracted ones; if the reader refuses them, the global routes serve.
  if {[catch {read_spef $spef} message]} {
    utl::warn FLW 993 "top_eco: extracted parasitics not read again ($message); the global routes' parasitics are used"
    estimate_parasitics -global_routing
  }
}

proc eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns_hold 0.0
  set below 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set s [get_property $path slack]
    set tns_hold [expr {$tns_hold + $s}]
    incr below
  }
  set slew_pins 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 320.0} {
      incr slew_pins
      utl::info FLW 992 [format "top_eco %s: %s at %.1f ps on %s" $label [get_full_name $pin] $slew \
                           [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  utl::info FLW 990 [format "top_eco %s: setup %.2f ps, hold %.2f ps, %d hold endpoints below 0 (total %.1f ps), %d pins over 320 ps" \
    $label $setup $hold $below $tns_hold $slew_pins]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_parasitics 1
eco_figures "before"

# The listed nets are repaired on the global routes' parasitics, the other
# nets held. On the placement estimate with M2's resistance
# (repair_slow_nets), the repair found 33 of the 84 nets that the global
# routes show over the bound, and 58 pins stayed over the limit: the
# partitions' scan outputs, whose routes run far round the partitions.
proc eco_repair_nets {names} {
  set slow [dict create]
  foreach name $names { dict set slow $name 1 }
  set held {}
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    if {![dict exists $slow [get_full_name $net]]} { lappend held $net }
  }
  set_dont_touch $held
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  unset_dont_touch $held
}

# The resizer puts no buffer between a gate and an output port that the
# gate alone drives: the scan_out nets of lanes 1 and 5 (340 to 390 ps)
# stayed as they were in the trial, in either mode. Such a driver that
# is still over the bound takes the strongest cell of its kind (x6, x4
# or x3) instead.
proc eco_port_drivers {names} {
  set bound [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  estimate_parasitics -global_routing
  set swapped 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]] == 0} continue
    set loads 0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set slew [get_property $driver slew_max]
    if {![string is double -strict $slew] || $slew <= $bound} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $master -> stem drive vt]} continue
    foreach stronger {6 4 3} {
      if {$stronger <= $drive} break
      set cell [[ord::get_db] findMaster ${stem}x${stronger}${vt}]
      if {$cell ne "NULL"} {
        $inst swapMaster $cell
        incr swapped
        break
      }
    }
  }
  utl::info FLW 994 "top_eco: $swapped drivers of output ports made stronger"
}

# --------------------------------------------------------------- cells as routed
set eco_before [dict create]
foreach inst [$eco_block getInsts] {
  set box [$inst getBBox]
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# --------------------------------------------------------------- repair
source [file join $::env(FLOW_SCRIPTS) top_slew_repair.tcl]
source [file join $::env(FLOW_SCRIPTS) top_hold_fix.tcl]
set ::env(SLEW_MARGIN) $eco_slew_margin
set slow_nets [slow_signal_nets]
# The resizer first: after cells put in by the database (the hold
# cells), it stops with EST-0104. The hold pass then reads the extracted
# wires again (the repaired nets without them).
# In the functional mode scan_en holds the partitions' scan outputs and
# the clock gates' test enables constant, and the resizer skips constant
# nets (32 scan_out nets at 340 to 750 ps stayed as they were in the
# trial), so the listed nets are repaired once in each mode's case.
# A net that drives only an output port has no slew limit at its load,
# and the resizer checks the loads: 16 scan_out nets at 340 to 390 ps were
# left in the trial. The output ports get the kit's limit of 320 ps in this
# session (the SDC sets none; the ports' load is set_load 5 fF).
if {[llength $slow_nets]} {
  set_max_transition 320 [all_outputs]
  eco_repair_nets $slow_nets
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  eco_repair_nets $slow_nets
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  eco_port_drivers $slow_nets
  eco_parasitics 0
}
set ::hold_margin $eco_hold_margin
set ::hold_extra 0
set ::setup_margin 0
set ::hold_prefix eco_hold
hold_fix_pass
if {!$eco_trial} {
  file delete $::env(RESULTS_DIR)/top_eco.spef
}

# --------------------------------------------------------------- legalize the new cells
set eco_locked {}
set eco_new 0
set eco_new_insts {}
foreach inst [$eco_block getInsts] {
  if {[dict exists $eco_before [$inst getName]]} {
    lassign [dict get $eco_before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend eco_locked $inst
    }
  } else {
    incr eco_new
    lappend eco_new_insts $inst
  }
}
# A new cell that abuts a routed one can take the access points of its
# pins: the ECO's detailed routing stopped with DRT-1231 on two flops next
# to new hold cells (runs/mvm_top_base_route.rst 6.21). New cells keep a
# site free on each side, and the nets of the routed cells beside them are
# routed again below.
if {[llength $eco_new_insts]} {
  set_placement_padding -instances [lmap inst $eco_new_insts { $inst getName }] -left 1 -right 1
}
# Cells that the repair put over a partition go out to its edge first, as
# in the stages before (top_evacuate.tcl): without that, the legalizer
# carried a repeater 111 um, and its net's route cost a lane path 22 ps of
# setup in the trial on the routing stage's database.
global_connect
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement -max_displacement {2000 200}
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------- nets to route again
set eco_nets [dict create]
set eco_changed 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $now} continue
  incr eco_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set eco_nets [$net getName] $net
    }
  }
}
# Routed cells within a micron of a new cell in its row lose their wires too
set eco_reach [expr {[$eco_block getDbUnitsPerMicron]}]
set eco_neighbours 0
set eco_rows [dict create]
foreach new_inst $eco_new_insts {
  set box [$new_inst getBBox]
  dict lappend eco_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $eco_rows [$box yMin]]} continue
  foreach span [dict get $eco_rows [$box yMin]] {
    lassign $span low high
    if {[$box xMax] < $low - $eco_reach || [$box xMin] > $high + $eco_reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && ![dict exists $eco_nets [$net getName]]} {
        dict set eco_nets [$net getName] $net
        incr eco_neighbours
      }
    }
    break
  }
}
utl::info FLW 991 "top_eco: $eco_new new cells, $eco_changed new, resized or moved, [dict size $eco_nets] nets to route again ($eco_neighbours of them beside new cells)"

global_route -end_incremental -allow_congestion

if {$eco_trial} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  eco_figures "after (global routes)"
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  return
}

dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The flow's arguments, with the iteration bound of TOP_ECO_ROUTE_END_ITERATION
# when it is set: with violations left by the stage's own iterations, a
# second run of every iteration would take as long as the first.
set eco_route_args $::all_args
if {[info exists ::env(TOP_ECO_ROUTE_END_ITERATION)] && $::env(TOP_ECO_ROUTE_END_ITERATION) ne ""} {
  set at [lsearch -exact $eco_route_args -droute_end_iter]
  if {$at >= 0} {
    lset eco_route_args [expr {$at + 1}] $::env(TOP_ECO_ROUTE_END_ITERATION)
  } else {
    lappend eco_route_args -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION)
  }
}
utl::info FLW 995 "top_eco: detailed_route $eco_route_args"
detailed_route {*}$eco_route_args
utl::metric_int "top_eco__cells_added" $eco_new
