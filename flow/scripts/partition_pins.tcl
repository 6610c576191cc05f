# ==========================================================================
# partition_pins.tcl  Pin regions on the spine edge of a partition
# ==========================================================================
# Every pin is on the south edge, which faces the spine. The lane pins take
# the west third and the insert pins the east third, so that they meet the
# top's lanes and insert bus without crossing. The clock is in the middle
# with the reset, scan and control pins beside it.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($micron)}]
set die_x1 [expr {[$die xMax] / double($micron)}]
set width  [expr {$die_x1 - $die_x0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    error "partition_pins: no port matches $patterns"
  }
  return $names
}

proc edge_span {from to} {
  return [format "bottom:%.3f-%.3f" $from $to]
}

# --------------------------------------------------------------- lanes, west third
# The reorder stash stands in the south-west corner, so the lane pins start
# past its east edge.
set stash_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set stash_width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  }
}
set core_x0   [expr {[[$block getCoreArea] xMin] / double($micron)}]
set lane_from [expr {$core_x0 + $stash_width + 1.0}]
set lane_to   [expr {$die_x0 + $width / 3.0}]
set_io_pin_constraint -region [edge_span $lane_from $lane_to] \
  -pin_names [port_names {req_* res_*}]

# --------------------------------------------------------------- inserts, east third
set insert_from [expr {$die_x1 - $width / 3.0}]
set_io_pin_constraint -region [edge_span $insert_from $die_x1] \
  -pin_names [port_names {ins_*}]

# --------------------------------------------------------------- clock, middle
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set_io_pin_constraint -region [edge_span [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [port_names {clk}]

# --------------------------------------------------------------- reset, scan and control
set_io_pin_constraint -region [edge_span [expr {$lane_to + 2.0}] [expr {$insert_from - 2.0}]] \
  -pin_names [port_names {rst_n ready scan_en test_mode scan_in* scan_out*}]
