# ==========================================================================
# top_views.tcl  Timing view and abstract of the routed top
# ==========================================================================
# One corner a session (VIEW_CORNER slow, typical or fast): with several
# corners loaded, every view takes the slow clock-to-output.

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set results   $::env(RESULTS_DIR)
set cell_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $views_dir

# --------------------------------------------------------------- design
foreach library $::env($cell_libs) {
  read_liberty $library
}
read_liberty [file join $::env(PARTITION_VIEWS) mvm_partition_$corner.lib]
read_db [file join $results 6_final.odb]
read_spef [file join $results 6_final.spef]

# --------------------------------------------------------------- constraints
# Clocks only. A driving cell would be counted into every arc, and scan_en
# and test_mode stay free, so the view carries both modes.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fab  -period 1000 [get_ports clk_fab]
set_propagated_clock [all_clocks]

# The chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------- views
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name mvm_top_$corner -cell_name mvm_top \
  [file join $views_dir mvm_top_$corner.lib]
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir mvm_top.lef]
}
