# ==========================================================================
# check_gpl.tcl  Constraint, macro and supply checks after placement
# ==========================================================================
# Reads CHECK_ODB (default: the global placement) with the SDC in CHECK_SDC
# and exits 1 on an SDC command that matches nothing, an endpoint that is
# unconstrained or unclocked, an illegal macro, or a supply pin that does
# not reach the grid. CHECK_CLOCKING = 0 leaves out check_setup, for the
# shift mode: OpenSTA passes no clock edge through an ICG whose SE is held
# at 1, so every gated register looks unclocked there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file       [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc_file       $::env(CHECK_SDC)
set check_clocking [expr {[info exists ::env(CHECK_CLOCKING)] ? $::env(CHECK_CLOCKING) : 1}]
set macro_orients  [expr {[info exists ::env(CHECK_MACRO_ORIENTS)] ? $::env(CHECK_MACRO_ORIENTS) : "R0 MY"}]
set failures       0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc report_lines {text limit} {
  set lines [lsearch -all -inline -not [split [string trim $text] "\n"] {}]
  foreach line [lrange $lines 0 [expr {$limit - 1}]] {
    puts "  $line"
  }
  if {[llength $lines] > $limit} {
    puts "  ... [expr {[llength $lines] - $limit}] more"
  }
}

read_db $odb_file
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "check_gpl: [file tail $odb_file] with [file tail $sdc_file]"

# --------------------------------------------------------------- constraints
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} read_message]
set sdc_log [sta::redirect_string_end]
if {$read_failed} {
  fail "read_sdc stopped: $read_message"
}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {(WARNING|ERROR) STA-}]
if {[llength $sdc_warnings]} {
  fail "[llength $sdc_warnings] warning(s) while reading the SDC"
  report_lines [join $sdc_warnings "\n"] 20
}

if {$check_clocking} {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set setup_log [sta::redirect_string_end]
  if {!$clean} {
    fail "check_setup found unclocked, unconstrained or looped items"
    report_lines $setup_log 30
  }
}

# --------------------------------------------------------------- macros
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$macro getOrient] ni $macro_orients} {
    fail "$name stands in [$macro getOrient], allowed: $macro_orients"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# --------------------------------------------------------------- supplies
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail "[llength $open_pins] supply pin(s) on no supply net of their kind"
  report_lines [join $open_pins "\n"] 10
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {![llength $supply_nets]} {
  fail "the design has no supply net"
}
foreach net $supply_nets {
  set name [$net getName]
  if {![llength [$net getBTerms]]} {
    fail "supply net $name has no block pin"
  }
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "check_power_grid on $name: $message"
  }

  # A macro's supply bars reach the grid only through vias over the macro
  set vias_over {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        lappend vias_over [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                                [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  foreach macro $macros {
    set joined 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $net} {
        set joined 1
      }
    }
    if {!$joined} {
      continue
    }
    set box [$macro getBBox]
    set count 0
    foreach point $vias_over {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      fail "[$macro getName] has no via from $name to its supply pins"
    }
  }
}

# --------------------------------------------------------------- verdict
if {$failures} {
  puts "check_gpl: $failures check(s) failed"
  exit 1
}
puts "check_gpl: pass ([llength $macros] macros, [llength $supply_nets] supply nets)"
