# ==========================================================================
# partition_pdn.tcl  Power grid of a partition, M1 to M5
# ==========================================================================
# M1 and M2 rails follow the rows. M5 straps cross the whole core, over the
# macros too, and are the block's supply pins, which the top joins from
# M6. Each macro joins the straps through its own M4 supply bars.

# --------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- cell rails and straps
# A strap pair every 2.88 um (60 M5 tracks) keeps every point of a rail
# within 1.44 um of a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# --------------------------------------------------------------- macros
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
