# ==========================================================================
# scan_swap.tcl  Replace plain flops by scan flops after synthesis
# ==========================================================================
# Each DFFHQNx<n> (DFFLQNx<n>) becomes SDFHx<n> (SDFLx<n>) with SE on the
# scan_en port. SI loops back from the flop's own QN until the chains are
# stitched after placement, which keeps the load close to the final one.
# Instances that match a glob in SCAN_EXCLUDE (the reset synchronizers)
# stay plain.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [[$block findBTerm scan_en] getNet]
set exclude      [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set swapped      0
set kept         0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name ($name)"
  }

  # Record the connections, then rebuild the flop under the same name
  set orient   [$inst getOrient]
  set nets     {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient

  set output_net [dict get $nets QN]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_loop]
  }
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm D]   connect [dict get $nets D]
  [$scan_inst findITerm QN]  connect $output_net
  [$scan_inst findITerm SI]  connect $output_net
  [$scan_inst findITerm SE]  connect $scan_enable
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced, $kept excluded."
