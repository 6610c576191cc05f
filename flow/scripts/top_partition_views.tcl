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

source $::env(PLATFORM_DIR)/setRC.tcl
set stage [lindex [split [file tail $source] _] 0]
if {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------- views
write_timing_model -library_name mvm_partition_$corner -cell_name mvm_partition \
  $views/mvm_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mvm_partition.lef
}

puts "Views of [file tail $source] written for the $corner corner"
