# ==========================================================================
# top_evacuate.tcl  Cells inside a partition moved out before legalization
# ==========================================================================
# Repair places its buffers along the straight line of each net, and many
# of those lines cross the partitions. The detailed placer finds room for
# such a cell only by a search outward from its place, which from deep
# inside a partition takes most of its run time. Each cell over a
# partition is therefore first moved just outside one of its edges that
# faces rows (the spine, a channel or a strip), keeping its place along
# that edge.
#
# The edge is the one that adds the least wire to the cell's nets (half
# the perimeter of each net's box, the other pins where they stand), and
# the nearest of those if several add the same. A repeater on a lane that
# runs over a partition row between the west strip and a channel then goes
# to the strip or the channel, not to the spine: taken to the nearest
# edge, 727 such repeaters of the clock-tree repair stood in the spine
# beside P0 and P4 and drew their lanes through it.
set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set margin  [expr {round(1.5 * $microns)}]

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend outlines [$inst getBBox] }
}

# Half perimeter of the nets of a cell if the cell stood at x y (centre)
proc added_wire {inst x y} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set x0 $x; set x1 $x; set y0 $y; set y1 $y
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [$other getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $px)}]; set x1 [expr {max($x1, $px)}]
      set y0 [expr {min($y0, $py)}]; set y1 [expr {max($y1, $py)}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $px)}]; set x1 [expr {max($x1, $px)}]
      set y0 [expr {min($y0, $py)}]; set y1 [expr {max($y1, $py)}]
    }
    set total [expr {$total + ($x1 - $x0) + ($y1 - $y0)}]
  }
  return $total
}

set moved 0
set by_side [dict create west 0 east 0 south 0 north 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach outline $outlines {
    if {$x < [$outline xMin] - $margin || $x > [$outline xMax] + $margin \
          || $y < [$outline yMin] - $margin || $y > [$outline yMax] + $margin} continue

    # Candidate places beyond each edge that still lies in the core
    set best ""
    foreach {side to_x to_y} [list \
        west  [expr {[$outline xMin] - $margin}] $y \
        east  [expr {[$outline xMax] + $margin}] $y \
        south $x [expr {[$outline yMin] - $margin}] \
        north $x [expr {[$outline yMax] + $margin}]] {
      if {$to_x < [$core xMin] || $to_x > [$core xMax] || $to_y < [$core yMin] || $to_y > [$core yMax]} continue
      set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
      set wire [added_wire $inst $to_x $to_y]
      if {$best eq "" || $wire < [lindex $best 0]
          || ($wire == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $wire $distance $to_x $to_y $side]
      }
    }
    if {$best eq ""} continue
    lassign $best wire distance to_x to_y side
    dict incr by_side $side
    set master [$inst getMaster]
    $inst setLocation [expr {$to_x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
    incr moved
    break
  }
}
utl::info FLW 934 "$moved cells moved out of the partitions before legalization\
 (to the west [dict get $by_side west], east [dict get $by_side east], south [dict get $by_side south],\
 north [dict get $by_side north])."
