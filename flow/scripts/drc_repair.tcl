# ==========================================================================
# drc_repair.tcl  Violations left by detailed routing, ripped up and routed again
# ==========================================================================
# Sourced after detailed routing (POST_DETAIL_ROUTE_TCL, after the supply
# connection) with the routed design loaded. Detailed routing can stop with
# a few dozen violations in one or two crowded spots, where its later
# iterations keep finding the same solution. Each round here reads the
# violations that the router wrote, takes the wires off every net that a
# violation names and every net of a cell that a violation touches, and
# routes them again from their guides, with the rest of the design fixed.
# Rounds stop at no violation, at DRC_REPAIR_ROUNDS (0 unless set, so
# that by default only the count is logged), or when a round leaves as
# many violations as the one before. A round keeps its own result even
# when it is worse; its first trial was (runs/mvm_partition_base_route.rst,
# section 6). The count stays in the
# report that the router writes; this script never clears a violation
# itself, and the flow's own DRC report and sign-off judge the result.

set drc_report  $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_rounds  [expr {[info exists ::env(DRC_REPAIR_ROUNDS)] ? $::env(DRC_REPAIR_ROUNDS) : 0}]
set drc_iters   [expr {[info exists ::env(DRC_REPAIR_ITERATIONS)] ? $::env(DRC_REPAIR_ITERATIONS) : 20}]
set drc_margin  0.2

# Violations of a router report: a list of {type layer box sources}
proc drc_read {file} {
  if {![file exists $file]} {
    error "drc_repair: no router report at $file"
  }
  set in [open $file]
  set text [read $in]
  close $in
  set violations {}
  set current {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set current [dict create type [string trim $type] sources {} box {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      dict set current sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      dict set current box [list $x0 $y0 $x1 $y1]
      dict set current layer $layer
      lappend violations $current
    } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
      error "drc_repair: unparsed line in $file: $line"
    }
  }
  return $violations
}

proc drc_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}

proc drc_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}

# Nets to route again for a list of violations
proc drc_nets {block violations margin} {
  set microns [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach violation $violations {
    foreach source [dict get $violation sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [drc_find_net $block $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          dict set nets [$net getName] $net
        }
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [drc_find_inst $block $name]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
    lassign [dict get $violation box] x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $margin) * $microns)}] [expr {round(($y0 - $margin) * $microns)}] \
                        [expr {round(($x1 + $margin) * $microns)}] [expr {round(($y1 + $margin) * $microns)}]]
  }
  # The cells under each violation, whose pins the router may have to
  # reach another way
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return [dict values $nets]
}

set drc_block [ord::get_db_block]
set drc_count [llength [drc_read $drc_report]]
utl::info FLW 940 "drc_repair: $drc_count violations after detailed routing"
# The routed design as the router left it, before any round
if {$drc_count > 0 && $drc_rounds > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_before_repair.odb
  file copy -force $drc_report $::env(REPORTS_DIR)/5_route_drc_before_repair.rpt
}
for {set round 1} {$round <= $drc_rounds && $drc_count > 0} {incr round} {
  set nets [drc_nets $drc_block [drc_read $drc_report] $drc_margin]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 941 "drc_repair: round $round, [llength $nets] nets ripped up"
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
    -droute_end_iter $drc_iters -verbose 1
  set before $drc_count
  set drc_count [llength [drc_read $drc_report]]
  utl::info FLW 942 "drc_repair: round $round, $drc_count violations (were $before)"
  if {$drc_count >= $before} break
}
utl::metric_int "drc_repair__violations" $drc_count
