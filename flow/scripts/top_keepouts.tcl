# ==========================================================================
# top_keepouts.tcl  Placement and routing keep-outs over the partitions
# ==========================================================================
# Runs after the macro placer, which would count these blockages as well as
# the partitions and find no room left for the cells.

set block     [ord::get_db_block]
set microns   [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster mvm_partition]

# --------------------------------------------------------------- keep-outs
# No top cell stands over a partition
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The top reads the partition through its routing abstract
# (mvm_partition_route.lef), which obstructs M1 to M4 only. The global
# router keeps back about half of the layer just above a macro's topmost
# obstruction (M6 over the partitions came to 2.55 M of 5.28 M resource
# units with M5 obstructed in the abstract), although the detailed router
# finds every M6 track free there. Any layer from M1 to M5 that the
# abstract leaves open is therefore closed here by a routing obstruction of
# the top over the same rectangle as the abstract's obstruction, which
# blocks it for both routers as the full abstract does.
set tech [ord::get_db_tech]
set covered {}
set outline ""
foreach shape [$partition getObstructions] {
  set name [[$shape getTechLayer] getName]
  if {$name ni {M1 M2 M3 M4 M5}} continue
  lappend covered $name
  set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {$outline ne "" && $rect ne $outline} {
    error "top_keepouts: the abstract's obstructions differ between layers ($outline, $rect)"
  }
  set outline $rect
}
if {$outline eq ""} {
  error "top_keepouts: the partition abstract has no obstruction on M1 to M5"
}
set open_layers {}
foreach name {M1 M2 M3 M4 M5} {
  if {$name ni $covered} { lappend open_layers $name }
}
lassign $outline ox1 oy1 ox2 oy2
set height [$partition getHeight]
set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set y1 [expr {[$box yMin] + $oy1}]
      set y2 [expr {[$box yMin] + $oy2}]
    }
    MX {
      set y1 [expr {[$box yMin] + $height - $oy2}]
      set y2 [expr {[$box yMin] + $height - $oy1}]
    }
    default { error "top_keepouts: [$inst getName] has orientation [$inst getOrient]" }
  }
  foreach name $open_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {[$box xMin] + $ox1}] $y1 [expr {[$box xMin] + $ox2}] $y2
    incr count
  }
}
utl::info FLW 942 "$count routing obstructions over the partitions on {$open_layers}."
