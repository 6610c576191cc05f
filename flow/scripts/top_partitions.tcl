# ==========================================================================
# top_partitions.tcl  Partition placement and keep-outs at the top
# ==========================================================================

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x  [expr {[$core xMin] / double($microns)}]
set core_y  [expr {[$core yMin] / double($microns)}]

set partition [[ord::get_db] findMaster mvm_partition]
set width  [expr {[$partition getWidth]  / double($microns)}]
set height [expr {[$partition getHeight] / double($microns)}]

# --------------------------------------------------------------- placement
# P0 to P3 stand west to east in the north row in R0, so their pin edge
# (south) faces the spine. P4 to P7 are mirrored about the x axis below
# the spine, which turns their pin edge north.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  if {![regexp {^u_partition_([0-7])$} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$core_x + $::env(TOP_WEST_STRIP) + $column * ($width + $::env(TOP_CHANNEL))}]
  if {$index < 4} {
    set y [expr {$core_y + $height + $::env(TOP_SPINE)}]
    set orientation R0
  } else {
    set y $core_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "expected 8 partitions, found $placed"
}
