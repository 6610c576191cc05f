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

# The abstract obstructs only the layers that the partition's database
# used when it was written. The others from M1 to M5 are closed here, apart
# from the band along the pin edge that the router needs to reach the pins.
set open_layers {}
foreach name {M1 M2 M3 M4 M5} {
  set covered 0
  foreach shape [$partition getObstructions] {
    if {[[$shape getTechLayer] getName] eq $name} { set covered 1 }
  }
  if {!$covered} { lappend open_layers $name }
}
set clearance [expr {round(1.0 * $microns)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition || ![llength $open_layers]} continue
  set box [$inst getBBox]
  set pins_low  [$box yMax]
  set pins_high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pins_low  [expr {min($pins_low,  [$pin yMin])}]
    set pins_high [expr {max($pins_high, [$pin yMax])}]
  }
  if {[$inst getOrient] eq "R0"} {
    set low  [expr {$pins_high + $clearance}]
    set high [$box yMax]
  } else {
    set low  [$box yMin]
    set high [expr {$pins_low - $clearance}]
  }
  foreach name $open_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$box xMin] $low [$box xMax] $high
  }
}
if {[llength $open_layers]} {
  puts "Top obstructions over the partitions on $open_layers"
} else {
  puts "The abstract obstructs M1 to M5 over the partitions"
}
