# ==========================================================================
# check_floorplan.tcl  Placed partition against its floorplan targets
# ==========================================================================
# Run through the flow's environment (make run) so that the settings of
# config.mk are at hand. CHECK_ODB defaults to the detailed placement.
# Exits 1 on any miss and prints each one.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

# --------------------------------------------------------------- targets
# Cells, taps and macros over the core: the outline's utilization at the
# floorplan (51% base, 54% narrow), 3 points below it to 6 points above it
# for buffers and resizing from the repairs of the placement stage.
if {![info exists ::env(FLOORPLAN_UTILIZATION)]} {
  puts "FAIL: FLOORPLAN_UTILIZATION is not set by the outline"
  exit 1
}
set utilization_min   [expr {$::env(FLOORPLAN_UTILIZATION) - 3.0}]
set utilization_max   [expr {$::env(FLOORPLAN_UTILIZATION) + 6.0}]
set macro_halo        [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 1.0}]
set macro_orients     {R0 MY}
set pin_edge          bottom
set lane_patterns     {req_* res_*}
set insert_patterns   {ins_*}
set top_layer         M5
set scan_exclude      [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_db $odb_file
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
puts "check_floorplan: [file tail $odb_file]"

# --------------------------------------------------------------- utilization
set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
}

# --------------------------------------------------------------- macros and keep-outs
set halo [expr {round($macro_halo * $micron)}]
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    lappend hard_blockages [box_of [$blockage getBBox]]
  }
}
if {![llength $macros]} {
  fail "no macro found"
}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni $macro_orients} {
    fail "$name stands in [$macro getOrient], allowed: $macro_orients"
  }
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr {max($x0 - $halo, [$core xMin])}] [expr {max($y0 - $halo, [$core yMin])}] \
                    [expr {min($x1 + $halo, [$core xMax])}] [expr {min($y1 + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage $hard_blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] &&
        $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no placement blockage over its $macro_halo um halo"
  }
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
      fail "$name: row [$row getName] runs into its halo"
      break
    }
  }
  set intruders 0
  foreach cell $cells {
    if {[overlaps [box_of [$cell getBBox]] $keepout]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$name: $intruders cell(s) inside its halo"
  }
}

# --------------------------------------------------------------- pins
set width      [expr {double([$die dx])}]
set west_limit [expr {[$die xMin] + $width / 3.0}]
set east_limit [expr {[$die xMax] - $width / 3.0}]
set pin_count  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  incr pin_count
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box yMin] != [$die yMin]} {
    fail "pin $name is not on the $pin_edge edge"
  }
  foreach pattern $lane_patterns {
    if {[string match $pattern $name] && $x > $west_limit} {
      fail "lane pin $name lies east of the west third"
    }
  }
  foreach pattern $insert_patterns {
    if {[string match $pattern $name] && $x < $east_limit} {
      fail "insert pin $name lies west of the east third"
    }
  }
}
puts "pins checked: $pin_count"

# --------------------------------------------------------------- scan flops
set scan_flops  0
set plain_flops {}
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$cell getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain_flops "[$cell getName] ($master_name)"
    }
  }
}
puts "scan flops: $scan_flops"
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flop(s) off the scan chains, first: [lrange $plain_flops 0 4]"
}

# --------------------------------------------------------------- routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach setting {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($setting)]} {
    fail "$setting is not set"
  } elseif {[[$tech findLayer $::env($setting)] getRoutingLevel] > $top_level} {
    fail "$setting is $::env($setting), above $top_layer"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# --------------------------------------------------------------- legality
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

# --------------------------------------------------------------- verdict
if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: pass"
