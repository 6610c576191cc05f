# ==========================================================================
# top_partition_views.tcl  Partition abstract and timing view, one corner
# ==========================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(PARTITION_VIEWS)
set source $::env(PARTITION_ODB)

# --------------------------------------------------------------- libraries
set corner_libs [dict create \
  slow    $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast    $::env(BC_NLDM_LIB_FILES)]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

read_db $source

# The memories inside have the kit's typical views only
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    set liberty $::env(PLATFORM_DIR)/lib/NLDM/[$master getName].lib
    if {![file exists $liberty]} {
      error "no Liberty view for [$master getName] at $liberty"
    }
    read_liberty $liberty
  }
}

# --------------------------------------------------------------- constraints
# Only the clock. A driving cell here would be counted into every arc, and
# derates are applied once, at the top.
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_latency -source 0 [get_clocks clk_core]

source [file join $::env(FLOW_SCRIPTS) partition_rc.tcl]

# A routed partition is read with its own parasitics. One from before its
# clock tree (a placed one) gets a provisional tree in this session only,
# on the partition's own wire estimate. Without it the view carries the
# bare clock net, 1.7 pF on the clock pin and an insertion delay that its
# arcs do not count, and the top's tree is built against both.
set spef [file rootname $source].spef
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[file exists $spef]} {
  read_spef $spef
  puts "Parasitics of [file tail $spef] read for the view"
} else {
  if {[llength [$clock_net getITerms]] > 64} {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
    puts "Provisional clock tree built for the view"
  }
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------- views
write_timing_model -library_name mvm_partition_$corner -cell_name mvm_partition \
  $views/mvm_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mvm_partition.lef

  # The obstruction of each layer is the box round everything on it. The
  # routed partition's M2 to M5 wires use the margin between its core and
  # its north edge, up to y 118.625 um, where the clock-tree database
  # reaches 117.743 um (compare_abstracts.sh on the views of the rebuilt
  # partition of bdb5764). Every obstruction therefore spans the
  # partition's full height, so that the early and final abstracts agree
  # and the top never routes in that margin. The x extent stays as written,
  # and compare_abstracts.sh still stops the flow if it moves.
  set in  [open $views/mvm_partition.lef]
  set lef [read $in]
  close $in
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> size_x size_y]} {
    error "top_partition_views: no SIZE in the abstract"
  }
  set out_lines {}
  set in_obs 0
  set spanned 0
  foreach line [split $lef "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line "${lead}$x1 0 $x2 $size_y ;"
      incr spanned
    }
    lappend out_lines $line
  }
  if {!$spanned} {
    error "top_partition_views: the abstract has no obstruction"
  }
  set out [open $views/mvm_partition.lef w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out

  # Routing abstract for the top's own database: the same, less its M5
  # obstruction, which top_keepouts.tcl puts back as a routing obstruction
  # of the top (see there for the reason). The M5 rectangle must equal one
  # below it, which the top copies.
  set in  [open $views/mvm_partition.lef]
  set lef [read $in]
  close $in
  set out_lines {}
  set in_obs 0
  set layer ""
  set rects {}
  foreach line [split $lef "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq "M5"} continue
    } elseif {$in_obs && [regexp {^\s*RECT\s+(.*);} $line -> rect]} {
      dict lappend rects $layer [string trim $rect]
      if {$layer eq "M5"} continue
    }
    lappend out_lines $line
  }
  if {[dict exists $rects M5]} {
    set same 0
    foreach layer {M1 M2 M3 M4} {
      if {[dict exists $rects $layer] && [dict get $rects $layer] eq [dict get $rects M5]} { set same 1 }
    }
    if {!$same} {
      error "top_partition_views: the M5 obstruction [dict get $rects M5] equals none below it"
    }
  } else {
    puts "The abstract has no M5 obstruction; the routing abstract is the same"
  }
  set out [open $views/mvm_partition_route.lef w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
}

puts "Views of [file tail $source] written for the $corner corner"
