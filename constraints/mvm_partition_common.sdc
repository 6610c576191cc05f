# ==========================================================================
# mvm_partition_common.sdc  Partition clock, port budgets and derates
# ==========================================================================
# Units are ps and fF. The including file sets clock_period, test_value
# (0 or 1, or empty to leave scan_en and test_mode free) and port_driver
# (a cell, or empty for the timing views).

# --------------------------------------------------------------- clk_core
create_clock -name clk_core -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# --------------------------------------------------------------- test controls
if {$test_value ne ""} {
  # The mode fixes both test controls for its whole duration.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# --------------------------------------------------------------- port drivers and loads
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# --------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's memories have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# --------------------------------------------------------------- port budgets
# The top takes 60% of the period for its side of every crossing, which is
# 0.6 x 1111 = 667 ps in func and 0.6 x 10000 = 6000 ps in shift. The
# partition keeps the other 40% between its pin and its port register.
set port_budget [expr {round(0.6 * $clock_period)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# scan_en and test_mode keep one value for a whole mode. Where they are
# left free (flow and views), they take no budget, so that repair does not
# build the enable's fanout tree for a functional cycle that it never has.
set budget_inputs {}
set static_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$test_value eq "" && [get_full_name $port] in {scan_en test_mode}} {
    lappend static_inputs $port
  } else {
    lappend budget_inputs $port
  }
}

set_input_delay  {*}$outside -max $port_budget $budget_inputs
set_input_delay  {*}$outside -min 0            $budget_inputs
if {[llength $static_inputs]} {
  set_input_delay {*}$outside 0 $static_inputs
}
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
