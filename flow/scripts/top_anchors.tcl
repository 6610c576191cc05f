# ==========================================================================
# top_anchors.tcl  Pin registers and lane logic placed before placement
# ==========================================================================
# The partitions cover 92% of the core and leave only strips a few microns
# wide. Global placement stops well before it converges there, and a cell
# that its wires have drawn into a partition does not come out again. The
# cells whose place the floorplan already fixes are therefore put there
# first and held FIRM while the rest is placed around them:
#   - each register that meets a top pin or a partition pin through at most
#     three gates (on nets of four loads or fewer), with its port buffer,
#     beside that pin
#   - every other named cell of lane k, in the west strip level with the
#     lane's pins
# top_global_place.tcl frees them again after global placement.

# The flow sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global core net_fanout site_width targets

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]

# Distance from the pin edge to the first register, which leaves a column
# for the port buffers and the partitions' row halo.
set inset       [expr {round(1.5 * $microns)}]
set reach       [expr {round(8.0 * $microns)}]
set density     0.37
set net_fanout  4

# --------------------------------------------------------------- port buffers
# Inserted here rather than by the flow, so that they can be placed with
# their registers. The flow's own buffer_ports is switched off.
# buffer_ports skips a port whose net is constant, and the functional SDC
# makes scan_out[63:0] constant (each is gated by scan_en, held at 0), so
# 48 of them reached sign-off without a port buffer. The test controls are
# freed while the buffers go in.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

# --------------------------------------------------------------- spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
if {![llength $partitions]} {
  error "top_anchors: no partition instances"
}
set middle_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low  [$core yMin]
set spine_high [$core yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
    set spine_low  [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
if {$spine_high <= $spine_low} {
  error "top_anchors: no spine between the partition rows"
}

# --------------------------------------------------------------- netlist walks
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc signal_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers whose D pin the net reaches through at most depth gates
proc registers_after {net depth} {
  global net_fanout
  set sinks [signal_sinks $net]
  if {[llength $sinks] > $net_fanout} { return {} }
  set found {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    if {$depth == 0 || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# The register that drives the net through at most depth buffers or inverters
proc register_before {net depth} {
  set driver [signal_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} { return "" }
  if {[is_register $inst]} { return $inst }
  if {$depth == 0 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  return [register_before [$input getNet] [expr {$depth - 1}]]
}

# The port buffer between a top pin and the logic
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [signal_sinks $net]
    if {[llength $pins] != 1} { return "" }
    set pin [lindex $pins 0]
  } else {
    set pin [signal_driver $net]
    if {$pin eq ""} { return "" }
  }
  set inst [$pin getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------- targets
# Each anchor gets a target point and the direction in which its row is
# filled: east from the west edge, west from the east edge, or east from
# the target along the spine.
set targets [dict create]

proc add_target {inst x y fill} {
  global targets
  if {![dict exists $targets [$inst getName]]} {
    dict set targets [$inst getName] [list $inst $x $y $fill]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set buffer [port_buffer $bterm]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net 3]
  } else {
    set registers [register_before $net 3]
  }
  if {![llength $registers]} continue

  lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
  if {$x <= [$core xMin]} {
    set buffer_target   [list [$core xMin] $y east]
    set register_target [list [expr {[$core xMin] + $inset}] $y east]
  } elseif {$x >= [$core xMax]} {
    set buffer_target   [list [$core xMax] $y west]
    set register_target [list [expr {[$core xMax] - $inset}] $y west]
  } else {
    # North and south pins drop to the spine over the partitions
    set y [expr {$y >= [$core yMax] ? $spine_high - $inset : $spine_low + $inset}]
    set buffer_target   [list $x $y east]
    set register_target [list $x $y east]
  }
  if {$buffer ne ""} {
    add_target $buffer {*}$buffer_target
  }
  foreach inst $registers {
    add_target $inst {*}$register_target
  }
}

foreach partition $partitions {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set registers [register_before $net 2]
    } else {
      set registers [registers_after $net 2]
    }
    if {![llength $registers]} continue

    # Out of the partition through its nearest edge
    lassign [center [$iterm getBBox]] x y
    set below [expr {$y - [$box yMin]}]
    set above [expr {[$box yMax] - $y}]
    set target_y [expr {$below < $above ? [$box yMin] - $inset : [$box yMax] + $inset}]
    foreach inst $registers {
      add_target $inst $x $target_y east
    }
  }
}

# --------------------------------------------------------------- reset synchronizers
# A reset pin may change 200 ps before an edge, which leaves no time for a
# wire between the synchronizer and its first resampling register. Each
# synchronizer, with its tie cells and the test-mode bypass gates behind it,
# therefore goes to that register's target, beside the pin.
foreach {prefix resample} {u_core_reset_sync core_resample_1_n u_fab_reset_sync fab_resample_1_n} {
  set entry ""
  dict for {name candidate} $targets {
    if {[string match ${resample}* $name]} { set entry $candidate }
  }
  if {$entry eq ""} {
    error "top_anchors: $resample is not anchored"
  }
  lassign $entry - x y fill
  set synchronizer {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}.* [$inst getName]]} { lappend synchronizer $inst }
  }
  if {[llength $synchronizer] < 3} {
    error "top_anchors: $prefix has [llength $synchronizer] cells"
  }
  set frontier $synchronizer
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
      add_target $inst $x $y $fill
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [signal_sinks [$output getNet]]] > $net_fanout} continue
        foreach sink [signal_sinks [$output getNet]] {
          set gate [$sink getInst]
          if {[[$gate getMaster] isBlock] || [is_register $gate] || [dict exists $targets [$gate getName]]} continue
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
}

# --------------------------------------------------------------- lane logic
# Lane k's band is the span of its west-edge anchors. Its other named
# cells go into that band, each level with the anchors that it reaches
# first through its lane's cells and the unnamed gates between them.
proc lane_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} { return $lane }
  return -1
}

set bands [dict create]
dict for {name entry} $targets {
  lassign $entry inst x y fill
  set lane [lane_of $name]
  if {$lane < 0 || $x > [$core xMin] + $inset} continue
  if {[dict exists $bands $lane]} {
    lassign [dict get $bands $lane] low high
    dict set bands $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    dict set bands $lane [list $y $y]
  }
}

set level_y [dict create]
set frontier {}
dict for {name entry} $targets {
  set lane [lane_of $name]
  if {$lane >= 0} {
    dict set level_y $name [lindex $entry 2]
    lappend frontier [list [lindex $entry 0] $lane]
  }
}
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set reached [dict create]
  foreach item $frontier {
    lassign $item inst lane
    set y [dict get $level_y [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 2 * $net_fanout} continue
      foreach other [$net getITerms] {
        set next [$other getInst]
        set next_name [$next getName]
        if {[dict exists $level_y $next_name]} continue
        set next_lane [lane_of $next_name]
        if {$next_lane < 0 && ![regexp {^_\d+_$} $next_name]} continue
        if {$next_lane >= 0 && $next_lane != $lane} continue
        dict lappend reached $next_name [list $next $lane $y]
      }
    }
  }
  set frontier {}
  dict for {name hits} $reached {
    set sum 0
    foreach hit $hits { set sum [expr {$sum + [lindex $hit 2]}] }
    dict set level_y $name [expr {$sum / [llength $hits]}]
    lappend frontier [lrange [lindex $hits 0] 0 1]
  }
}

set lane_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set lane [lane_of $name]
  if {$lane < 0 || [dict exists $targets $name]} continue
  if {![dict exists $bands $lane]} {
    error "top_anchors: lane $lane has no west-edge registers"
  }
  lassign [dict get $bands $lane] low high
  set y [expr {[dict exists $level_y $name] ? [dict get $level_y $name] : ($low + $high) / 2}]
  add_target $inst [expr {[$core xMin] + $inset}] [expr {min(max($y, $low), $high)}] east
  incr lane_cells
}

# --------------------------------------------------------------- insert stage
# The insert stage's control (its valid flags, the partitions' credit
# counters and its two clock gates) talks to every partition, and global
# placement put it in the middle of the spine, about 260 um west of the
# insert pins. The path from ins_valid to the stage's clock gates then ran
# there and back (-53 ps after the tree). Its named cells that are not
# anchored yet go beside the insert pins in the east strip, as the lane
# logic goes into the west strip; the wires to the partitions are the
# long ones instead, as the insert data's are.
set insert_low  ""
set insert_high ""
foreach bterm [$block getBTerms] {
  if {![regexp {^ins_} [$bterm getName]]} continue
  lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
  if {$x < [$core xMax]} {
    error "top_anchors: insert pin [$bterm getName] is not on the east edge"
  }
  set insert_low  [expr {$insert_low eq "" ? $y : min($insert_low, $y)}]
  set insert_high [expr {$insert_high eq "" ? $y : max($insert_high, $y)}]
}
if {$insert_low eq ""} {
  error "top_anchors: no insert pins"
}
set insert_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_insert_east.* $name] || [dict exists $targets $name]} continue
  add_target $inst [expr {[$core xMax] - $inset}] [expr {($insert_low + $insert_high) / 2}] west
  incr insert_cells
}

# --------------------------------------------------------------- rows
# Free segments of each row. The floorplan cuts the rows at the partitions.
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend segments $index [list [$box xMin] [$box xMax] [$box xMin] [$box xMax] [$row getOrient]]
}

# --------------------------------------------------------------- shelf placement
# Anchors are taken in order of target x. Each goes into the row segment
# near its target that costs the least distance, counted in x and y. Each
# takes its width over the density in its row, because packed shelves
# left no room for the repair and hold buffers and no tracks for the
# strip's own wiring. The density spreads the anchors over most of the
# west strip's width, since the buffers added later fill the gaps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set distance_limit [expr {round(40.0 * $microns)}]
proc snap_down {x} {
  global core site_width
  return [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
}

set order {}
dict for {name entry} $targets {
  lappend order [list [lindex $entry 1] $name]
}
set anchored {}
foreach item [lsort -integer -index 0 $order] {
  lassign [dict get $targets [lindex $item 1]] inst x y fill
  set width [[$inst getMaster] getWidth]
  set pitch [expr {int(ceil($width / $density / $site_width)) * $site_width}]
  set home  [expr {($y - [$core yMin]) / $row_height}]
  set span  [expr {$reach / $row_height}]
  set best  ""
  # Rows further up or down come before a segment across a partition: with
  # the nearest rows of lane 7's band full, 28 of its result FIFO's skid
  # registers went to the channel beside the next partition, 210 um east
  # of the rest, and their clock gate's tree spread over 111 ps
  # (runs/mvm_top_base_clock.rst 3). Only when no row within eight times
  # the reach has room within the distance does a far segment serve.
  foreach grow {1 2 4 8 0} {
    set rows  [expr {$grow ? $grow * $span : $span}]
    set limit [expr {$grow ? $distance_limit : -1}]
    for {set index [expr {$home - $rows}]} {$index <= $home + $rows} {incr index} {
      if {![dict exists $segments $index]} continue
      set number 0
      foreach segment [dict get $segments $index] {
        lassign $segment low high east_free west_free orient
        if {$fill eq "west"} {
          set at [snap_down [expr {min($x, $west_free) - $width}]]
          set ok [expr {$at >= $low && $at >= $east_free}]
          set cost [expr {$x - $at - $width}]
        } else {
          set at [snap_down [expr {max($x, $east_free) + $site_width - 1}]]
          set ok [expr {$at + $width <= $high && $at + $width <= $west_free}]
          set cost [expr {$at - $x}]
        }
        if {$limit >= 0 && $cost > $limit} { set ok 0 }
        set cost [expr {$cost + abs($index - $home) * $row_height}]
        if {$ok && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $index $number $at $orient]
        }
        incr number
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "top_anchors: no room near [$inst getName]"
  }
  lassign $best cost index number at orient
  set segment [lindex [dict get $segments $index] $number]
  if {$fill eq "west"} {
    lset segment 3 [expr {$at + $width - $pitch}]
  } else {
    lset segment 2 [expr {$at + $pitch}]
  }
  dict set segments $index [lreplace [dict get $segments $index] $number $number $segment]

  $inst setOrient $orient
  $inst setLocation $at [expr {[$core yMin] + $index * $row_height}]
  $inst setPlacementStatus FIRM
  lappend anchored [$inst getName]
}

set ::top_anchored $anchored
utl::info FLW 930 "Top anchors: [llength $anchored] cells held for global placement, $lane_cells of them lane cells, $insert_cells insert-stage cells."
