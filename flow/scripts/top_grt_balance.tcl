# ==========================================================================
# top_grt_balance.tcl  Clock balance again on global-routing parasitics
# ==========================================================================
# Sourced at the end of top_post_cts.tcl when TOP_GRT_BALANCE = 1, after
# the tree stage's repair. The tree stage balances the zones and hangs the
# partitions' clock pins on the placement estimate and the early views.
# Once routed, the trunk runs round the crowded spine, and clk_core reached
# its zones 190 to 415 ps later, spread over 223 ps
# (runs/mvm_top_base_route.rst 6.7), and the routed partition's view gives
# more insertion than the early one. Here the placed design is
# global-routed with the routing stage's settings, the delay buffers and
# partition feeds of the first balance are taken out, and
# top_clock_balance.tcl balances the zones and hangs the partitions again
# on routed clock wires and the final views' insertion, routing the cells
# that it adds incrementally before each measure. The routing stage then
# routes the whole design again and repairs it on the final views.
#
# It ends the stage: no repair follows in this session. Run at the start
# of the routing stage instead, the stage's own repair_design then stopped
# with EST-0104 (inconsistent parasitics state), as the tree stage's did
# after TOP_ROUTED_CLOCK's balance (runs/mvm_top_base_route.rst 6.11, 6.12).

global block
set block [ord::get_db_block]

# --------------------------------------------------------------- routed design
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
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental

# --------------------------------------------------------------- tree stage's balance out
# A cell between an input net and an output net is taken out: its loads
# go back onto the input net.
# The trunk's nets are kept from the resizer (top_post_cts.tcl). The
# balance takes its delay buffers off them and hangs new feeds on them,
# which a kept net refuses (ODB-0373), so the mark is lifted until the
# balance is done.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

proc bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::partition_clock_pins [list $pin clk_core]
}
if {![llength $::partition_clock_pins]} {
  error "top_grt_balance: no partition clock pins found"
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {_delay_\d+$} [$inst getName]]} {
    bypass $inst
    incr removed
  }
}
foreach entry $::partition_clock_pins {
  set pin [lindex $entry 0]
  set name [string map {\\ {}} [[$pin getInst] getName]]_clock_feed
  set feed [$block findInst $name]
  if {$feed eq "NULL"} {
    error "top_grt_balance: no clock feed $name"
  }
  $pin disconnect
  odb::dbNet_destroy [[$feed findITerm Y] getNet]
  odb::dbInst_destroy $feed
}
set ::clock_zones {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core|clk_fab)_tap_\d+$} [$inst getName]]} {
    lappend ::clock_zones [list [lindex [split [$inst getName] _] 0]_[lindex [split [$inst getName] _] 1] [$inst getName] 0]
  }
}
utl::info FLW 970 "top_grt_balance: $removed delay buffers and [llength $::partition_clock_pins] partition feeds taken out, [llength $::clock_zones] zones"

# --------------------------------------------------------------- balance on routed wires
set ::top_routed_clock 1
set ::top_balance_views $::env(TOP_BALANCE_VIEWS)
source [file join $::env(FLOW_SCRIPTS) top_clock_balance.tcl]
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
source [file join $::env(FLOW_SCRIPTS) top_evacuate.tcl]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The SDC is read again on the balanced clock, so that the SDC that the
# stage writes names the ports' reference register (at_mean_arrival) from
# the final zones, as sign-off does. Kept from before the balance, it made
# the routing stage repair the ports against a register that the balance
# had moved: 1,009 endpoints could not reach the hold margin within their
# setup slack, and the stage ended with hold at -150.8 ps (total
# -76.2 ns); read again, 3 endpoints could not, and the stage ended with
# hold at -20.6 ps (total -0.9 ns) (runs/mvm_top_base_route.rst 6.16).
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset ::top_routed_clock
