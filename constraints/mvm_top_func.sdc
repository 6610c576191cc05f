# ============================================================================
# mvm_top_func.sdc  Top-level constraints, functional mode
# ============================================================================
# Units are ps and fF.

# ---------------------------------------------------------------- clocks
set core_period  1111
set fab_period   1000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fab}]

# No signal passes between clk_core and clk_fab, so the two clocks need no
# exception. A path between them would be timed and would show up as a miss.

# ---------------------------------------------------------------- mode
# Functional mode holds the test controls low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- scan ports
# Chains 0 to 67 run on clk_core, chains 68 and 69 on clk_fab
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 68} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in   [get_ports $core_scan_in]
set core_scan_out  [get_ports $core_scan_out]
set fab_scan_in    [get_ports {scan_in[68] scan_in[69]}]
set fab_scan_out   [get_ports {scan_out[68] scan_out[69]}]

# ---------------------------------------------------------------- budgets
# Port delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab  [at_mean_arrival clk_fab]

# Request lanes
set_input_delay  {*}$core -max 450 [get_ports {req_tvalid[*] req_tdata[*] req_tuser[*]}]
set_input_delay  {*}$core -min 0   [get_ports {req_tvalid[*] req_tdata[*] req_tuser[*]}]
set_output_delay {*}$core -max 450 [get_ports {req_tready[*]}]
set_output_delay {*}$core -min 0   [get_ports {req_tready[*]}]

# Result lanes
set_input_delay  {*}$core -max 500 [get_ports {res_tready[*]}]
set_input_delay  {*}$core -min 0   [get_ports {res_tready[*]}]
set_output_delay {*}$core -max 500 [get_ports {res_tvalid[*] res_tdata[*]}]
set_output_delay {*}$core -min 0   [get_ports {res_tvalid[*] res_tdata[*]}]

# Insert stream
set_input_delay  {*}$core -max 550 [get_ports {ins_valid ins_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ins_valid ins_data[*]}]
set_output_delay {*}$core -max 400 [get_ports ins_ready]
set_output_delay {*}$core -min 0   [get_ports ins_ready]

# Pass-through
set_input_delay  {*}$fab  -max 500 [get_ports {fab_in_data[*]}]
set_input_delay  {*}$fab  -min 0   [get_ports {fab_in_data[*]}]
set_output_delay {*}$fab  -max 450 [get_ports {fab_out_data[*]}]
set_output_delay {*}$fab  -min 0   [get_ports {fab_out_data[*]}]

# Scan and test ports
set_input_delay  {*}$core -max 550 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay  {*}$core -min 0   [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$fab  -max 550 $fab_scan_in
set_input_delay  {*}$fab  -min 0   $fab_scan_in
set_output_delay {*}$fab  -max 500 $fab_scan_out
set_output_delay {*}$fab  -min 0   $fab_scan_out

# ---------------------------------------------------------------- partition scan inputs
# A partition's scan_in pins reach only the SI pins of scan flops whose SE
# comes from scan_en, which this mode holds at 0, so no value on them is
# captured (scripts/check_scan_in_func.sh shows this on the partition
# netlist). The partition's timing view cannot carry that condition and
# would time them from the west scan pins across the core.
set_false_path -to [get_pins {u_partition_*/scan_in[*]}]

# ---------------------------------------------------------------- resets
# Every reset latency holds for a pin change at least 200 ps before an edge
# and at least 100 ps after the edge before it. The maximum delay is that
# window's, and the minimum is 0 as at every port, which covers it. The pin
# clears the synchronizer asynchronously. Recovery and removal at the clear
# pins time the release, and the path through the cleared flops into the
# resampling register times the assertion. The timer skips clear-to-output
# arcs unless told to take them, and these synchronizers hold the only flops
# with a clear.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay  {*}$core -max [expr {$core_period - 200}] [get_ports rst_core_n]
set_input_delay  {*}$core -min 0   [get_ports rst_core_n]
set_input_delay  {*}$fab  -max [expr {$fab_period - 200}]  [get_ports rst_fab_n]
set_input_delay  {*}$fab  -min 0   [get_ports rst_fab_n]
