# ==========================================================================
# report_placement_timing.tcl  Setup and hold at placement, worst paths
# ==========================================================================
# Loads 3_place.odb with the SDC in REPORT_SDC (default: the flow's own),
# estimates placement parasitics and writes the worst paths of each group.

source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$::env(RESULTS_DIR)/3_place.sdc"}]
set odb_file [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

read_db $odb_file
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "timing at placement: [file tail $odb_file] with [file tail $sdc_file]"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -group_path_count 3 \
  -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
