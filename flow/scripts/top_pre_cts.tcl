# ==========================================================================
# top_pre_cts.tcl  Clock trunks of the top, built before the tree builder
# ==========================================================================
# The core is 880 um wide and its clock sinks stand in a west strip, along
# a 10 um spine and in an east strip. Built whole by the tree builder, the
# clock reached the registers between 360 and 980 ps, because its long
# branches were repaired with repeaters after balancing. Each clock is
# therefore split here into zones of 60 um, each with a tap buffer at its
# sinks, and the taps hang on a trunk that runs along the spine both ways
# from the middle of the zones, with a repeater every 150 um. The tree
# builder then builds only the zones and the gated nets below them, and
# top_clock_balance.tcl evens out the zones once the tree is built.
#
# The partitions' clock pins are taken off first. The tree builder would
# put them on a macro tree of its own with the clock gates, clustered
# across hundreds of microns. top_clock_balance.tcl hangs each one on the
# trunk where it is clocked its insertion delay ahead of the registers.

# The flow sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global block trunk_cell repeater_pitch

set block          [ord::get_db_block]
set microns        [$block getDbUnitsPerMicron]
set trunk_cell     [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set zone_size      [expr {round(60.0 * $microns)}]
set repeater_pitch [expr {round(150.0 * $microns)}]

# --------------------------------------------------------------- partitions
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if {![llength $::partition_clock_pins]} {
  error "top_pre_cts: no partition clock pins found"
}

# --------------------------------------------------------------- procs
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that reaches a point from the input net's driver, through
# repeaters placed along the path where it is longer than the pitch
proc repeaters_to {name x y input} {
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { return $input }
  set box [$driver getBBox]
  return [repeaters_along ${name}_repeat [$box xMin] [$box yMin] $x $y $input]
}

# Repeaters every pitch along a path from one point to another, first in
# x, then in y. Returns the net at the far end.
proc repeaters_along {name from_x from_y x y input} {
  global repeater_pitch
  set dx [expr {abs($x - $from_x)}]
  set length [expr {$dx + abs($y - $from_y)}]
  set count [expr {int($length / $repeater_pitch)}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i * $length / ($count + 1)}]
    if {$along <= $dx} {
      set at_x [expr {$from_x + ($x > $from_x ? $along : -$along)}]
      set at_y $from_y
    } else {
      set at_x $x
      set at_y [expr {$from_y + ($y > $from_y ? 1 : -1) * ($along - $dx)}]
    }
    set input [place_buffer ${name}_$i $at_x $at_y $input]
  }
  return $input
}

# A clock buffer at a point, driving a net of its own
proc place_buffer {name x y input} {
  global block trunk_cell
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [expr {$x - [$trunk_cell getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The point of the list nearest to the points' centre
proc medoid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set best [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < \
        abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
      set best $point
    }
  }
  return $best
}

# A clock gate's place in the zones: the middle of the pins that its gated
# net drives, where the tree builder moves it. Zoned where placement had
# put it, beside its enable logic, g_side[4]'s insert gate hung on a tap
# 623 um from the place that the tree builder gave it, and its registers
# were clocked 450 ps after the zones' mean at global-routing parasitics
# (runs/mvm_top_base_route.rst 6.12). The gate is moved there too, and
# the tree stage legalizes it.
proc gate_point {iterm} {
  set inst [$iterm getInst]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} { return [pin_point $iterm] }
  set points {}
  foreach load [[$gclk getNet] getITerms] {
    if {[$load isInputSignal]} { lappend points [pin_point $load] }
  }
  if {![llength $points]} { return [pin_point $iterm] }
  lassign [medoid $points] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  return [pin_point $iterm]
}

# --------------------------------------------------------------- zones and trunks
set ::clock_zones {}
set gated_nets {}
set zone_nets {}
foreach clock {clk_core clk_fab} {
  set root [[$block findBTerm $clock] getNet]

  # Repeaters that placement repair put on the clock net are taken out,
  # and their loads go back onto the pin's net.
  set removed 0
  for {set found 1} {$found} {} {
    set found 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $root
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  set sink_count [expr {[llength [$root getITerms]]}]

  # Sinks by zone, in squares of zone_size. The clock gates of a square
  # get a tap apart from its registers, because the registers behind a
  # gate are reached a gate and a tree later.
  set core [$block getCoreArea]
  set zones [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    if {$gate} {
      lassign [gate_point $iterm] x y
    } else {
      lassign [pin_point $iterm] x y
    }
    set key [list [expr {($x - [$core xMin]) / $zone_size}] [expr {($y - [$core yMin]) / $zone_size}] $gate]
    dict lappend zones $key [list $x $y $iterm]
    set gclk [[$iterm getInst] findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend gated_nets [[$gclk getNet] getName]
    }
  }

  # A tap buffer at the middle of each zone's sinks
  set taps {}
  set index 0
  dict for {key sinks} $zones {
    lassign [medoid $sinks] x y
    set name ${clock}_tap_$index
    set net [place_buffer $name $x $y $root]
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps [list $x $y [$block findInst $name]]
    lappend ::clock_zones [list $clock $name [llength $sinks]]

    # A tap drives a few clock gates directly, a tree only for more
    if {[lindex $key 2] == 0 || [llength $sinks] > 16} {
      lappend zone_nets ${name}_clk
    }
    incr index
  }


  # The trunk runs along the spine from the middle of the taps' span, so
  # that the registers at its two ends, the lanes' in the west strip and
  # the insert stream's in the east strip, are reached through the same
  # wire and the same repeaters at every corner. Fed from one end, the far
  # end's wire delay scaled less than the near end's delay buffers, and the
  # east registers were 84 ps early at SS and 116 ps late at FF against the
  # ports' mean. A pin further than a repeater pitch from the middle gets a
# buffer beside it and repeaters of its own.
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west_end [lindex $taps 0 0]
  set east_end $west_end
  foreach tap $taps {
    set west_end [expr {min($west_end, [lindex $tap 0])}]
    set east_end [expr {max($east_end, [lindex $tap 0])}]
  }
  set middle_x [expr {($west_end + $east_end) / 2}]
  set trunk_y  [expr {([$core yMin] + [$core yMax]) / 2}]
  set feed $root
  if {abs($middle_x - $pin_x) + abs($trunk_y - $pin_y) > $repeater_pitch} {
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set feed [place_buffer ${clock}_input $pin_x $pin_y $root]
  }
  set feed [repeaters_along ${clock}_feed $pin_x $pin_y $middle_x $trunk_y $feed]
  set origin [place_buffer ${clock}_trunk $middle_x $trunk_y $feed]
  set pin_x $middle_x
  set nodes [list [list $pin_x $origin]]
  foreach direction {1 -1} {
    set reach $pin_x
    foreach tap $taps {
      set x [lindex $tap 0]
      if {$direction > 0 ? $x > $reach : $x < $reach} { set reach $x }
    }
    set net $origin
    set count [expr {abs($reach - $pin_x) / $repeater_pitch}]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {$pin_x + $direction * $i * $repeater_pitch}]
      set net [place_buffer ${clock}_trunk_[expr {$direction > 0 ? "east" : "west"}]_$i $x $trunk_y $net]
      lappend nodes [list $x $net]
    }
  }

  # The taps of a trunk repeater hang on a branch buffer beside it, so
  # that the trunk itself drives only the next repeater and the branch.
  set branches [dict create]
  foreach tap $taps {
    lassign $tap x y buffer
    set best 0
    for {set i 1} {$i < [llength $nodes]} {incr i} {
      if {abs([lindex $nodes $i 0] - $x) < abs([lindex $nodes $best 0] - $x)} { set best $i }
    }
    if {![dict exists $branches $best]} {
      lassign [lindex $nodes $best] node_x node_net
      dict set branches $best [place_buffer ${clock}_branch_$best $node_x $trunk_y $node_net]
    }
    set net [repeaters_to [$buffer getName] $x $y [dict get $branches $best]]
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 941 "$clock: $sink_count clock pins in [llength $taps] zones; $removed repair buffers taken off."
}

# --------------------------------------------------------------- tree builder nets
# Only the zones and the gated nets below them are built
set clock_nets $zone_nets
lappend clock_nets {*}[lsort -unique $gated_nets]
# The tree builder splits its -clk_nets at spaces and looks each name up
# in the database as it stands, brackets escaped.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
utl::info FLW 942 "[llength $::partition_clock_pins] partition clock pins off their nets, [llength $clock_nets] nets for the tree builder."
