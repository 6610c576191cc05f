# ==========================================================================
# top_grt_repair.tcl  Routing stage: capacity, margins and repair order
# ==========================================================================
# The routing stage's hook, sourced before the stage's global routing.
#
# It sets the global routing capacity and the repair margins
# (top_pre_grt.tcl, which the tree stage's second balance reads as well).
#
# With TOP_PRE_GRT_REPAIR = 1 it then reads the tree stage's routes back
# from the database and, on their parasitics,
# - lists the nets over the slew limit less its margin
#   (top_slew_repair.tcl),
# - puts hold cells at every endpoint below the hold margin plus
#   TOP_HOLD_FIX_EXTRA (top_hold_fix.tcl),
# - repairs the listed nets on the placement estimate, and
# - legalizes the new cells.
# The stage then routes the whole design and runs its own repair on
# routed wires, which finds the nets and endpoints that are left.
#
# Nothing here is routed incrementally. With the hold cells or the slew
# repair's buffers routed incrementally on the tree stage's routes, the
# router stopped with GRT-0183 (heap underflow in 3D maze routing) on one
# of the changed nets, in two trials. The hold cells therefore go in on
# timing that does not yet see the slew repair, which speeds some paths
# up (after a fresh route, the result FIFO entries behind res_data: 84
# endpoints below zero, and the res_data inputs of two partitions, whose
# clock moved with the new route, down to -42 ps), hence the extra aim.

# The stage's timing repair is ordered afresh. Setup is repaired without
# taking buffers off: with buffer removal, the repair took 560 buffers off,
# most of them the hold pass's cells, and left 2,981 endpoints short of
# hold (worst -162.2 ps, total -79.5 ns), which the resizer's hold repair
# then took one at a time (runs/mvm_top_base_route.rst 6.13). The
# resizer's hold repair runs only when TOP_GRT_HOLD_REPAIR = 1.

source [file join $::env(FLOW_SCRIPTS) top_pre_grt.tcl]

# The clock trunk keeps its cells. The stage's repair put a wire repeater
# of another cell type on a 292 um trunk net (run c3,
# runs/mvm_top_base_clock.rst 3).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
    $net setDoNotTouch 1
  }
}

source [file join $::env(FLOW_SCRIPTS) top_slew_repair.tcl]
if {[info exists ::env(TOP_PRE_GRT_REPAIR)] && $::env(TOP_PRE_GRT_REPAIR)} {
  source [file join $::env(FLOW_SCRIPTS) top_hold_fix.tcl]

  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # scan_en and test_mode are freed for the slew repair only, since the
  # resizer leaves a constant net alone and their trees go stale once the
  # tree stage has moved the clock gates.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set slow_nets [slow_signal_nets]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  hold_fix_pass
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_slow_nets $slow_nets
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  top_legalize
}

if {![llength [info commands orfs_repair_timing_helper]]} {
  rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper {args} {
  orfs_repair_timing_helper -setup -skip_buffer_removal {*}$args
  if {[info exists ::env(TOP_GRT_HOLD_REPAIR)] && $::env(TOP_GRT_HOLD_REPAIR)} {
    orfs_repair_timing_helper -hold {*}$args
  }
}
