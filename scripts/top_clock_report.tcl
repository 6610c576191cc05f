# ==========================================================================
# top_clock_report.tcl  Top clock latency and skew by group and corner
# ==========================================================================
# Run through the flow's environment (make run), with
#   CLOCK_DESIGN  database in RESULTS_DIR (4_cts.odb, 5_1_grt.odb, 6_final.odb)
#   CLOCK_SDC     SDC in RESULTS_DIR
#   CLOCK_WIRES   placement, global_routing, or a SPEF file for both corners
#   CLOCK_VIEWS   folder of the partition's timing views (insertion delay)
# A partition's registers are taken at its pin's arrival plus its view's
# insertion delay at the same corner. Exits 1 if a figure cannot be read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DESIGN) $::env(CLOCK_SDC)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# --------------------------------------------------------------- parasitics
set wires $::env(CLOCK_WIRES)
switch -- $wires {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $wires]} {
      error "top_clock_report: no SPEF at $wires"
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $wires
    }
  }
}
sta::worst_slack_cmd max

# --------------------------------------------------------------- partition insertion
set corners {slow fast}
set insertion [dict create]
foreach corner $corners {
  set view [file join $::env(CLOCK_VIEWS) mvm_partition_${corner}.lib]
  if {![file exists $view]} {
    error "top_clock_report: no view at $view"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "top_clock_report: no ${kind}_clock_tree_path in $view"
    }
    lappend paths $value
  }
  dict set insertion $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# --------------------------------------------------------------- groups
set block   [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set west_edge [tcl::mathfunc::min {*}$columns]
set east_edge [tcl::mathfunc::max {*}$columns]

proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock by_corner} $times {
    if {[dict exists $by_corner $corner]} {
      return [list $clock [expr {[dict get $by_corner $corner] * 1e12}]]
    }
  }
  return ""
}

set figures [dict create]
set names   [dict create]
set unread 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $west_edge} {
    set place west
  } elseif {$x > $east_edge} {
    set place east
  } else {
    set place spine
  }
  # Gated where a clock gate stands on the way up through the tree's
  # buffers and delay cells
  set kind ungated
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set kind gated
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach corner $corners {
    set found [arrival_ps $pin $corner]
    if {$found eq ""} {
      incr unread
      continue
    }
    lassign $found clock time
    dict lappend figures [list $clock $corner] "$place $kind" $time
    dict lappend names [list $clock $corner] [list $time [get_full_name $pin]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  foreach corner $corners {
    set found [arrival_ps $pin $corner]
    if {$found eq ""} {
      puts "top_clock_report: no clock at [$inst getName]/clk"
      incr unread
      continue
    }
    lassign $found clock time
    dict lappend figures [list $clock $corner] partition [expr {$time + [dict get $insertion $corner]}]
  }
}
if {$unread} {
  puts "top_clock_report: $unread register clock pins without an arrival"
  exit 1
}

# --------------------------------------------------------------- report
puts [format "%-8s %-6s %-16s %6s %8s %8s %8s %8s" clock corner group count min mean max spread]
foreach key [lsort [dict keys $figures]] {
  lassign $key clock corner
  set groups [dict create]
  set all {}
  foreach {group time} [dict get $figures $key] {
    dict lappend groups $group $time
    lappend all $time
  }
  dict set groups all $all
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-8s %-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group \
      [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

# The earliest and latest registers of each clock, CLOCK_LIST of each
if {[info exists ::env(CLOCK_LIST)] && $::env(CLOCK_LIST) > 0} {
  foreach key [lsort [dict keys $names]] {
    set sorted [lsort -real -index 0 [dict get $names $key]]
    foreach entry [concat [lrange $sorted 0 [expr {$::env(CLOCK_LIST) - 1}]] [lrange $sorted end-[expr {$::env(CLOCK_LIST) - 1}] end]] {
      puts [format "%-8s %-6s %8.1f %s" {*}$key {*}$entry]
    }
  }
}
