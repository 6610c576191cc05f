# ==========================================================================
# top_strip_spread.tcl  West strip's cells spread east before legalization
# ==========================================================================
# Sourced by top_detail_place.tcl when TOP_STRIP_SPREAD = 1, before the
# detailed placer legalizes.
#
# Global placement stops at an overflow of 0.55 (it diverges below it in
# this core), and the detailed placer then packs the west strip's lane
# logic where global placement left it: after the tree the strip's
# columns at x 15 to 25 um are 69% to 78% full and those from x 30 um on
# 12% to 21%, and after four iterations of detailed routing 8,155 of its
# 8,551 violations lay at x 15 to 25 um (runs/mvm_top_base_route.rst 6.19).
#
# The strip is cut into bands of TOP_STRIP_BAND rows. In each band the
# movable cells are taken in order of x, and each gets the x at which the
# cells before it would fill the band evenly from the strip's west edge to
# its east edge (the partitions' row halo). A cell only moves east, and
# only when that x lies east of it, so the order in each band stays, the
# pin registers at the west edge stay, and the detailed placer then
# legalizes each cell near its new place. Nothing moves in y.

set spread_block   [ord::get_db_block]
set spread_microns [$spread_block getDbUnitsPerMicron]
set spread_core    [$spread_block getCoreArea]
set spread_rows    [expr {[info exists ::env(TOP_STRIP_BAND)] ? $::env(TOP_STRIP_BAND) : 10}]

# The strip: from the core's west edge to the westmost partition's edge
set spread_x0 [$spread_core xMin]
set spread_x1 [$spread_core xMax]
foreach inst [$spread_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spread_x1 [expr {min($spread_x1, [[$inst getBBox] xMin])}]
  }
}
# The rows of the strip end at the partitions' row halo
set spread_partition_x $spread_x1
set spread_x1 $spread_x0
foreach row [$spread_block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $spread_partition_x} {
    set spread_x1 [expr {max($spread_x1, [$box xMax])}]
  }
}
if {$spread_x1 <= $spread_x0} {
  error "top_strip_spread: no west strip (x $spread_x0 to $spread_x1)"
}
set spread_row_height [[[lindex [$spread_block getRows] 0] getSite] getHeight]
set spread_band [expr {$spread_rows * $spread_row_height}]

# Movable cells of the strip by band, as {x width inst}
set spread_bands [dict create]
foreach inst [$spread_block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$cx < $spread_x0 || $cx >= $spread_x1} continue
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {($cy - [$spread_core yMin]) / $spread_band}]
  dict lappend spread_bands $band [list [$box xMin] [$master getWidth] $inst]
}

set spread_moved 0
set spread_cells 0
set spread_shift 0
dict for {band cells} $spread_bands {
  set cells [lsort -integer -index 0 $cells]
  set total 0
  foreach cell $cells { incr total [lindex $cell 1] }
  # Width of the band's rows that the cells fill, over the strip's width
  set fill [expr {double($total) / $spread_rows}]
  set room [expr {$spread_x1 - $spread_x0}]
  set before 0
  foreach cell $cells {
    lassign $cell x width inst
    incr spread_cells
    set target [expr {$spread_x0 + round(double($before) / $spread_rows * $room / max($fill, 1.0))}]
    set target [expr {min($target, $spread_x1 - $width)}]
    if {$target > $x} {
      set y [[$inst getBBox] yMin]
      $inst setLocation $target $y
      incr spread_moved
      incr spread_shift [expr {$target - $x}]
    }
    incr before $width
  }
}
utl::info FLW 935 [format "top_strip_spread: %d of %d cells of the west strip (x %.2f to %.2f um, bands of %d rows) moved east by %.2f um on average" \
  $spread_moved $spread_cells [expr {double($spread_x0) / $spread_microns}] [expr {double($spread_x1) / $spread_microns}] \
  $spread_rows [expr {$spread_moved ? double($spread_shift) / $spread_moved / $spread_microns : 0.0}]]
