# ==========================================================================
# top_hold_fix.tcl  Hold cells at every short endpoint, in one pass
# ==========================================================================
# Procedures for top_grt_repair.tcl, which calls hold_fix_pass at the start
# of the routing stage, on the tree stage's routes read back from the
# database, with the clocks propagated.
#
# The second clock balance at the end of the tree stage moves every
# register's clock, so the tree stage's hold repair no longer fits, and
# about 1,900 endpoints come to the routing stage below the hold margin.
# The resizer's hold repair took them one at a time, each with its own
# incremental route and timing update, at about 5 s an endpoint, and its
# worst endpoint did not move in 530 iterations
# (runs/mvm_top_base_route.rst 6.13).
#
# hold_fix_pass takes every endpoint below HOLD_SLACK_MARGIN (plus
# TOP_HOLD_FIX_EXTRA, below) at once and puts a chain of hold cells right
# before its pin, as long as the
# endpoint's setup slack allows: the chain's delay at the slow corner is
# taken as slow_per_fast times its delay at the fast corner. The chain
# serves that pin alone, so no other path changes. The cells stand at the
# pin; the caller legalizes them, and the stage's global routing routes
# them with the rest. (Routed incrementally here instead, one of the new
# nets stopped the router with GRT-0183, heap underflow in maze routing.)
# What is left after the stage's routing goes to the resizer.
#
# Endpoints that it cannot serve (an output port, or no setup slack to
# spare) are counted.

# The callers run inside procedures, so the values that the procedures
# below read are declared global.
global block hold_cells hold_margin hold_extra setup_margin slow_per_fast hold_prefix
set block [ord::get_db_block]
# Name stem of the chains' cells and nets; a later pass takes its own.
set hold_prefix hold_fix

set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)]  ? $::env(HOLD_SLACK_MARGIN)  : 0}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
# The stage's global routing routes the clock again, and the partitions'
# and the zones' arrivals move by tens of ps against those that the second
# balance set: after the pass and a fresh route, the res_data paths of two
# partitions that had met hold by a few ps missed it by up to 42 ps
# (runs/mvm_top_base_route.rst 6.13). The pass therefore aims at
# TOP_HOLD_FIX_EXTRA ps above the margin where setup slack allows, and at
# the margin itself where it does not.
set hold_extra   [expr {[info exists ::env(TOP_HOLD_FIX_EXTRA)] ? $::env(TOP_HOLD_FIX_EXTRA) : 0}]

# Hold cells and their delay (ps) at the fast corner with one cell as
# load, from the kit's FF tables at the second slew and load points, and
# the ratio of their slow-corner delay to it (1.75 to 1.8 in those tables,
# taken at 1.9 for the derates and the wire).
set hold_cells {
  HB4xp67_ASAP7_75t_L 30.0
  HB3xp67_ASAP7_75t_L 23.0
  HB2xp67_ASAP7_75t_L 17.0
  HB1xp67_ASAP7_75t_L 11.0
}
set slow_per_fast 1.9

# Cells for a delay of at least $need ps, at most $allow ps: the largest
# cells first, then the smallest cell that covers the rest.
proc hold_chain {need allow} {
  global hold_cells
  set chain {}
  set total 0.0
  set big [lindex $hold_cells 1]
  while {$need - $total > $big && $total + $big <= $allow} {
    lappend chain [lindex $hold_cells 0]
    set total [expr {$total + $big}]
  }
  set rest [expr {$need - $total}]
  if {$rest > 0} {
    set pick ""
    foreach {cell delay} $hold_cells {
      if {$delay >= $rest && $total + $delay <= $allow} { set pick [list $cell $delay] }
    }
    if {$pick ne ""} {
      lappend chain [lindex $pick 0]
      set total [expr {$total + [lindex $pick 1]}]
    }
  }
  return [list $chain $total]
}

proc db_iterm {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} { return "NULL" }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  set name [get_full_name $pin]
  return [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
}

# Chain of cells between a pin and its net, placed at the pin
proc insert_chain {iterm chain prefix} {
  global block
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set k 0
  foreach cell $chain {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$k]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_${k}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
    incr k
  }
  $iterm disconnect
  $iterm connect $net
}

proc hold_fix_pass {} {
  global hold_margin hold_extra setup_margin slow_per_fast hold_prefix
  set aim [expr {$hold_margin + $hold_extra}]
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $aim]
  set served 0
  set cells 0
  set ports 0
  set short 0
  set worst 0.0
  # The path ends are read out before any query of setup slack, which
  # searches again and frees them, and before any cell goes in.
  set ends [dict create]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $name]} { dict set ends $name [get_property $path slack] }
  }
  set todo {}
  dict for {name slack} $ends {
    set worst [expr {min($worst, $slack)}]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { incr ports; continue }
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { incr ports; continue }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} { set setup 1e6 }
    lappend todo [list $iterm $slack $setup]
  }
  foreach item $todo {
    lassign $item iterm slack setup
    set allow [expr {($setup - $setup_margin) / $slow_per_fast}]
    set need  [expr {$hold_margin - $slack}]
    set want  [expr {$aim - $slack}]
    lassign [hold_chain $want $allow] chain delay
    if {$delay < $need} {
      lassign [hold_chain $need $allow] chain delay
    }
    if {![llength $chain]} {
      if {$need > 0} { incr short }
      continue
    }
    if {$delay < $need} { incr short }
    insert_chain $iterm $chain ${hold_prefix}_$served
    incr served
    incr cells [llength $chain]
  }
  utl::info FLW 980 [format "top_hold_fix: %d endpoints below %.1f ps (worst %.1f ps), %d served with %d cells, %d short of setup below %.1f ps, %d ports" \
    [dict size $ends] $aim $worst $served $cells $short $hold_margin $ports]
  return $cells
}
