# ==========================================================================
# drc_repair_run.tcl  drc_repair.tcl in a session of its own
# ==========================================================================
# For a routed database whose detailed routing ran before the repair was
# part of its stage: reads 5_2_route.odb, repairs, and writes it again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join $::env(FLOW_SCRIPTS) drc_repair.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
