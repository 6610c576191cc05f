# ==========================================================================
# top_scan_stitch.tcl  Top scan chains stitched by location and clock
# ==========================================================================
# TOP_SCAN_CHAINS lists clock:first_port:chains for each clock. The flops
# of each clock are cut into sectors of equal count around that clock's
# scan pins, and each chain runs out through one half of its sector and
# back through the other, so that both its ends are near its pins. SDFHx<n>
# has only QN, so a chain of odd length gets an inverter at its end. The
# chain end replaces the tie of its scan_out port and is ANDed with scan_en,
# which holds scan_out low outside shift.

set block   [ord::get_db_block]
set db      [ord::get_db]
set microns [$block getDbUnitsPerMicron]

set buffer_cell [$db findMaster BUFx2_ASAP7_75t_L]
set invert_cell [$db findMaster INVx1_ASAP7_75t_L]
set and_cell    [$db findMaster AND2x2_ASAP7_75t_L]

# --------------------------------------------------------------- procs
# The top pin that a clock pin descends from, through buffers, inverters
# and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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

# 1 if the flop's D pin is reached from a flop off the chains (the reset
# synchronizers) through at most depth gates
proc fed_off_chain {inst depth} {
  set net [[$inst findITerm D] getNet]
  set nets [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        set name [[$driver getMaster] getName]
        if {[regexp {^(DFF|ASYNC)} $name]} { return 1 }
        if {[string match SDF* $name] || [[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Flops in order along one half of a sector: by clock net, the nets taken
# in order of their mean distance, then by distance from the pins. A shift
# path between two branches of the tree carries their skew into its hold
# check, so each branch stays together.
proc along {entries descending} {
  set sums {}
  foreach entry $entries {
    lassign $entry inst angle distance clock
    dict lappend sums $clock $distance
  }
  set rank {}
  set ranked {}
  dict for {clock values} $sums {
    lappend ranked [list $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }
  set index 0
  foreach item [lsort -real -index 1 [expr {$descending ? "-decreasing" : "-increasing"}] $ranked] {
    dict set rank [lindex $item 0] $index
    incr index
  }
  set keyed {}
  foreach entry $entries {
    set distance [lindex $entry 2]
    lappend keyed [list [dict get $rank [lindex $entry 3]] [expr {$descending ? -$distance : $distance}] $entry]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# --------------------------------------------------------------- flops by clock
set domains [dict create]
foreach item $::env(TOP_SCAN_CHAINS) {
  lassign [split $item :] clock first count
  dict set domains $clock [list $first $count]
}

set flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDF* $master_name]} {
    if {![string match SDFH* $master_name]} {
      error "top_scan_stitch: [$inst getName] ($master_name) is clocked on the falling edge"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "top_scan_stitch: [$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend flops $root $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend plain $inst
  }
}

# Only the reset synchronizers stay off the chains
foreach inst $plain {
  if {![string match u_*_reset_sync.* [$inst getName]]} {
    error "top_scan_stitch: [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}

# --------------------------------------------------------------- chains
set report {}
set stitched 0
set chain_cells [dict create]
dict for {clock setting} $domains {
  lassign $setting first count
  if {![dict exists $flops $clock]} {
    error "top_scan_stitch: no scan flops on $clock"
  }
  set members [dict get $flops $clock]
  if {[llength $members] < 2 * $count} {
    error "top_scan_stitch: [llength $members] flops on $clock for $count chains"
  }

  # Centre of the clock's scan pins
  set sum_x 0
  set sum_y 0
  for {set k $first} {$k < $first + $count} {incr k} {
    foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "top_scan_stitch: $name is missing or not placed"
      }
      lassign [pin_center $bterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set origin_x [expr {$sum_x / (2.0 * $count)}]
  set origin_y [expr {$sum_y / (2.0 * $count)}]

  set entries {}
  foreach inst $members {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $origin_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $origin_y}]
    lappend entries [list $inst [expr {atan2($dy, $dx)}] [expr {abs($dx) + abs($dy)}] \
                       [[[$inst findITerm CLK] getNet] getName]]
  }
  set entries [lsort -real -index 1 $entries]

  set start 0
  set total [llength $entries]
  for {set c 0} {$c < $count} {incr c} {
    set length [expr {$total / $count + ($c < $total % $count ? 1 : 0)}]
    set sector [lrange $entries $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set chain [concat [along [lrange $sector 0 [expr {$half - 1}]] 0] [along [lrange $sector $half end] 1]]

    # A flop that samples a synchronizer's output neither starts nor ends
    # a chain, so that no shift path meets the synchronizer at a pin.
    foreach end {0 end} {
      if {[fed_off_chain [lindex $chain $end 0] 2]} {
        set entry [lindex $chain $end]
        set chain [lreplace $chain $end $end]
        set chain [linsert $chain [expr {[llength $chain] / 2}] $entry]
      }
    }

    set k [expr {$first + $c}]
    set in_port  [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]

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
    dict set chain_cells [$in_buffer getName] 1

    # Flops in order
    foreach entry $chain {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $shifted
      set shifted [output_net $inst [$inst getName]_scan]
    }

    # Inverter on odd chains, then the gate with scan_en
    set last [lindex $chain end 0]
    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
      set inverter [odb::dbInst_create $block $invert_cell scan_out_${k}_invert]
      place_near $inverter [[$last getBBox] xMin] [[$last getBBox] yMin]
      [$inverter findITerm A] connect $shifted
      set shifted [odb::dbNet_create $block scan_out_${k}_inverted]
      [$inverter findITerm Y] connect $shifted
      dict set chain_cells [$inverter getName] 1
    }
    lassign [pin_center $out_port] pin_x pin_y
    set gate [odb::dbInst_create $block $and_cell scan_out_${k}_gate]
    place_near $gate $pin_x $pin_y
    [$gate findITerm A] connect $shifted
    [$gate findITerm B] connect [[$last findITerm SE] getNet]
    set shifted [odb::dbNet_create $block scan_out_${k}_gated]
    [$gate findITerm Y] connect $shifted
    dict set chain_cells [$gate getName] 1

    # The tie that the port had is replaced, keeping its port buffer
    set out_net [$out_port getNet]
    set driver ""
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} {
      error "top_scan_stitch: scan_out\[$k\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength [$out_net getBTerms]] == 1} {
      set tied_pin [$driver_inst findITerm A]
      set out_buffer $driver_inst
    } else {
      $out_port disconnect
      set out_net [odb::dbNet_create $block scan_out_${k}_port]
      $out_port connect $out_net
      set out_buffer [odb::dbInst_create $block $buffer_cell scan_out_${k}_buffer]
      [$out_buffer findITerm Y] connect $out_net
      set tied_pin [$out_buffer findITerm A]
    }
    set tie_net [$tied_pin getNet]
    if {$tie_net ne "NULL"} {
      set tie ""
      foreach pin [$tie_net getITerms] {
        if {[$pin isOutputSignal]} { set tie [$pin getInst] }
      }
      if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "top_scan_stitch: scan_out\[$k\] is not tied low"
      }
      $tied_pin disconnect
      if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $tied_pin connect $shifted
    place_near $out_buffer $pin_x $pin_y
    dict set chain_cells [$out_buffer getName] 1

    set changes 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[lindex $chain $i 3] ne [lindex $chain [expr {$i - 1}] 3]} { incr changes }
    }
    lappend report [format "chain %d  %-8s  flops %4d  first %s  last %s  inverter %-3s  clock changes %d" \
                      $k $clock [llength $chain] [[lindex $chain 0 0] getName] [$last getName] \
                      [expr {$inverted ? "yes" : "no"}] $changes]
    incr stitched [llength $chain]
  }
}

# --------------------------------------------------------------- trace
# Each chain is followed from its input pin to its output pin. Every scan
# flop must be met exactly once, on a chain of its own clock, and every
# chain must pass its input unchanged.
set seen [dict create]
dict for {clock setting} $domains {
  lassign $setting first count
  for {set k $first} {$k < $first + $count} {incr k} {
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set target [[$block findBTerm "scan_out\[$k\]"] getNet]
    set parity 0
    while {$net ne $target} {
      set next ""
      foreach pin [$net getITerms] {
        set pin_name [[$pin getMTerm] getName]
        set owner [[$pin getInst] getName]
        if {$pin_name eq "SI" || ($pin_name eq "A" && [dict exists $chain_cells $owner])} {
          if {$next ne ""} {
            error "top_scan_stitch: chain $k forks at net [$net getName]"
          }
          set next $pin
        }
      }
      if {$next eq ""} {
        error "top_scan_stitch: chain $k ends at net [$net getName]"
      }
      set inst [$next getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[dict exists $seen [$inst getName]]} {
          error "top_scan_stitch: [$inst getName] is on two chains"
        }
        if {[clock_root [$inst findITerm CLK]] ne $clock} {
          error "top_scan_stitch: [$inst getName] on chain $k is not clocked by $clock"
        }
        dict set seen [$inst getName] $k
        set parity [expr {!$parity}]
        set net [[$inst findITerm QN] getNet]
      } else {
        if {[string match INV* [[$inst getMaster] getName]]} {
          set parity [expr {!$parity}]
        }
        set net [[$inst findITerm Y] getNet]
      }
    }
    if {$parity} {
      error "top_scan_stitch: chain $k inverts"
    }
  }
}
if {[dict size $seen] != $stitched} {
  error "top_scan_stitch: [dict size $seen] of $stitched scan flops are on a chain"
}

foreach line $report {
  utl::info FLW 932 $line
}
utl::info FLW 933 "Top scan stitch: $stitched flops on [llength $report] chains, [llength $plain] synchronizer flops off the chains."
if {[info exists ::env(REPORTS_DIR)]} {
  set channel [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $channel [join $report "\n"]
  close $channel
}
