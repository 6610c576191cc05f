# ==========================================================================
# top_clock_balance.tcl  Zones evened out, partition clocks hung on trunk
# ==========================================================================
# Sourced by top_post_cts.tcl with the tree built, the clocks propagated and
# the SDC read. The zones that top_pre_cts.tcl made reach their registers
# at different times, because the tree builder builds each one alone. Each
# zone that is early gets delay buffers ahead of its tap until its mean
# arrival meets the latest zone's as built. Each partition's clock pin then
# goes on its column's trunk node through a buffer of its own and delay
# buffers, so that it is clocked its insertion delay ahead of the
# registers' mean. Zones and partitions are judged at the slow and the fast
# corner: the delay added is the mean of the two corners' shortfalls, which
# keeps the larger of the two errors least.

# The flow sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global block corner corners

set block       [ord::get_db_block]
set microns     [$block getDbUnitsPerMicron]
set delay_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set coarse_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set feed_cell   [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set corner      slow
set corners     {slow fast}
set tolerance   8e-12

# --------------------------------------------------------------- procs
# Parasitics for the balance. top_post_cts.tcl global-routes the placed
# tree first and sets ::top_routed_clock, and the balance then reads the
# routed wires: the cells that it adds are routed incrementally before
# each measure. Otherwise it reads the placement estimate.
proc top_estimate {} {
  if {[info exists ::top_routed_clock] && $::top_routed_clock} {
    # An estimate only: the routing stage routes the whole design again,
    # and a few overflows left by the added cells must not stop the stage
    global_route -end_incremental -allow_congestion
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
proc arrival {iterm {at ""}} {
  global corner
  if {$at ne ""} { set corner_name $at } else { set corner_name $corner }
  set times [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner_name]} { return [dict get $corners $corner_name] }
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
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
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

proc zone_mean {tap {at ""}} {
  set sum 0.0
  set count 0
  foreach iterm [registers_below [[$tap findITerm Y] getNet]] {
    set time [arrival $iterm $at]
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

# --------------------------------------------------------------- branches of a zone
if {![info exists ::clock_zones]} {
  error "top_clock_balance: top_pre_cts.tcl did not run in this session"
}
# A tap drives its zone's clock gates and the zone buffer of its ungated
# registers. A gate and the tree below it take longer than the buffer and
# its few registers (about 100 ps at SS and 50 ps at FF in the plan's
# review), and delay ahead of the tap cannot part them, so each branch
# that is early gets delay buffers ahead of it until its registers' mean
# meets the zone's latest branch.
proc branch_mean {iterm at} {
  set sum 0.0
  set count 0
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach register [registers_below [$output getNet]] {
      set time [arrival $register $at]
      if {$time ne ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set branch_added 0
for {set round 0} {$round < 3} {incr round} {
  top_estimate
  sta::worst_slack_cmd max
  set changed 0
  foreach zone $::clock_zones {
    set tap [$block findInst [lindex $zone 1]]
    set branches {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set mean {}
      foreach at $corners {
        set value [branch_mean $iterm $at]
        if {$value eq ""} break
        lappend mean $value
      }
      if {[llength $mean] == [llength $corners]} { lappend branches [list $iterm $mean] }
    }
    if {[llength $branches] < 2} continue
    set latest {}
    foreach at $corners {
      set index [lsearch $corners $at]
      set value 0.0
      foreach branch $branches {
        set value [expr {max($value, [lindex $branch 1 $index])}]
      }
      lappend latest $value
    }
    foreach branch $branches {
      lassign $branch iterm mean
      set short 0.0
      foreach target $latest value $mean {
        set short [expr {$short + ($target - $value) / [llength $corners]}]
      }
      if {$short < $tolerance} continue
      set coarse [expr {int($short / 100e-12 * 0.6)}]
      set fine   [expr {$coarse ? 0 : max(1, int($short / 20e-12 * 0.6))}]
      set pin $iterm
      for {set i 0} {$i < $coarse + $fine} {incr i} {
        set cell [expr {$i < $coarse ? $coarse_cell : $delay_cell}]
        set pin [[insert_before $pin $cell [lindex $zone 1]_branch_delay_$branch_added] findITerm A]
        incr branch_added
      }
      set changed 1
    }
  }
  detailed_placement
  if {!$changed} break
}
utl::info FLW 947 "$branch_added delay buffers ahead of the zones' branches."

# --------------------------------------------------------------- zones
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
      set mean {}
      foreach at $corners {
        set value [zone_mean [$block findInst $name] $at]
        if {$value eq ""} break
        lappend mean $value
        if {![dict exists $latest $clock $at] || $value > [dict get $latest $clock $at]} {
          dict set latest $clock $at $value
        }
      }
      if {[llength $mean] != [llength $corners]} continue
      dict set means $name [list $clock $mean]
    }
    # The target is the latest zone as the tree builder left it, so that
    # a zone that the placer slows down does not raise it.
    if {![info exists target_of]} {
      set target_of $latest
    }
    set changed 0
    dict for {name entry} $means {
      lassign $entry clock mean
      set short 0.0
      foreach at $corners value $mean {
        set short [expr {$short + ([dict get $target_of $clock $at] - $value) / [llength $corners]}]
      }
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
  utl::info FLW 943 [format "%s %s: registers' mean arrival %.1f ps slow, %.1f ps fast" $clock $name \
    [expr {[lindex $mean 0] * 1e12}] [expr {[lindex $mean 1] * 1e12}]]
}
utl::info FLW 944 "$added delay buffers ahead of the zones."

# --------------------------------------------------------------- partitions
# Insertion delay from the slow and fast views, midway between the shortest
# and longest clock path.
# top_grt_balance.tcl names the final views' folder in ::top_balance_views.
set views_dir [expr {[info exists ::top_balance_views] ? $::top_balance_views : $::env(PARTITION_VIEWS)}]
top_estimate
sta::worst_slack_cmd max
set insertion [dict create]
set target [dict create]
set mean [dict create]
foreach at $corners {
  set view [open [file join $views_dir mvm_partition_${at}.lib]]
  set text [read $view]
  close $view
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "top_clock_balance: no ${kind}_clock_tree_path in the partition's $at view"
    }
    lappend paths $value
  }
  dict set insertion $at [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0 * 1e-12}]
  dict set mean $at [expr {[mean_clock_arrival clk_core $at] * 1e-12}]
  dict set target $at [expr {[dict get $mean $at] - [dict get $insertion $at]}]
}

# Every net of the clk_core tree above the registers, driven by a buffer,
# is a place to hang a partition on. Where top_pre_cts.tcl built column
# nodes, a partition hangs on its own column's node.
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
  if {[array exists ::column_nodes]} {
    foreach x [array names ::column_nodes] {
      set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set net $::column_nodes($x)
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set best [list $distance $net $driver]
      }
    }
  } else {
    foreach candidate $candidates {
      lassign $candidate net driver
      set time [arrival $driver]
      if {$time eq ""} continue
      set place [[$driver getInst] getBBox]
      set distance [expr {(abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])) / double($microns)}]
      # A feed buffer takes about 40 ps. The nearest net that is early
      # enough wins, since delay buffers make up the rest, and a net that
      # is late costs ten times its lateness.
      set late [expr {max(0.0, $time + 40e-12 - [dict get $target slow])}]
      set cost [expr {$distance * 1e-12 + 10 * $late}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $driver]
      }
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
    set short 0.0
    foreach at $corners {
      set short [expr {$short + ([dict get $target $at] - [arrival $pin $at]) / [llength $corners]}]
    }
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
  foreach at $corners {
    utl::info FLW 945 [format "%s clock at %.1f ps %s, target %.1f ps (registers' mean %.1f, insertion %.1f)" \
      [[$pin getInst] getName] [expr {[arrival $pin $at] * 1e12}] $at [expr {[dict get $target $at] * 1e12}] \
      [expr {[dict get $mean $at] * 1e12}] [expr {[dict get $insertion $at] * 1e12}]]
  }
}

# --------------------------------------------------------------- zones up to the partitions
# The partitions' own tree scales less from SS to FF than the top's levels
# (295 ps to 206 ps against 615 ps to 377 ps on the final views), and a
# partition already hung on its column node's input can come out late at
# both corners, which its feed's delay cells cannot undo. Every clk_core
# zone then takes the partitions' mean lateness over the two corners.
for {set pass 0} {$pass < 6} {incr pass} {
  top_estimate
  sta::worst_slack_cmd max
  set late 0.0
  foreach at $corners {
    set top_mean [expr {[mean_clock_arrival clk_core $at] * 1e-12}]
    set sum 0.0
    foreach entry $::partition_clock_pins {
      set sum [expr {$sum + [arrival [lindex $entry 0] $at] + [dict get $insertion $at]}]
    }
    set late [expr {$late + ($sum / [llength $::partition_clock_pins] - $top_mean) / [llength $corners]}]
  }
  utl::info FLW 948 [format "partitions' registers %.1f ps after the top's mean, over both corners" [expr {$late * 1e12}]]
  if {$late < $tolerance} break
  set coarse [expr {int($late / 100e-12 * 0.8)}]
  set fine   [expr {$coarse ? 0 : max(1, int($late / 20e-12 * 0.8))}]
  foreach zone $::clock_zones {
    lassign $zone clock name
    if {$clock ne "clk_core"} continue
    set pin [[$block findInst $name] findITerm A]
    for {set i 0} {$i < $coarse + $fine} {incr i} {
      set cell [expr {$i < $coarse ? $coarse_cell : $delay_cell}]
      set pin [[insert_before $pin $cell ${name}_delay_$added] findITerm A]
      incr added
    }
  }
  detailed_placement
}
utl::info FLW 946 "$added delay buffers on the clock in all."
