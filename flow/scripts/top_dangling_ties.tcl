# ==========================================================================
# top_dangling_ties.tcl  Tie cells that drive nothing, taken out before fill
# ==========================================================================
# Sourced before filler placement (PRE_FILLCELL_TCL of mvm_top) with the
# routed design loaded. Where a scan_out port was driven by a tie cell
# directly, the top's scan stitch (top_scan_stitch.tcl) moves the port to a
# new net with a port buffer and leaves the tie on the old net, which keeps
# the port's name. The layout is not shorted, but a netlist written from
# the database names both nets scan_out[k], so that in simulation the tie
# and the chain end drive the same port (scan_out[69:64]). Every tie cell
# whose output net has no other pin and no port is taken out here with its
# net, and filler placement then covers the gap. A tie with a load, or
# whose net reaches a port, is left as it is. The stitch is left as it is,
# so that the stages before this one stay as they were built.

set ties_block [ord::get_db_block]
set ties_removed {}
foreach inst [$ties_block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set dangling 1
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      set dangling 0
      break
    }
    lappend nets $net
  }
  if {!$dangling} continue
  lappend ties_removed [$inst getName]
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}
utl::info FLW 960 "top_dangling_ties: [llength $ties_removed] tie cells without a load taken out: [join $ties_removed { }]"
