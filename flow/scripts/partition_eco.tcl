# ==========================================================================
# partition_eco.tcl  Hold buffers taken off setup misses of the routed partition
# ==========================================================================
# Sourced by post_detail_route.tcl (ECO_AFTER_ROUTE = 1) with the routed
# design loaded, in the detailed-routing session, or as PRE_DETAIL_ROUTE_TCL
# before detailed routing (ECO_AFTER_ROUTE = 0). The hold repair at global
# routing can leave an input path with more hold buffers than it needs:
# the base layout of commit b585a7b missed setup by 5.2 ps at SS on
# req_data[9] and req_data[10] at sign-off, each with six hold buffers,
# while their hold slack at FF was +115 ps
# (runs/mvm_partition_base_route.rst 13, 14).
#
# The global routes are loaded from the database's guides
# (global_route -start_incremental). On the extracted wires (after
# detailed routing) or on the global routes' parasitics (before it), for
# each endpoint whose setup slack at the slow corner is below
# ECO_SETUP_MARGIN, the hold buffers of its worst path are taken off, the
# slowest first, until the path has gained that margin, as long as the
# hold slack through each buffer taken stays at ECO_HOLD_MARGIN or more at
# both corners after all the buffers taken on that path (their delays are
# summed on the hold path through each). Only a buffer whose output and
# every later stage of the path drive one load is taken, so that no other
# endpoint loses hold. Incremental global routing routes the merged nets.
# After detailed routing, their wires are then taken off and detailed
# routing runs again in the same session; before it, detailed routing
# follows as usual. On b585a7b's guides the global routes read -6.0 ps of
# setup on req_data[9] and the extracted wires -5.3 ps (sign-off: -5.2
# ps), and +117.8 ps of hold at FF (sign-off: +115.0 ps); the placement
# estimate read +83.0 ps of setup, and a fresh global route +9.0 ps.
# Nothing changes when no endpoint is below the margin.
#
# Detailed routing of the routed design in a session of its own, with
# three changed nets, read 897,000 violations at 30% of its first
# iteration, as if every net were routed again over its own wires
# (runs/mvm_partition_base_route.rst 14), so the ECO after detailed routing
# runs in the routing session.

set eco_block         [ord::get_db_block]
set eco_setup_margin  [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20.0}]
set eco_hold_margin   [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 30.0}]
set eco_max_endpoints 200

proc eco_escape {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Text of a report_checks call
proc eco_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# Endpoints below a slack, as a list of {pin slack}, from -format end
proc eco_endpoints {corner margin count} {
  set text [eco_report -path_delay max -corner $corner -slack_max $margin \
              -group_path_count $count -endpoint_path_count 1 -format end -digits 4]
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)\s*$} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    } elseif {[regexp {^\s*$|^Endpoint|^-+$|^max_delay/setup group|^Delay\s|^\s+Required|^No paths found\.$} $line]} {
      continue
    } else {
      error "partition_eco: unparsed line in the endpoint report: $line"
    }
  }
  return $ends
}

# One path of a full report: dict with slack and the data path's stages
# as a list of {instance master delay}
proc eco_path {args} {
  set text [eco_report {*}$args -format full -digits 4]
  set stages {}
  set slack ""
  set data 1
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+) \((\S+)\)\s*$} $line -> delay time inst pin master]} {
      if {$data} { lappend stages [list $inst $master $delay] }
    } elseif {$data && [regexp {data arrival time} $line]} {
      # The last line before the arrival is the endpoint's own pin
      set stages [lrange $stages 0 end-1]
      set data 0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "partition_eco: no slack in the report of report_checks $args"
  }
  return [dict create slack $slack stages $stages]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Whether the stage at index i and every later stage drive one load
proc eco_single_chain {block stages i} {
  for {set k $i} {$k < [llength $stages]} {incr k} {
    set inst [$block findInst [lindex $stages $k 0]]
    if {$inst eq "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [eco_loads $net] != 1} { return 0 }
      }
    }
  }
  return 1
}

# Delay of an instance on a path, or "" when it is not on it
proc eco_stage_delay {path name} {
  foreach stage [dict get $path stages] {
    if {[lindex $stage 0] eq $name} { return [lindex $stage 2] }
  }
  return ""
}

# --------------------------------------------------------------- estimate
# Before detailed routing the global routes' parasitics, after it the
# extracted wires'. The routing stage clears PRE_GLOBAL_ROUTE_TCL, so the
# configuration passes it as ECO_ROUTE_PRE_TCL.
set eco_routed [expr {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE)}]
source $::env(ECO_ROUTE_PRE_TCL)
global_route -start_incremental
set_propagated_clock [all_clocks]
if {$eco_routed} {
  # Extracted in a process of its own, so that the routed wires stay
  # (eco_extract.tcl)
  source [file join $::env(FLOW_SCRIPTS) eco_extract.tcl]
  set eco_spef $::env(RESULTS_DIR)/partition_eco.spef
  eco_extract $eco_spef
  file delete $eco_spef
} else {
  estimate_parasitics -global_routing
}

set eco_ends [eco_endpoints slow $eco_setup_margin $eco_max_endpoints]
utl::info FLW 960 "partition_eco: [llength $eco_ends] endpoints below $eco_setup_margin ps of setup slack at the slow corner ([expr {$eco_routed ? "extracted wires" : "global routes"}])"

# --------------------------------------------------------------- choice
set eco_taken {}
set eco_short {}
foreach end $eco_ends {
  lassign $end pin slack
  set to [get_pins [eco_escape $pin]]
  set setup [eco_path -path_delay max -corner slow -to $to]
  set stages [dict get $setup stages]
  set need [expr {$eco_setup_margin - [dict get $setup slack]}]
  set candidates {}
  for {set i 0} {$i < [llength $stages]} {incr i} {
    lassign [lindex $stages $i] name master delay
    if {[regexp {^hold\d+$} $name] && [string match BUF* $master] && [lsearch $eco_taken $name] < 0 \
          && [eco_single_chain $eco_block $stages $i]} {
      lappend candidates [list $name $delay]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set gain 0.0
  set chosen {}
  set loss [dict create fast 0.0 slow 0.0]
  set floor [dict create fast 1e9 slow 1e9]
  foreach candidate $candidates {
    if {$gain >= $need} break
    lassign $candidate name delay
    set ok 1
    set trial [dict create]
    foreach corner {fast slow} {
      set hold [eco_path -path_delay min -corner $corner -through [get_pins [eco_escape $name]/Y] -to $to]
      set d [eco_stage_delay $hold $name]
      if {$d eq ""} { set ok 0; break }
      set f [expr {min([dict get $floor $corner], [dict get $hold slack])}]
      set l [expr {[dict get $loss $corner] + $d}]
      if {$f - $l < $eco_hold_margin} { set ok 0; break }
      dict set trial $corner [list $f $l]
    }
    if {!$ok} continue
    foreach corner {fast slow} {
      lassign [dict get $trial $corner] f l
      dict set floor $corner $f
      dict set loss $corner $l
    }
    lappend chosen $name
    set gain [expr {$gain + $delay}]
  }
  utl::info FLW 961 [format "partition_eco: %s setup %.1f ps, %d hold buffers taken (%s), %.1f ps gained, hold loss %.1f ps at FF" \
                       $pin [dict get $setup slack] [llength $chosen] [join $chosen " "] $gain [dict get $loss fast]]
  if {$gain < $need} { lappend eco_short $pin }
  lappend eco_taken {*}$chosen
}
if {[llength $eco_short]} {
  utl::warn FLW 962 "partition_eco: [llength $eco_short] endpoints keep less than the margin: [join $eco_short { }]"
}

# --------------------------------------------------------------- edit
if {[llength $eco_taken]} {
  # remove_buffers refuses these (RSZ-0097), so each buffer is taken out in
  # the database: its loads move to its input net, and the cell and its
  # output net are deleted.
  set nets {}
  foreach name $eco_taken {
    set inst [$eco_block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
      error "partition_eco: $name is not a buffer between two internal nets"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend nets [$in_net getName]
  }
  set routed [llength [lsort -unique $nets]]
  utl::info FLW 963 "partition_eco: [llength $eco_taken] hold buffers removed, $routed nets merged"
}
# Incremental global routing routes the merged nets and writes their
# guides. Without -allow_congestion it stopped with GRT-0116: the routes
# loaded from the guides count overflow that the routing stage, which
# allows none, did not report. Detailed routing judges the result.
global_route -end_incremental -allow_congestion

# After detailed routing, the merged nets lose their wires and detailed
# routing runs again in this session with the flow's arguments, over the
# routed design.
if {$eco_routed && [llength $eco_taken]} {
  foreach name [lsort -unique $nets] {
    set wire [[$eco_block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$::all_args
}
utl::metric_int "partition_eco__buffers_removed" [llength $eco_taken]
