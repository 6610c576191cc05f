# ==========================================================================
# top_pdn.tcl  Top power grid over the partitions and strips
# ==========================================================================

# --------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- core grid
# M7 straps are the block's supply pins. M6 and M7 run over the whole
# outline. Rails and M5 straps exist only where there are rows (strips,
# spine and channels), because the partitions obstruct M1 to M5.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart, under the 45 nm that the
# rule deck asks for, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# --------------------------------------------------------------- partitions
# The partitions' M5 straps are their supply pins, reached from M6
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend partitions [$master getName] }
}
define_pdn_grid -macro -cells [lsort -unique $partitions] -name partition \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M5 M6}
