# ==========================================================================
# partition_pre_cts.tcl  Memory clock pins off the net before CTS
# ==========================================================================
# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers and costs hold buffers on every
# input. Their clock pins are taken off here, and partition_post_cts.tcl
# hangs them on the register tree.

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list $pin [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 920 "[llength $::memory_clock_pins] memory clock pins taken off their nets."

source [file join $::env(FLOW_SCRIPTS) partition_padding.tcl]
