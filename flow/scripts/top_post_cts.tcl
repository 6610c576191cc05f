# ==========================================================================
# top_post_cts.tcl  Clock balance, port budgets and timing repair
# ==========================================================================

# --------------------------------------------------------------- routed clock
# Balanced on the placement estimate, clk_core reached its zones 190 to
# 415 ps later at global-routing parasitics and they spread over 223 ps,
# because the router takes the trunk round the crowded spine, up to twice
# its length (runs/mvm_top_base_route.rst 6.7). Neither holding the upper
# clock nets to M6 and M7 nor a heavier clock estimate served (6.9, 6.10).
# With TOP_ROUTED_CLOCK = 1 the placed tree is therefore global-routed
# here with the routing stage's settings, and the balance and the repair
# below read routed wires; the cells that they add are routed
# incrementally, as the routing stage does.
set ::top_routed_clock [expr {[info exists ::env(TOP_ROUTED_CLOCK)] && $::env(TOP_ROUTED_CLOCK)}]
if {$::top_routed_clock} {
  # The flow clears the routing stage's variables in this stage, so the
  # configuration passes them under names of its own.
  set margins {}
  foreach name {SLEW_MARGIN CAP_MARGIN} {
    lappend margins [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
  source $::env(TOP_CLOCK_ROUTE_PRE_TCL)
  foreach name {SLEW_MARGIN CAP_MARGIN} value $margins {
    if {$value eq ""} { unset -nocomplain ::env($name) } else { set ::env($name) $value }
  }
  set_routing_layers {*}$::env(TOP_CLOCK_ROUTE_LAYERS)
  pin_access
  global_route {*}$::env(TOP_CLOCK_ROUTE_ARGS) -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# --------------------------------------------------------------- clock balance
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_SCRIPTS) top_clock_balance.tcl]
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement
if {$::top_routed_clock} {
  global_route -end_incremental
}

# --------------------------------------------------------------- port budgets
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {$::top_routed_clock} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# --------------------------------------------------------------- design and timing repair
# The tree step leaves slew and capacitance alone outside the clock nets.
# scan_en and test_mode are freed for the repair, because the resizer leaves
# a constant net alone: the tree step moves the clock gates, and their test
# enables reached 1.785 ns of slew at sign-off when held
# (runs/mvm_top_base_route.rst 6.21).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
    $net setDoNotTouch 1
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Every input port needs hold delay, because its budget counts from the
# registers' mean arrival, and the early and late derates on a 600 ps tree
# put about 60 ps between that arrival and the port register. The kit's
# two smaller hold buffers (barred from synthesis with the other xp cells)
# give that delay in a third of the cells that plain buffers take. HB3 and
# HB4 take 100 ps each at SS, which cost the insert inputs their setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
if {$::top_routed_clock} {
  estimate_parasitics -global_routing
}
repair_timing_helper -max_buffer_percent 40

# The clock's cells stay where the balance measured them while the repair
# buffers are legalized around them. The spine beside the middle
# partitions is nearly full, and the stock search window of 27 um found no
# site for the last cells there.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
if {$::top_routed_clock} {
  global_route -start_incremental
}
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement -max_displacement {2000 200}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if {$::top_routed_clock} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# --------------------------------------------------------------- balance on routed wires
if {[info exists ::env(TOP_GRT_BALANCE)] && $::env(TOP_GRT_BALANCE)} {
  source [file join $::env(FLOW_SCRIPTS) top_grt_balance.tcl]
}
