# ==========================================================================
# top_pdn.tcl  Top power grid over the partitions and strips
# ==========================================================================

# --------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- partitions
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}

# --------------------------------------------------------------- M5 offset
# Every channel between two partitions needs a regular M5 pair. Where none
# fits, pdngen repairs the channel on the lowest strap layer, which is M3,
# and the channel rails then have no way up to M6.
set halo          1.0
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set core_left     [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set channels {}
foreach left $partitions {
  set left_box [$left getBBox]
  set right_edge ""
  foreach right $partitions {
    set right_box [$right getBBox]
    if {[$right_box xMin] < [$left_box xMax]} continue
    if {[$right_box yMin] >= [$left_box yMax] || [$right_box yMax] <= [$left_box yMin]} continue
    if {$right_edge eq "" || [$right_box xMin] < $right_edge} { set right_edge [$right_box xMin] }
  }
  if {$right_edge ne ""} {
    lappend channels [list [expr {[$left_box xMax] / double($dbu) + $halo}] \
                           [expr {$right_edge / double($dbu) - $halo}]]
  }
}

set fitting {}
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
  set offset [expr {$step * 0.048}]
  set fits 1
  foreach channel $channels {
    lassign $channel channel_left channel_right
    set index [expr {ceil(($channel_left + $strap_width / 2 - $core_left - $offset) / $strap_pitch)}]
    set pair_left [expr {$core_left + $offset + $index * $strap_pitch - $strap_width / 2}]
    if {$pair_left + $pair_width > $channel_right} { set fits 0 }
  }
  if {$fits} { lappend fitting $offset }
}
if {$fitting eq ""} {
  error "no M5 strap offset puts a pair in every partition channel"
}
set strap_offset [lindex $fitting [expr {[llength $fitting] / 2}]]
set stitch_offset [expr {$strap_offset + $strap_pitch / 2}]
puts "top_pdn: M5 offset $strap_offset um, M3 offset $stitch_offset um, [llength $channels] channels"

# --------------------------------------------------------------- core grid
# M7 straps are the block's supply pins. M6 and M7 run over the whole
# outline. Rails, M3 and M5 straps exist only where there are rows (strips,
# spine and channels), because the partitions obstruct M1 to M5.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M3 stitches tie each rail to its neighbours of the same net. The rails at
# the spine edges lose their M5 vias next to the partitions' M5 pins and
# reach the grid only through these.
add_pdn_stripe -grid top -layer M3 -width 0.09  -spacing 0.126 -pitch 10.8 -offset $stitch_offset
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart, under the 45 nm that the
# rule deck asks for, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# --------------------------------------------------------------- partition grid
# The partitions' M5 straps are their supply pins, reached from M6
set masters {}
foreach inst $partitions { lappend masters [[$inst getMaster] getName] }
define_pdn_grid -macro -cells [lsort -unique $masters] -name partition \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M5 M6}
