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
}

puts "Views of [file tail $source] written for the $corner corner"
