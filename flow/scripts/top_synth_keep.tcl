# ==========================================================================
# top_synth_keep.tcl  Reset tree copies kept apart in synthesis
# ==========================================================================
# Each branch of the reset distribution tree (wires ending in _t1_n, _t2_n
# and _t3_n) is a register of its own. Without the keep attribute the
# coarse optimization merges the equal copies into one register per stage,
# which then drives every register of its clock across the whole die.

set branches [tee -q -s result.string select -list mvm_top/w:*_t?_n]
select mvm_top/w:*_t?_n {%ci1:+$dff[Q]} mvm_top/c:* %i
set registers [tee -q -s result.string select -list]
setattr -set keep 1
select -clear

set branch_count   [llength [split [string trim $branches] "\n"]]
set register_count [llength [split [string trim $registers] "\n"]]
if {$branch_count == 0 || $register_count != $branch_count} {
  error "top_synth_keep: $branch_count reset branches, $register_count registers driving them"
}
puts "top_synth_keep: $register_count reset tree registers kept"
