# ============================================================================
# flat_timing.tcl  Flat timing of mvm_top with its eight partitions
# ============================================================================
# Run by flat_timing.sh for one mode and corner, with its inputs in FLAT_*
# variables. figures.txt is judged there.

set out $::env(FLAT_OUT)
set figures [open [file join $out figures.txt] w]
set started [clock seconds]

proc figure {name args} {
  puts $::figures "$name [join $args { }]"
  flush $::figures
}

proc rounded {value} {
  return [format %.1f $value]
}

# ---------------------------------------------------------------- libraries
# Kit cells first, so that the session takes their ps and fF units
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# ---------------------------------------------------------------- netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design mvm_top

set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name==mvm_partition" *] {get_full_name $cell}]]
figure partitions {*}$partitions
figure leaf_cells [expr {[llength [get_cells -hierarchical *]] - [llength $partitions]}]

# ---------------------------------------------------------------- parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
figure read_s [expr {[clock seconds] - $started}]

# ---------------------------------------------------------------- clock gates in test
# OpenSTA drops the rising CLK to GCLK arc of an ICG whose SE is held at 1,
# so in shift mode every register behind a gate would lose its clock. The
# SE pins are held at 0 at the gates instead, which keeps both arcs and
# leaves the functional enable to a clock-gating check. In functional mode
# SE is 0 already.
set test_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name=~ICG*" *] -filter "lib_pin_name==SE"]
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}
figure gate_test_enables [llength $test_enables]

# ---------------------------------------------------------------- constraints
# The top's SDC counts port budgets from the mean arrival of a built tree,
# which it measures once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The kit's memories have a typical view only, so their delays carry 10%,
# as in the partition's own constraints.
set memories {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $memories]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells $memories]

# ---------------------------------------------------------------- partition scan inputs
# The functional SDC's false path to u_partition_*/scan_in[*] names pins
# that are no endpoints in a flat netlist, so it is set again at the SI pins
# that those pins reach. The reason is the SDC's: each is the SI pin of a
# scan flop whose SE comes from scan_en, which this mode holds at 0, so no
# value on it is captured. The trace checks this as check_scan_in_func.sh
# does, back to the top's scan_en port, and checks that each SE is at 0.

# Cells that pass a signal on unchanged
proc is_repeater {cell} {
  return [regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]
}

# Pins that a net drives, followed through repeaters
proc loads_of {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $i] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# Where a pin's signal comes from, followed back through repeaters and out
# of the partition. The top's scan_en tree is a long chain of repeaters.
proc source_of {pin} {
  for {set depth 0} {$depth < 4000} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set ports [get_ports -quiet [get_full_name $net]]
    if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      set pin [get_pins -quiet [get_full_name $net]]
      if {[llength $pin] != 1} { return "" }
      continue
    }
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![is_repeater $cell]} { return [get_full_name $driver] }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return ""
}

# Chain heads behind each partition's scan_in pins
if {$::env(FLAT_MODE) eq "func"} {
  set scan_in_pins {}
  set chain_heads {}
  set faults 0
  set listing [open [file join $out scan_in_heads.txt] w]
  foreach partition $partitions {
    foreach pin [get_pins -quiet $partition/scan_in*] {
      lappend scan_in_pins $pin
      set name [get_full_name $pin]
      set endpoints [loads_of [get_nets -quiet $name]]
      if {![llength $endpoints]} {
        puts $listing "fault $name reaches no cell"
        incr faults
      }
      foreach endpoint $endpoints {
        set select [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name==SE"]
        if {[get_property $endpoint lib_pin_name] ne "SI" || [llength $select] != 1} {
          puts $listing "fault $name reaches [get_full_name $endpoint], which is no scan input"
          incr faults
          continue
        }
        set source [source_of $select]
        set value [sta::pin_sim_logic_value $select]
        if {$source ne "scan_en" || $value ne "0"} {
          puts $listing "fault $name reaches [get_full_name $endpoint], whose SE is driven from '$source' and is at $value"
          incr faults
          continue
        }
        puts $listing "head $name [get_full_name $endpoint]"
        lappend chain_heads $endpoint
      }
    }
  }
  close $listing
  figure scan_in_pins [llength $scan_in_pins]
  figure scan_in_heads [llength $chain_heads]
  figure scan_in_faults $faults

  if {[llength $chain_heads]} {
    set_false_path -through $scan_in_pins -to $chain_heads
  }
  if {[llength $scan_in_pins]} {
    set timed [find_timing_paths -through $scan_in_pins -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    figure scan_in_paths [llength $timed]
  }
}

# ---------------------------------------------------------------- annotation
# A driver without a load (a dummy clock load of the tree, an unused memory
# output bit, an unused input port) has no net to annotate. Every other
# unannotated or partly annotated driver counts against the run.
proc unloaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0}]
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 0
  }
  set net [get_nets -quiet $name]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
}

set annotation_file [file join $out unannotated.txt]
report_parasitic_annotation -report_unannotated > $annotation_file

set section ""
set explained 0
set unexplained 0
set listing [open [file join $out unexplained.txt] w]
set report [open $annotation_file]
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    figure annotation_$section $count
    continue
  }
  # A partly annotated driver is followed by its loads that the SPEF missed
  if {[regexp {^  (\S+)} $line -> load]} {
    puts $listing "  missing $load"
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "none" && [unloaded $name]} {
    incr explained
  } else {
    incr unexplained
    puts $listing "$section $name"
  }
}
close $report
close $listing
figure unannotated_unloaded $explained
figure unannotated_unexplained $unexplained

# ---------------------------------------------------------------- clocks and registers
set clocks {clk_core clk_fab}
set all_clock_pins [all_registers -clock_pins]
set clocked 0
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    figure clock_$clock missing
    set clock_pins($clock) {}
    continue
  }
  set clock_pins($clock) [all_registers -clock $clock -clock_pins]
  incr clocked [llength $clock_pins($clock)]
  figure clock_$clock [llength $clock_pins($clock)]
}
figure registers [llength $all_clock_pins]
figure registers_unclocked [expr {[llength $all_clock_pins] - $clocked}]

check_setup -verbose > [file join $out check_setup.rpt]

# ---------------------------------------------------------------- setup and hold
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file join $out $check.rpt]
  figure ${check}_wns_all [rounded [worst_slack -$side]]
  figure ${check}_tns_all [rounded [total_negative_slack -$side]]

  foreach clock $clocks {
    # A search frees the path ends of the one before, so each is read at once
    set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      figure ${check}_$clock none 0 0
      continue
    }
    set worst [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group $clock -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [get_property $end slack]}]
    }
    figure ${check}_$clock [rounded $worst] [rounded $total] [llength $failing]
  }
}

# ---------------------------------------------------------------- boundary paths
set into {}
set outof {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outof $pin
    } elseif {![string match */clk [get_full_name $pin]]} {
      lappend into $pin
    }
  }
}

foreach {check side} {setup max hold min} {
  foreach {direction pins} [list into $into out $outof] {
    set name boundary_${check}_$direction
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > [file join $out $name.rpt]
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      figure $name [rounded [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    } else {
      figure $name none
    }
  }
}

# ---------------------------------------------------------------- clock insertion by level
# Late and early arrival of the rising clock edge at every register clock
# pin, and at the memories' clock pins (clk, rclk and wclk), by level.
set memory_cells [get_cells -hierarchical -quiet -filter "ref_name=~fake*" *]
set memory_pins {}
foreach pin [get_pins -quiet -of_objects $memory_cells] {
  if {[regexp {/[rw]?clk$} [get_full_name $pin]]} {
    lappend memory_pins $pin
  }
}

set levels [open [file join $out clock_levels.txt] w]
set without_edge 0
foreach clock $clocks {
  array unset late
  array unset early
  foreach {group pins} [list registers $clock_pins($clock) memories [expr {$clock eq "clk_core" ? $memory_pins : {}}]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set level top
      regexp {^(u_partition_\d+)/} $name -> level
      if {$group eq "memories"} {
        set level memories
      }
      set arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {[string match -nocase *inf* "$arrival $early_arrival"]} {
        incr without_edge
        puts $levels "$clock $level none none $name"
        continue
      }
      lappend late($level) $arrival
      lappend early($level) $early_arrival
      if {$level ne "top" && $level ne "memories"} {
        lappend late(partitions) $arrival
        lappend early(partitions) $early_arrival
      }
      puts $levels "$clock $level [rounded $arrival] [rounded $early_arrival] $name"
    }
  }

  foreach level [lsort -dictionary [array names late]] {
    set values $late($level)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early($level)] / [llength $early($level)]}]
    set mean_of($level) $mean
    figure latency_${clock}_$level [llength $values] [rounded [tcl::mathfunc::min {*}$values]] \
      [rounded [tcl::mathfunc::max {*}$values]] [rounded $mean] [rounded $early_mean]
  }

  # Skew across levels, between the means and between the extremes
  if {[info exists late(top)] && [info exists late(partitions)]} {
    set top_values $late(top)
    set partition_values $late(partitions)
    set worst_copy 0.0
    foreach level [array names mean_of u_partition_*] {
      set offset [expr {$mean_of($level) - $mean_of(top)}]
      if {abs($offset) > abs($worst_copy)} {
        set worst_copy $offset
      }
    }
    figure skew_$clock [rounded [expr {$mean_of(partitions) - $mean_of(top)}]] [rounded $worst_copy] \
      [rounded [expr {[tcl::mathfunc::max {*}$partition_values] - [tcl::mathfunc::min {*}$top_values]}]] \
      [rounded [expr {[tcl::mathfunc::max {*}$top_values] - [tcl::mathfunc::min {*}$partition_values]}]]
  }
  array unset mean_of
}
close $levels
figure clock_pins_without_edge $without_edge

figure run_s [expr {[clock seconds] - $started}]
figure complete 1
close $figures
