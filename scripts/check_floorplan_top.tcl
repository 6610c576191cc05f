# ==========================================================================
# check_floorplan_top.tcl  Placed top against its floorplan targets
# ==========================================================================
# Run through the flow's environment (make run) so that the settings of
# flow/mvm_top are at hand. CHECK_ODB defaults to the detailed placement.
# Exits 1 on any miss and prints each one.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

# --------------------------------------------------------------- targets
set west_strip     $::env(TOP_WEST_STRIP)
set east_strip     $::env(TOP_EAST_STRIP)
set channel        $::env(TOP_CHANNEL)
set spine          $::env(TOP_SPINE)
set channel_max    10.0
set tolerance      0.3
set top_layer      M7
set lower_layers   {M1 M2 M3 M4 M5}
set west_patterns  {req_* res_* rst_core_n scan_en test_mode}
set east_patterns  {ins_*}
set north_patterns {fab_in_data* clk_fab rst_fab_n}
set south_patterns {fab_out_data* clk_core}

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

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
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
puts "check_floorplan_top: [file tail $odb_file]"

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# --------------------------------------------------------------- partitions
set partitions [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_partition_([0-7])$} [$inst getName] -> index]} {
    fail "unexpected macro [$inst getName]"
    continue
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  fail "[dict size $partitions] partitions placed, 8 expected"
}

# North row P0 to P3 in R0, south row P4 to P7 in MX, west to east
dict for {index inst} $partitions {
  set expected [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] stands in [$inst getOrient], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}

proc gap {from to} {
  return [um [expr {$to - $from}]]
}

if {[dict size $partitions] == 8} {
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set first [[dict get $partitions [lindex $row 0]] getBBox]
    set last  [[dict get $partitions [lindex $row 3]] getBBox]
    if {abs([gap [$core xMin] [$first xMin]] - $west_strip) > $tolerance} {
      fail [format "west strip %.2f um beside P%d, expected %.1f" [gap [$core xMin] [$first xMin]] [lindex $row 0] $west_strip]
    }
    if {abs([gap [$last xMax] [$core xMax]] - $east_strip) > $tolerance} {
      fail [format "east strip %.2f um beside P%d, expected %.1f" [gap [$last xMax] [$core xMax]] [lindex $row 3] $east_strip]
    }
    for {set i 0} {$i < 3} {incr i} {
      set west [[dict get $partitions [lindex $row $i]] getBBox]
      set east [[dict get $partitions [lindex $row [expr {$i + 1}]]] getBBox]
      set width [gap [$west xMax] [$east xMin]]
      if {$width > $channel_max || abs($width - $channel) > $tolerance} {
        fail [format "channel %.2f um between P%d and P%d, expected %.1f (at most %.0f)" \
                $width [lindex $row $i] [lindex $row [expr {$i + 1}]] $channel $channel_max]
      }
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    set north [[dict get $partitions $column] getBBox]
    set south [[dict get $partitions [expr {$column + 4}]] getBBox]
    if {[$north xMin] != [$south xMin]} {
      fail "P$column and P[expr {$column + 4}] are not in one column"
    }
    if {abs([gap [$south yMax] [$north yMin]] - $spine) > $tolerance} {
      fail [format "spine %.2f um high at column %d, expected %.1f" [gap [$south yMax] [$north yMin]] $column $spine]
    }
  }
}

# --------------------------------------------------------------- keep-outs
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    lappend hard_blockages [box_of [$blockage getBBox]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { lappend cells $inst }
}
dict for {index inst} $partitions {
  set outline [box_of [$inst getBBox]]
  set covered 0
  foreach blockage $hard_blockages {
    if {[covers $blockage $outline]} { set covered 1 }
  }
  if {!$covered} {
    fail "[$inst getName] has no placement blockage over it"
  }
  set intruders 0
  foreach cell $cells {
    if {[overlaps [box_of [$cell getBBox]] $outline]} { incr intruders }
  }
  if {$intruders} {
    fail "[$inst getName]: $intruders top cell(s) over it"
  }

  # Each lower layer is closed by the abstract or by a top obstruction
  foreach name $lower_layers {
    set closed 0
    foreach shape [[$inst getMaster] getObstructions] {
      if {[[$shape getTechLayer] getName] eq $name} { set closed 1 }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name && [overlaps [box_of $box] $outline]} { set closed 1 }
    }
    if {!$closed} {
      fail "[$inst getName]: $name is open to top routing"
    }
  }
}

# --------------------------------------------------------------- pins
set partition_height [expr {[dict size $partitions] ? [[[dict get $partitions 0] getMaster] getHeight] : 0}]
set spine_low  [expr {[$core yMin] + $partition_height}]
set spine_high [expr {$spine_low + round($spine * $micron)}]
set spine_mid  [expr {($spine_low + $spine_high) / 2.0}]

if {[info exists ::env(TOP_PASS_WINDOW)]} {
  lassign $::env(TOP_PASS_WINDOW) window_low window_high
  set window_low  [expr {$window_low * $micron}]
  set window_high [expr {$window_high * $micron}]
} else {
  set narrowed    [expr {[$die dx] * (1.0 - $::env(TOP_NARROWED_BY))}]
  set window_low  [expr {[$die xMin] + $narrowed / 4.0}]
  set window_high [expr {[$die xMin] + 3.0 * $narrowed / 4.0}]
}

proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return none
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set pin_count 0
set lane_span [dict create]
set insert_y  {}
set pass_x    [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    fail "pin $name is on [$layer getName], above $top_layer"
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set edge [edge_of $box $die]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  set chain -1
  regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain
  if {[matches $name $west_patterns] || ($chain >= 0 && $chain < 68)} {
    set expected west
  } elseif {[matches $name $east_patterns]} {
    set expected east
  } elseif {[matches $name $north_patterns] || $chain >= 68} {
    set expected north
  } elseif {[matches $name $south_patterns]} {
    set expected south
  } else {
    fail "pin $name has no edge assigned"
    continue
  }
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, expected $expected"
    continue
  }

  # Lane of each west pin, for the order check below
  set lane -1
  if {[regexp {^(req|res)_t(valid|ready|user)\[(\d)\]$} $name -> - - lane]} {
  } elseif {[regexp {^req_tdata\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 104}]
  } elseif {[regexp {^res_tdata\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 72}]
  } elseif {$chain >= 0 && $chain < 64} {
    set lane [expr {$chain / 8}]
  }
  if {$lane >= 0} {
    if {[dict exists $lane_span $lane]} {
      lassign [dict get $lane_span $lane] low high
      dict set lane_span $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set lane_span $lane [list $y $y]
    }
  }

  if {$expected eq "east"} { lappend insert_y $y }
  if {$expected eq "north" && ($x < $window_low || $x > $window_high)} {
    fail [format "pin %s at x %.2f um is outside the pass-through window %.2f to %.2f um" \
            $name [um $x] [um $window_low] [um $window_high]]
  }
  if {[regexp {^fab_(in|out)_data\[(\d+)\]$} $name -> side bit]} {
    dict set pass_x $side $bit $x
  }
}

# Lane 0 northmost, lanes 0 to 3 north of the spine, 4 to 7 south of it
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $lane_span $lane]} {
    fail "no west pin of lane $lane"
    continue
  }
  lassign [dict get $lane_span $lane] low high
  if {$lane < 4 && $low < $spine_high || $lane >= 4 && $high > $spine_low} {
    fail "lane $lane pins are on the wrong side of the spine"
  }
  if {$lane > 0 && [dict exists $lane_span [expr {$lane - 1}]]} {
    set above [lindex [dict get $lane_span [expr {$lane - 1}]] 0]
    if {$high >= $above} {
      fail "lane $lane pins are not south of lane [expr {$lane - 1}]"
    }
  }
}

if {[llength $insert_y]} {
  set middle [expr {([tcl::mathfunc::min {*}$insert_y] + [tcl::mathfunc::max {*}$insert_y]) / 2.0}]
  if {abs($middle - $spine_mid) > 1.0 * $micron} {
    fail [format "insert pins centred at y %.2f um, the spine at %.2f um" [um $middle] [um $spine_mid]]
  }
}

for {set bit 0} {$bit < 544} {incr bit} {
  if {![dict exists $pass_x in $bit] || ![dict exists $pass_x out $bit]} continue
  if {[dict get $pass_x in $bit] != [dict get $pass_x out $bit]} {
    fail "fab_out_data\[$bit\] is not at the x of fab_in_data\[$bit\]"
  }
}

# --------------------------------------------------------------- layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_layer"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set on_top 0
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $top_layer} { set on_top 1 }
        }
      }
    }
  }
  if {!$on_top} {
    fail "$net has no block pin on $top_layer"
  }
}

# --------------------------------------------------------------- scan flops
# Every flop is a scan flop, apart from the reset synchronizers
set plain 0
set scan  0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    if {![string match u_*_reset_sync* [$inst getName]]} {
      incr plain
      if {$plain <= 5} { puts "  plain flop [$inst getName] ($master)" }
    }
  }
}
if {$plain} {
  fail "$plain flop(s) outside the reset synchronizers are not scan flops"
}

# --------------------------------------------------------------- scan chains
# The top's own chains, by clock: each is followed from scan_in to
# scan_out, must pass its input unchanged, hold flops of its clock only and
# end in a gate with scan_en. Together they hold every top scan flop.
set chain_clocks {64 clk_core 65 clk_core 66 clk_core 67 clk_core 68 clk_fab 69 clk_fab}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# 1 if the net is driven from the named port through buffers alone
proc from_port {net name} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set on_chain [dict create]
dict for {k clock} $chain_clocks {
  set in_port  [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {[$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    fail "chain $k is not stitched"
    continue
  }
  set net    [$in_port getNet]
  set target [$out_port getNet]
  set parity 0
  set length 0
  set gated  0
  set broken ""
  while {1} {
    # Repair may have put buffers between one link and the next, so the
    # search runs through buffer trees.
    set nets [list $net]
    set found {}
    set done 0
    for {set i 0} {$i < [llength $nets]} {incr i} {
      set here [lindex $nets $i]
      if {$here eq $target} { set done 1; break }
      foreach pin [$here getITerms] {
        if {![$pin isInputSignal]} continue
        set pin_name [[$pin getMTerm] getName]
        set owner [$pin getInst]
        if {$pin_name eq "SI" || ($pin_name eq "A" && [string match scan_*_${k}_* [$owner getName]])} {
          lappend found $pin
        } elseif {[regexp {^(BUF|HB)} [[$owner getMaster] getName]]} {
          set output [[$owner findITerm Y] getNet]
          if {$output ne "NULL"} { lappend nets $output }
        }
      }
    }
    if {$done} break
    if {[llength $found] != 1} {
      set broken "[expr {[llength $found] ? "forks" : "ends"}] at net [$net getName]"
      break
    }
    set next [lindex $found 0]
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        set broken "meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $k
      if {[clock_root [$inst findITerm CLK]] ne $clock} {
        set broken "holds [$inst getName], which is not clocked by $clock"
        break
      }
      incr length
      set parity [expr {!$parity}]
      set net [[$inst findITerm QN] getNet]
    } else {
      if {[string match INV* $master]} { set parity [expr {!$parity}] }
      if {[string match AND* $master] && [from_port [[$inst findITerm B] getNet] scan_en]} { set gated 1 }
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$broken ne ""} {
    fail "chain $k $broken"
    continue
  }
  if {$parity} { fail "chain $k inverts" }
  if {!$gated} { fail "chain $k does not end in a gate with scan_en" }
  puts "  chain $k  $clock  $length flops"
}
if {[dict size $on_chain] != $scan} {
  fail "[expr {$scan - [dict size $on_chain]}] of $scan top scan flops are on no chain"
}

# --------------------------------------------------------------- utilization
# The top's own cells fill the strips, the spine and the channels
set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy]}]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
puts [format "top cells %.0f um2 in %.0f um2 outside the partitions (%.1f%%), %d scan flops, %d pins" \
        [expr {$cell_area / $micron / $micron}] [expr {$free_area / $micron / $micron}] \
        [expr {100.0 * $cell_area / $free_area}] $scan $pin_count]

# --------------------------------------------------------------- verdict
if {$failures} {
  puts "check_floorplan_top: $failures check(s) failed"
  exit 1
}
puts "check_floorplan_top: pass"
