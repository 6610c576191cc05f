# ==========================================================================
# macro_keepouts.tcl  Placement halo around a placed macro
# ==========================================================================
# A hard placement blockage covers the macro and a halo of MACRO_HALO um,
# the same width by which tapcell cuts the rows. A partial blockage in
# front of the pins was tried for the hold buffers, but the detailed placer
# takes it as hard and strands the end caps there, so the pin channels in
# the macro placement leave that room instead.

proc add_macro_keepout {inst} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set halo   1.0
  if {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne ""} {
    set halo $::env(MACRO_HALO)
  }
  set halo [expr {round($halo * $micron)}]
  set box  [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
