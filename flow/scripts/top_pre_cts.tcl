# ==========================================================================
# top_pre_cts.tcl  Clock trunks of the top, built before the tree builder
# ==========================================================================
# Each clock is split into zones of 60 um, each with a tap at its sinks,
# and the taps hang on a fixed trunk of one buffer type whose nodes stand in
# the channels, the strips and the spine at points of equal depth. The
# trunk's horizontal wires cross the north row of partitions, where the top
# has M6 and M7 to itself, and its vertical wires run in the channels and
# strips: laid along the spine, whose M6 and M7 carry the lanes' buses, the
# previous trunk was routed up to twice its length and its zones moved by
# 190 to 415 ps (runs/mvm_top_base_route.rst 6.7, 6.9). The trunk's nets get
# a rule of double width and spacing. The tree builder then builds only the
# nets below the clock gates and the zone buffers, and
# top_clock_balance.tcl trims the zones and hangs the partitions.
#
# The partitions' clock pins are taken off first. The tree builder would
# put them on a macro tree of its own with the clock gates, clustered
# across hundreds of microns.

# The flow sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global block trunk_cell

set block      [ord::get_db_block]
set microns    [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set zone_cell  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set zone_size  [expr {round(60.0 * $microns)}]

# --------------------------------------------------------------- partitions
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if {![llength $::partition_clock_pins]} {
  error "top_pre_cts: no partition clock pins found"
}

# --------------------------------------------------------------- procs
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point, driving a net of its own
proc place_buffer {name x y input} {
  global block trunk_cell
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [expr {$x - [$trunk_cell getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The point of the list nearest to the points' centre
proc medoid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set best [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < \
        abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
      set best $point
    }
  }
  return $best
}

# A clock gate's place in the zones: the middle of the pins that its gated
# net drives, where the tree builder moves it. Zoned where placement had
# put it, beside its enable logic, g_side[4]'s insert gate hung on a tap
# 623 um from the place that the tree builder gave it, and its registers
# were clocked 450 ps after the zones' mean at global-routing parasitics
# (runs/mvm_top_base_route.rst 6.12). The gate is moved there too, and
# the tree stage legalizes it.
proc gate_point {iterm} {
  set inst [$iterm getInst]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} { return [pin_point $iterm] }
  set points {}
  foreach load [[$gclk getNet] getITerms] {
    if {[$load isInputSignal]} { lappend points [pin_point $load] }
  }
  if {![llength $points]} { return [pin_point $iterm] }
  lassign [medoid $points] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  return [pin_point $iterm]
}

# --------------------------------------------------------------- floorplan by query
set core    [$block getCoreArea]
set columns {}
set rows    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows    [lsort -unique -integer -index 0 $rows]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "top_pre_cts: expected four columns and two rows of partitions"
}
set spine_y  [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
set trunk_y  [expr {([lindex $rows 1 0] + [lindex $rows 1 1]) / 2}]
set south_y  [expr {([lindex $rows 0 0] + [lindex $rows 0 1]) / 2}]
set channels {}
for {set i 0} {$i < 3} {incr i} {
  lappend channels [expr {([lindex $columns $i 1] + [lindex $columns [expr {$i + 1}] 0]) / 2}]
}
set west_x [expr {([$core xMin] + [lindex $columns 0 0]) / 2}]
set spine_low  [lindex $rows 0 1]
set spine_high [lindex $rows 1 0]
set strip_zone [expr {[$core dy] / max(1, round([$core dy] / double($zone_size)))}]
set east_x [expr {([lindex $columns 3 1] + [$core xMax]) / 2}]

# The partitions' clock pins give the columns' trunk nodes
set column_x {}
foreach column $columns {
  set found ""
  foreach entry $::partition_clock_pins {
    lassign [pin_point [lindex $entry 0]] x y
    if {$x > [lindex $column 0] && $x < [lindex $column 1]} { set found $x }
  }
  if {$found eq ""} {
    error "top_pre_cts: no partition clock pin in the column at [lindex $column 0]"
  }
  lappend column_x $found
}
set quarter [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 4}]

# --------------------------------------------------------------- trunk rule
set ndr [$block findNonDefaultRule CLOCK_TRUNK]
if {$ndr eq "NULL"} {
  create_ndr -name CLOCK_TRUNK \
    -width   {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2} \
    -spacing {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2}
  set ndr [$block findNonDefaultRule CLOCK_TRUNK]
}
set ::trunk_nets {}
set ::pruned_nets {}
proc trunk_buffer {name x y input} {
  set net [place_buffer $name $x $y $input]
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule CLOCK_TRUNK]
  lappend ::trunk_nets $net
  return $net
}

# --------------------------------------------------------------- zones and trunks
set ::clock_zones {}
set gated_nets {}
set zone_nets {}
foreach clock {clk_core clk_fab} {
  set root [[$block findBTerm $clock] getNet]

  # Repeaters that placement repair put on the clock net are taken out,
  # and their loads go back onto the pin's net.
  set removed 0
  for {set found 1} {$found} {} {
    set found 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $root
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  set sink_count [llength [$root getITerms]]

  # Sinks by zone, in squares of zone_size
  set zones [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    if {$gate} {
      lassign [gate_point $iterm] x y
      set gclk [[$iterm getInst] findITerm GCLK]
      if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
        lappend gated_nets [[$gclk getNet] getName]
      }
    } else {
      lassign [pin_point $iterm] x y
    }
    # Zones run along the spine in x and along the strips in y, so that no
    # zone boundary cuts the spine
    set margin $microns
    if {$x < [lindex $columns 0 0]} {
      set key [list west [expr {int(($y - [$core yMin]) / $strip_zone)}]]
    } elseif {$x > [lindex $columns 3 1]} {
      set key [list east [expr {int(($y - [$core yMin]) / $strip_zone)}]]
    } elseif {$y >= $spine_low - $margin && $y <= $spine_high + $margin} {
      set key [list spine [expr {($x - [lindex $columns 0 0]) / $zone_size}]]
    } else {
      set key [list other [expr {($x - [$core xMin]) / $zone_size}] [expr {($y - [$core yMin]) / $zone_size}]]
    }
    dict lappend zones $key [list $x $y $iterm $gate]
  }

  # Trunk
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  if {$clock eq "clk_core"} {
    # Input buffer below the pin, root over the north row's middle in the
    # middle channel, west and east nodes in the outer channels, three
    # branches each to the columns and the strip, and two quarter nodes
    # under every column and strip node.
    set middle [lindex $channels 1]
    # The input buffer stands in the spine below the pin, which the
    # narrowed outline keeps at the base outline's x, over a partition.
    set input [trunk_buffer ${clock}_input $pin_x $spine_y $root]
    set origin [trunk_buffer ${clock}_root $middle $trunk_y $input]
    set quarters {}
    foreach side {west east} channel [list [lindex $channels 0] [lindex $channels 2]] \
            targets [list [list [lindex $column_x 0] [lindex $column_x 1] $west_x] \
                          [list [lindex $column_x 2] [lindex $column_x 3] $east_x]] {
      set node [trunk_buffer ${clock}_${side} $channel $trunk_y $origin]
      set index 0
      foreach x $targets {
        set offset [expr {round((1 - $index) * 1.5 * $microns)}]
        set branch [trunk_buffer ${clock}_${side}_branch_$index $channel [expr {$trunk_y + $offset}] $node]
        set column [trunk_buffer ${clock}_${side}_node_$index $x $spine_y $branch]
        if {$x == $west_x || $x == $east_x} {
          lappend quarters [list $x $trunk_y [trunk_buffer ${clock}_${side}_node_${index}_north $x $trunk_y $column]]
          lappend quarters [list $x $south_y [trunk_buffer ${clock}_${side}_node_${index}_south $x $south_y $column]]
        } else {
          # The partitions hang on the column node's input, a level ahead
          # of the top's registers, since their own tree is the deeper one
          set ::column_nodes($x) $branch
          lappend quarters [list [expr {$x - $quarter}] $spine_y [trunk_buffer ${clock}_${side}_node_${index}_west [expr {$x - $quarter}] $spine_y $column]]
          lappend quarters [list [expr {$x + $quarter}] $spine_y [trunk_buffer ${clock}_${side}_node_${index}_east [expr {$x + $quarter}] $spine_y $column]]
        }
        incr index
      }
    }
  } else {
    # clk_fab's pin stands over a partition. Its root is in the spine below
    # the pin, with two nodes at the quarters of its registers' span.
    set low  [$core xMax]
    set high [$core xMin]
    dict for {key sinks} $zones {
      foreach sink $sinks {
        set low  [expr {min($low, [lindex $sink 0])}]
        set high [expr {max($high, [lindex $sink 0])}]
      }
    }
    set origin [trunk_buffer ${clock}_root $pin_x $spine_y $root]
    set quarters {}
    foreach side {west east} x [list [expr {$low + ($high - $low) / 4}] [expr {$low + 3 * ($high - $low) / 4}]] {
      lappend quarters [list $x $spine_y [trunk_buffer ${clock}_${side} $x $spine_y $origin]]
    }
  }

  # A tap at the middle of each zone's sinks, on its nearest quarter node.
  # A clk_core tap drives the zone's clock gates and a zone buffer for the
  # ungated registers, so that both see the same depth.
  set index 0
  dict for {key sinks} $zones {
    lassign [medoid $sinks] x y
    set best ""
    foreach node $quarters {
      set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $node 2]] }
    }
    set name ${clock}_tap_$index
    set tap_net [trunk_buffer $name $x $y [lindex $best 1]]
    set direct {}
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      if {[lindex $sink 3]} {
        $iterm connect $tap_net
      } else {
        lappend direct $iterm
      }
    }
    if {$clock eq "clk_core" && [llength $direct]} {
      set zone_inst [odb::dbInst_create $block $zone_cell ${name}_zone]
      $zone_inst setLocation [expr {$x - [$zone_cell getWidth] / 2}] $y
      $zone_inst setPlacementStatus PLACED
      [$zone_inst findITerm A] connect $tap_net
      set zone_net [odb::dbNet_create $block ${name}_zone_clk]
      $zone_net setSigType CLOCK
      [$zone_inst findITerm Y] connect $zone_net
      foreach iterm $direct { $iterm connect $zone_net }
      lappend zone_nets ${name}_zone_clk
    } elseif {[llength $direct]} {
      foreach iterm $direct { $iterm connect $tap_net }
      lappend zone_nets ${name}_clk
    }
    lappend ::clock_zones [list $clock $name [llength $sinks]]
    incr index
  }
  utl::info FLW 941 "$clock: $sink_count clock pins in [dict size $zones] zones; $removed repair buffers taken off."
}

# --------------------------------------------------------------- unused trunk nodes
# A strip node whose strip has no zone of its own (the east strip's
# registers hang on clock gates in the spine) is taken out with its branch.
set pruned 0
for {set found 1} {$found} {} {
  set found 0
  foreach net $::trunk_nets {
    if {[lsearch -exact $::pruned_nets $net] >= 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    lappend ::pruned_nets $net
    odb::dbNet_destroy $net
    incr pruned
    set found 1
  }
}
set kept {}
foreach net $::trunk_nets {
  if {[lsearch -exact $::pruned_nets $net] < 0} { lappend kept $net }
}
set ::trunk_nets $kept

# --------------------------------------------------------------- tree builder nets
# Only the nets below the clock gates and the zone buffers are built
set clock_nets $zone_nets
lappend clock_nets {*}[lsort -unique $gated_nets]
# The tree builder splits its -clk_nets at spaces and looks each name up
# in the database as it stands, brackets escaped.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
utl::info FLW 942 "[llength $::partition_clock_pins] partition clock pins off their nets, [llength $::trunk_nets] trunk nets ($pruned unused taken out), [llength $clock_nets] nets for the tree builder."
