# ==========================================================================
# scan_stitch.tcl  Scan chains of a partition stitched by location
# ==========================================================================
# SDFHx<n> has only QN, so every flop inverts the shifted bit. A chain of
# odd length gets an inverter ahead of its output buffer, which makes each
# chain pass scan_in to scan_out unchanged after as many clocks as it has
# flops.

set block       [ord::get_db_block]
set db          [ord::get_db]
set micron      [$block getDbUnitsPerMicron]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set band        [expr {round(1.08 * $micron)}]
set buffer_cell [$db findMaster BUFx2_ASAP7_75t_L]
set invert_cell [$db findMaster INVx1_ASAP7_75t_L]

# --------------------------------------------------------------- scan flops and their clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is clocked on the falling edge"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: the clock of [$inst getName] reaches no port"
  }
  dict incr roots $root
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                      [[[$inst findITerm CLK] getNet] getName]]
}
if {[dict size $roots] != 1} {
  error "scan_stitch: the flops have [dict size $roots] clock sources ([dict keys $roots]), one expected"
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# --------------------------------------------------------------- order by location
# The flops are cut into upright stripes of equal count, one per chain.
# Each chain climbs the west half of its stripe and comes down the east
# half, so that both of its ends are near the pin edge. Within a half the
# flops of one clock net (the free clock or one gate's output) follow each
# other, snaking across bands of four rows, because a shift path between
# two branches of the tree carries their skew into its hold check.
proc snake {entries band descending} {
  set sums {}
  foreach entry $entries {
    lassign $entry inst x y clock
    dict lappend sums $clock $y
  }
  set ranked {}
  dict for {clock values} $sums {
    lappend ranked [list $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set rank {}
  set index 0
  foreach item [lsort -integer -index 1 $order $ranked] {
    dict set rank [lindex $item 0] $index
    incr index
  }

  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y clock
    set row [expr {$y / $band}]
    set key_x [expr {$row % 2 ? -$x : $x}]
    set key_row [expr {$descending ? -$row : $row}]
    lappend keyed [list [dict get $rank $clock] $key_row $key_x $entry]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  lappend chains [concat [snake $west $band 0] [snake $east $band 1]]
}

# --------------------------------------------------------------- connections
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst name} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

set report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain     [lindex $chains $k]
  set in_port   [$block findBTerm "scan_in\[$k\]"]
  set out_port  [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: scan_in\[$k\] or scan_out\[$k\] is missing"
  }

  # Input buffer at the pin
  lassign [pin_center $in_port] pin_x pin_y
  set in_buffer [odb::dbInst_create $block $buffer_cell scan_in_${k}_buffer]
  place_near $in_buffer $pin_x $pin_y
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  [$in_buffer findITerm A] connect $in_net
  set shifted [odb::dbNet_create $block scan_in_${k}_buffered]
  [$in_buffer findITerm Y] connect $shifted

  # Flops in order
  foreach entry $chain {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $shifted
    set shifted [output_net $inst [$inst getName]_scan]
  }

  # Output through an inverter on odd chains, then a buffer at the pin
  set last [lindex $chain end 0]
  set last_x [[$last getBBox] xMin]
  set last_y [[$last getBBox] yMin]
  set inverted [expr {[llength $chain] % 2}]
  if {$inverted} {
    set inverter [odb::dbInst_create $block $invert_cell scan_out_${k}_invert]
    place_near $inverter $last_x $last_y
    [$inverter findITerm A] connect $shifted
    set shifted [odb::dbNet_create $block scan_out_${k}_inverted]
    [$inverter findITerm Y] connect $shifted
  }
  set out_net [$out_port getNet]
  foreach pin [$out_net getITerms] {
    set tie [$pin getInst]
    $pin disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  lassign [pin_center $out_port] pin_x pin_y
  set out_buffer [odb::dbInst_create $block $buffer_cell scan_out_${k}_buffer]
  place_near $out_buffer $pin_x $pin_y
  [$out_buffer findITerm A] connect $shifted
  [$out_buffer findITerm Y] connect $out_net

  set changes 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[lindex $chain $i 3] ne [lindex $chain [expr {$i - 1}] 3]} {
      incr changes
    }
  }
  lappend report [format "chain %d  flops %4d  first %s  last %s  inverter %-3s  clock changes %d" $k \
                    [llength $chain] [[lindex $chain 0 0] getName] [$last getName] \
                    [expr {$inverted ? "yes" : "no"}] $changes]
}

# --------------------------------------------------------------- trace
# Each chain is followed from its input pin through the scan buffers,
# inverters and flops to its output pin, and every scan flop must be met
# exactly once.
set seen [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
  set target [[$block findBTerm "scan_out\[$k\]"] getNet]
  set count  0
  set parity 0
  while {$net ne $target} {
    set next ""
    foreach pin [$net getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "SI" || ($pin_name eq "A" && [string match scan_* [[$pin getInst] getName]])} {
        if {$next ne ""} {
          error "scan_stitch: chain $k forks at net [$net getName]"
        }
        set next $pin
      }
    }
    if {$next eq ""} {
      error "scan_stitch: chain $k ends at net [$net getName]"
    }
    set inst [$next getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      if {[dict exists $seen [$inst getName]]} {
        error "scan_stitch: [$inst getName] is on two chains"
      }
      dict set seen [$inst getName] $k
      incr count
      set parity [expr {!$parity}]
      set net [[$inst findITerm QN] getNet]
    } else {
      if {[string match INV* $master_name]} {
        set parity [expr {!$parity}]
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$parity} {
    error "scan_stitch: chain $k inverts"
  }
}
if {[dict size $seen] != $flop_count} {
  error "scan_stitch: [dict size $seen] of $flop_count scan flops are on a chain"
}

foreach line $report {
  utl::info FLW 902 $line
}
utl::info FLW 903 "Scan stitch: $flop_count flops on $chain_count chains, clock [dict keys $roots]."
if {[info exists ::env(REPORTS_DIR)]} {
  set channel [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $channel [join $report "\n"]
  close $channel
}
