# ==========================================================================
# top_die.tcl  Top die and core from the partition's size
# ==========================================================================

set partition [[ord::get_db] findMaster mvm_partition]
if {$partition eq "NULL"} {
  error "mvm_partition has no LEF view in this run"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width  [expr {[$partition getWidth]  / double($microns)}]
set partition_height [expr {[$partition getHeight] / double($microns)}]

# --------------------------------------------------------------- outline
# Two rows of four partitions, the spine between the rows, channels
# between the columns, and the strips west and east. The core sits on the
# row grid (sites 0.054 um wide, rows 0.27 um high), or the floorplan would
# move it under the partitions.
set site 0.054
set row  0.27
proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set core_width [expr {$::env(TOP_WEST_STRIP) + 4 * $partition_width \
                      + 3 * $::env(TOP_CHANNEL) + $::env(TOP_EAST_STRIP)}]
set core_height [expr {2 * $partition_height + $::env(TOP_SPINE)}]
set core_width  [grid_up $core_width $site]
set core_height [grid_up $core_height $row]
set margin_x    [grid_up $::env(TOP_EDGE_MARGIN) $site]
set margin_y    [grid_up $::env(TOP_EDGE_MARGIN) $row]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um" \
        $partition_width $partition_height $die_width $die_height]
