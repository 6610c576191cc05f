# ==========================================================================
# eco_extract.tcl  Extracted parasitics for an ECO inside a routing session
# ==========================================================================
# extract_parasitics rewrites the wires of the design in the session: on
# the routed partition it left 461,259 of 2,427,070 wire entries, and a
# narrowed partition whose ECO changed nothing (so that detailed routing
# did not run again and write its own wires back) was written so and
# failed sign-off's routing and drc checks with thousands of markers
# (runs/mvm_narrow_outline.rst section 8). eco_extract therefore writes
# the design to a scratch database, extracts it in a separate openroad
# process (extract_spef.tcl) and reads the SPEF back, so the wires of the
# session stay as detailed routing left them.

proc eco_extract {spef} {
  set scratch [file rootname $spef].odb
  write_db $scratch
  set ::env(EXTRACT_ODB)  $scratch
  set ::env(EXTRACT_SPEF) $spef
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
                [file join $::env(FLOW_SCRIPTS) extract_spef.tcl] >@ stdout 2>@ stderr} message]} {
    error "eco_extract: extraction of $scratch failed: $message"
  }
  file delete $scratch
  if {![file exists $spef]} {
    error "eco_extract: no SPEF at $spef"
  }
  read_spef $spef
}
