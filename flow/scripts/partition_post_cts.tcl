# ==========================================================================
# partition_post_cts.tcl  Memory clocks, port budgets and timing repair
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------- memory clocks
# Each memory gets a leaf buffer of its own, fed from the net that feeds the
# nearest register leaf buffer of the pin's former tree, so that the memory
# shares the latency of the ungated registers around it. The clock pins sit
# at the north end of each macro's pin edge. Hung directly on a register
# leaf, the bank clock took a 70 um wire with 191 ps of slew and missed hold
# by 161 ps at global route.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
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
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend leaves [list [$driver getInst] [tree_root $net] [$box xMin] [$box yMin]]
}

# Nearest row point straight above or below a pin, for the new buffer's
# first place. Nearer points beside an outer bank lie across the inner bank,
# which the wire could only pass round.
proc nearest_row_point {block x y} {
  set micron [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $micron)}]
    if {abs($px - $x) > 4 * $micron} {
      continue
    }
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "partition_post_cts: no row straight above or below ($x, $y)"
  }
  return [lrange $best 1 2]
}

set memory_pins [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry pin root
  dict lappend memory_pins [[$pin getInst] getName] $entry
}

dict for {memory entries} $memory_pins {
  lassign [lindex $entries 0] pin root
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "partition_post_cts: no leaf of $root for $memory"
  }

  set feed   [[$best findITerm A] getNet]
  set index  [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [nearest_row_point $block [$box xMin] [$box yMin]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 921 [format "%s clocked by %s from %s, first placed %.1f um from its pin" $memory \
    [$buffer getName] [$feed getName] [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
global_connect

# --------------------------------------------------------------- port budgets
# The SDC measures the mean clock arrival once the tree is built, so it is
# read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------- timing repair
# Every shift path and every memory input needs hold buffers, more than
# the stock limit of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
