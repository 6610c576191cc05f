# ==========================================================================
# top_evacuate.tcl  Cells inside a partition moved out before legalization
# ==========================================================================
# Repair places its buffers along the straight line of each net, and many
# of those lines cross the partitions. The detailed placer finds room for
# such a cell only by a search outward from its place, which from deep
# inside a partition takes most of its run time. Each cell over a
# partition is therefore first moved just outside the nearest edge that
# faces rows (the spine, a channel or a strip), keeping its place along
# that edge.

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set margin  [expr {round(1.5 * $microns)}]

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend outlines [$inst getBBox] }
}

set moved 0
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
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $to_x $to_y]
      }
    }
    if {$best eq ""} continue
    lassign $best distance to_x to_y
    set master [$inst getMaster]
    $inst setLocation [expr {$to_x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
    incr moved
    break
  }
}
utl::info FLW 934 "$moved cells moved out of the partitions before legalization."
