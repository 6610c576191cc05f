# ==========================================================================
# top_post_cts.tcl  Clock balance, port budgets and timing repair
# ==========================================================================

# --------------------------------------------------------------- clock balance
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_SCRIPTS) top_clock_balance.tcl]
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement

# --------------------------------------------------------------- port budgets
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# --------------------------------------------------------------- design and timing repair
# The tree step leaves slew and capacitance alone outside the clock nets
repair_design_helper

# Every shift path between neighbours on a chain needs hold buffers, more
# than the stock limit of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
