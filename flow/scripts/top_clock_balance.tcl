# ==========================================================================
# top_clock_balance.tcl  Zones evened out, partition clocks hung on trunk
# ==========================================================================
# Sourced by top_post_cts.tcl with the tree built, the clocks propagated and
# the SDC read. The zones that top_pre_cts.tcl made reach their registers
# at different times, because the tree builder builds each one alone. Each
# zone that is early gets delay buffers ahead of its tap until its mean
# arrival meets the latest zone's as built. Each partition's clock pin then goes on
# the trunk net that reaches it nearest its insertion delay (from its
# slow-corner view) ahead of the registers' mean, through a buffer of its
# own.

# The flow sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global block corner

set block       [ord::get_db_block]
set microns     [$block getDbUnitsPerMicron]
set delay_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set coarse_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set feed_cell   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set corner      slow
set tolerance   8e-12

# --------------------------------------------------------------- procs
# Parasitics for the balance. top_post_cts.tcl global-routes the placed
# tree first and sets ::top_routed_clock, and the balance then reads the
# routed wires: the cells that it adds are routed incrementally before
# each measure. Otherwise it reads the placement estimate.
proc top_estimate {} {
  if {[info exists ::top_routed_clock] && $::top_routed_clock} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Mean clock arrival (seconds) at an instance pin, midway between early and late
proc arrival {iterm} {
  global corner
  set times [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} { return [dict get $corners $corner] }
  }
  return ""
}

# Register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# The top pin that a cell's input descends from through buffers
proc clock_root {output} {
  set inst [$output getInst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

proc zone_mean {tap} {
  set sum 0.0
  set count 0
  foreach iterm [registers_below [[$tap findITerm Y] getNet]] {
    set time [arrival $iterm]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# A cell put between a pin and the net that it was on
proc insert_before {pin master name} {
  global block
  set net [$pin getNet]
  set box [[$pin getInst] getBBox]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $pin disconnect
  $pin connect $new_net
  return $inst
}

# --------------------------------------------------------------- zones
if {![info exists ::clock_zones]} {
  error "top_clock_balance: top_pre_cts.tcl did not run in this session"
}
# Each round adds buffers over a few passes and then legalizes, because
# the detailed placer spreads a new chain and lengthens its wires.
# The flow sources this file twice in one procedure's scope when the tree
# stage ends with the second balance (top_grt_balance.tcl), so the first
# balance's target is cleared here; kept, it held the second balance to
# the placement estimate's 680 ps, and the zones stayed 670 to 1,031 ps
# apart (runs/mvm_top_base_route.rst 6.13).
unset -nocomplain target_of
set added 0
for {set round 0} {$round < 4} {incr round} {
  for {set pass 0} {$pass < 2} {incr pass} {
    top_estimate
    sta::worst_slack_cmd max
    set means [dict create]
    set latest [dict create]
    foreach zone $::clock_zones {
      lassign $zone clock name
      set mean [zone_mean [$block findInst $name]]
      if {$mean eq ""} continue
      dict set means $name [list $clock $mean]
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
    # The target is the latest zone as the tree builder left it, so that
    # a zone that the placer slows down does not raise it.
    if {![info exists target_of]} {
      set target_of $latest
    }
    set changed 0
    dict for {name entry} $means {
      lassign $entry clock mean
      set short [expr {[dict get $target_of $clock] - $mean}]
      if {$short < $tolerance} continue

      # A hold buffer HB4 gives about 100 ps, a BUFx2 about 20 ps before
      # legalization. Few cells keep the chain short, which the placer
      # would otherwise spread and slow down, and a pass adds a little over
      # half of what is missing.
      set coarse [expr {int($short / 100e-12 * 0.6)}]
      set fine   [expr {$coarse ? 0 : max(1, int($short / 20e-12 * 0.6))}]
      set pin [[$block findInst $name] findITerm A]
      for {set i 0} {$i < $coarse + $fine} {incr i} {
        set cell [expr {$i < $coarse ? $coarse_cell : $delay_cell}]
        set pin [[insert_before $pin $cell ${name}_delay_$added] findITerm A]
        incr added
      }
      set changed 1
    }
    if {!$changed} break
  }
  detailed_placement
}
top_estimate
sta::worst_slack_cmd max
dict for {name entry} $means {
  lassign $entry clock mean
  utl::info FLW 943 [format "%s %s: registers' mean arrival %.1f ps" $clock $name [expr {$mean * 1e12}]]
}
utl::info FLW 944 "$added delay buffers ahead of the zones."

# --------------------------------------------------------------- partitions
# Insertion delay from the slow view, midway between its shortest and
# longest clock path
# top_grt_balance.tcl names the final views' folder in ::top_balance_views.
set views_dir [expr {[info exists ::top_balance_views] ? $::top_balance_views : $::env(PARTITION_VIEWS)}]
set view [open [file join $views_dir mvm_partition_slow.lib]]
set text [read $view]
close $view
set paths {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "top_clock_balance: no ${kind}_clock_tree_path in the partition's slow view"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0 * 1e-12}]
top_estimate
sta::worst_slack_cmd max
set mean [expr {[mean_clock_arrival clk_core $corner] * 1e-12}]
set target [expr {$mean - $insertion}]

# Every net of the clk_core tree above the registers, driven by a buffer,
# is a place to hang a partition on
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *_delay_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    if {[clock_root $iterm] eq "clk_core"} { lappend candidates [list $net $iterm] }
  }
}
foreach entry $::partition_clock_pins {
  lassign $entry pin root
  if {$root ne "clk_core"} {
    error "top_clock_balance: [[$pin getInst] getName] was clocked from $root"
  }
  set box [$pin getBBox]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver
    set time [arrival $driver]
    if {$time eq ""} continue
    set place [[$driver getInst] getBBox]
    set distance [expr {(abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])) / double($microns)}]
    # A feed buffer takes about 40 ps. The nearest net that is early
    # enough wins, since delay buffers make up the rest, and a net that
    # is late costs ten times its lateness.
    set late [expr {max(0.0, $time + 40e-12 - $target)}]
    set cost [expr {$distance * 1e-12 + 10 * $late}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver]
    }
  }
  lassign $best cost net driver
  set name [string map {\\ {}} [[$pin getInst] getName]]_clock_feed
  set feed [odb::dbInst_create $block $feed_cell $name]
  set place [[$driver getInst] getBBox]
  $feed setLocation [$place xMin] [$place yMin]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block ${name}_clk]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  $pin connect $feed_net
}

# Delay buffers ahead of each feed until its partition is on time
for {set pass 0} {$pass < 6} {incr pass} {
  top_estimate
  sta::worst_slack_cmd max
  set changed 0
  foreach entry $::partition_clock_pins {
    set pin [lindex $entry 0]
    set short [expr {$target - [arrival $pin]}]
    if {$short < $tolerance} continue
    set feed [$block findInst "[string map {\\ {}} [[$pin getInst] getName]]_clock_feed"]
    set input [$feed findITerm A]
    for {set i 0} {$i < max(1, int($short / 20e-12 * 0.9))} {incr i} {
      set input [[insert_before $input $delay_cell [$feed getName]_delay_$added] findITerm A]
      incr added
    }
    set changed 1
  }
  if {!$changed} break
}
sta::worst_slack_cmd max
foreach entry $::partition_clock_pins {
  set pin [lindex $entry 0]
  set time [arrival $pin]
  if {$time eq ""} {
    error "top_clock_balance: no clock arrives at [[$pin getInst] getName]"
  }
  utl::info FLW 945 [format "%s clock at %.1f ps, target %.1f ps (registers' mean %.1f, insertion %.1f)" \
    [[$pin getInst] getName] [expr {$time * 1e12}] [expr {$target * 1e12}] \
    [expr {$mean * 1e12}] [expr {$insertion * 1e12}]]
}
utl::info FLW 946 "$added delay buffers on the clock in all."
