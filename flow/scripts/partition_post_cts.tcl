# ==========================================================================
# partition_post_cts.tcl  Memory clocks, port budgets and timing repair
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------- memory clocks
# Each memory clock pin goes onto the leaf net nearest to it whose buffer
# descends from the pin's former net through clock buffers alone, so that
# the memory shares the latency of the ungated registers around it.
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
  lappend leaves [list $net [tree_root $net] [$box xMin] [$box yMin]]
}

foreach entry $::memory_clock_pins {
  lassign $entry pin root
  set box  [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "partition_post_cts: no leaf of $root for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  $pin connect $best
  utl::info FLW 921 [format "%s/%s on %s, %.1f um from its buffer" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
