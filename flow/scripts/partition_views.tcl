# ==========================================================================
# partition_views.tcl  Timing view and abstract of the routed partition
# ==========================================================================
# One corner a session (VIEW_CORNER slow, typical or fast): with several
# corners loaded, every view takes the slow clock-to-output.

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set results   $::env(RESULTS_DIR)
set cell_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $views_dir

# --------------------------------------------------------------- design
foreach library [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db [file join $results 6_final.odb]
read_spef [file join $results 6_final.spef]

# --------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------- views
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name mvm_partition_$corner -cell_name mvm_partition \
  [file join $views_dir mvm_partition_$corner.lib]
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir mvm_partition.lef]
}
