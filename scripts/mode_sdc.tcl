# ==========================================================================
# mode_sdc.tcl  Constraints of one mode, written from the routed layout
# ==========================================================================
# The committed SDC places port delays at the registers' mean clock
# arrival, which sign-off's helper finds on the built tree. Read here on
# the routed design at the slow and fast corners, as the flow reads it,
# and written out, each port delay names its reference pin, so the file
# needs neither the helper nor this flow.

set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set results   $::env(RESULTS_DIR)
file mkdir $views_dir

# --------------------------------------------------------------- design
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db [file join $results 6_final.odb]
read_spef [file join $results 6_final.spef]

# --------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $views_dir $::env(DESIGN_NAME)_$mode.sdc]
