# ==========================================================================
# partition_macros.tcl  Delta banks, head table and stashes of a partition
# ==========================================================================
# The pin edge (south) faces the spine. The delta banks stand along the
# north edge with their pin edges towards the context array in the middle.
# The small memories stand where logic reaches them from one side only:
# each stash in a south corner under an outer bank, and the head table
# over a channel without rows, which carries the nets that pass it.
# Macros are found by master.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Each macro moves towards the core's centre until its pin centres lie on
# the M4 tracks (y) and the M5 tracks (x). With pins half a pitch off the
# M4 tracks, detailed routing found no path into the south-west stash
# (DRT-0255).
proc track_step {layer_name direction} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

proc snap {position offset origin step toward} {
  set phase [expr {($position + $offset - $origin) % $step}]
  if {$phase == 0} {
    return $position
  }
  if {$toward > 0} {
    return [expr {$position + $step - $phase}]
  }
  return [expr {$position - $phase}]
}

proc place_at {inst x y orient} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set master [$inst getMaster]
  set pin_box ""
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin_box $box
          break
        }
      }
      break
    }
    if {$pin_box ne ""} {
      break
    }
  }
  if {$pin_box eq ""} {
    error "partition_macros: [$master getName] has no M4 pin"
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient eq "MY"} {
    set pin_x [expr {[$master getWidth] - $pin_x}]
  }

  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  lassign [track_step M5 x] origin step
  set centre_x [expr {$x + [$master getWidth] / 2}]
  set x [snap $x $pin_x $origin $step [expr {($centre_x < ([$core xMin] + [$core xMax]) / 2) ? 1 : -1}]]
  lassign [track_step M4 y] origin step
  set centre_y [expr {$y + [$master getHeight] / 2}]
  set y [snap $y $pin_y $origin $step [expr {($centre_y < ([$core yMin] + [$core yMax]) / 2) ? 1 : -1}]]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 910 [format "%s (%s) at (%.3f, %.3f) %s" [$inst getName] [$master getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient]
}

# --------------------------------------------------------------- sizes
set banks   [macros_of $block fakeram_256x128]
set heads   [macros_of $block fakeram_256x64]
set stashes [macros_of $block fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $heads] != 1 || [llength $stashes] != 2} {
  error "partition_macros: expected 4 banks, 1 head table and 2 stashes, found\
         [llength $banks], [llength $heads] and [llength $stashes]"
}
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($micron)}]
set head_width  [expr {[[[lindex $heads 0] getMaster] getWidth] / double($micron)}]
set stash_width [expr {[[[lindex $stashes 0] getMaster] getWidth] / double($micron)}]

# --------------------------------------------------------------- row cutting
proc cut_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set count   [$row getSiteCount]
    set left    [expr {max(0, ($x0 - $origin_x) / $spacing)}]
    set skip    [expr {min($count, ($x1 - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    if {$skip < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$count - $skip}] $spacing
    }
  }
}

# --------------------------------------------------------------- delta banks
# West pair mirrored so that its pins face east, east pair in R0. The 265
# signals of an outer bank leave southwards through a 12 um channel on its
# pin side, on M3 and M5 at about 40 tracks a micron.
set bank_channel 12.0
set bank_y [expr {$core_y1 - $bank_height}]
place_at [lindex $banks 0] $core_x0                                            $bank_y MY
place_at [lindex $banks 1] [expr {$core_x0 + $bank_width + $bank_channel}]     $bank_y MY
place_at [lindex $banks 2] [expr {$core_x1 - 2 * $bank_width - $bank_channel}] $bank_y R0
place_at [lindex $banks 3] [expr {$core_x1 - $bank_width}]                     $bank_y R0

# --------------------------------------------------------------- stashes
# The reorder stash stands in the south-west corner next to the result
# pins, and the base stash in the south-east corner, pins facing the middle.
# Each fits in the band below its outer bank.
place_at [lindex $stashes 1] $core_x0                           $core_y0 MY
place_at [lindex $stashes 0] [expr {$core_x1 - $stash_width}]   $core_y0 R0

# --------------------------------------------------------------- head table
# The head table stands just east of the lane pins, which end at a third of
# the die width (68.7 um), 10 um above the pin edge. The channel below it
# has no rows, so the nets between the request intake on its west and the
# insert apply on its east pass under it inside their boxes. Standing on
# the pin edge, it left 309 nets with no way round.
set head_x 70.0
set head_y [expr {$core_y0 + 10.0}]
place_at [lindex $heads 0] $head_x $head_y R0
cut_rows $block [expr {round(($head_x - 1.0) * $micron)}] [expr {round($core_y0 * $micron)}] \
  [expr {round(($head_x + $head_width + 1.0) * $micron)}] [expr {round($head_y * $micron)}]

# --------------------------------------------------------------- keep-outs
source [file join [file dirname [info script]] macro_keepouts.tcl]
foreach inst [concat $banks $heads $stashes] {
  add_macro_keepout $inst
}

# --------------------------------------------------------------- outer channels
# M1 to M4 are blocked over every bank and M5 runs north to south, so the
# signals of an outer bank can reach the middle only below the inner bank.
# With cells in the channel beside the outer bank, the global router took
# the straight way over the inner bank and ended with 4,575 overflowing
# cells. Each outer channel therefore has no rows beside its bank, which
# puts the bank's registers below the banks and the way round inside every
# net's box. A placement blockage alone left taps and some cells there that
# detailed placement could not move far enough.
set channel_y0 [expr {round($bank_y * $micron)}]
set channel_y1 [expr {round($core_y1 * $micron)}]
foreach channel_x0 [list [expr {$core_x0 + $bank_width}] [expr {$core_x1 - $bank_width - $bank_channel}]] {
  set x0 [expr {round($channel_x0 * $micron)}]
  set x1 [expr {round(($channel_x0 + $bank_channel) * $micron)}]
  cut_rows $block $x0 $channel_y0 $x1 $channel_y1
  odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1
  utl::info FLW 911 [format "no rows beside an outer bank: x %.3f to %.3f, y %.3f to %.3f" \
    $channel_x0 [expr {$channel_x0 + $bank_channel}] $bank_y $core_y1]
}

# --------------------------------------------------------------- inner banks' outer corners
# The signals of an outer bank turn round the pin-side bottom corner of
# the inner bank on their way below it. In the narrowed outline, whose
# middle is 12 um narrower, detailed routing kept eight violations there
# from its 27th iteration on, between bank 3's write data, hold buffer
# chains, the macro's obstruction and the grid (runs/mvm_narrow_outline.rst,
# section 7). PARTITION_CORNER_KEEPOUT (um, 0 if unset) keeps cells out of
# a square of that side beside the halo at each such corner, on both sides
# of the bank's bottom edge, so that the turn has free tracks.
set corner_keepout [expr {[info exists ::env(PARTITION_CORNER_KEEPOUT)] && $::env(PARTITION_CORNER_KEEPOUT) ne "" ? $::env(PARTITION_CORNER_KEEPOUT) : 0.0}]
if {$corner_keepout > 0} {
  set halo 1.0
  if {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne ""} { set halo $::env(MACRO_HALO) }
  foreach inst [list [lindex $banks 1] [lindex $banks 2]] side {east west} {
    set box [$inst getBBox]
    set y [expr {[$box yMin] / double($micron)}]
    if {$side eq "west"} {
      set x1 [expr {[$box xMin] / double($micron) - $halo}]
      set x0 [expr {$x1 - $corner_keepout}]
    } else {
      set x0 [expr {[$box xMax] / double($micron) + $halo}]
      set x1 [expr {$x0 + $corner_keepout}]
    }
    set y0 [expr {$y - $halo - $corner_keepout}]
    set y1 [expr {$y + $corner_keepout}]
    # Rows are cut as well, or taps and end caps stand in the blockage
    # and the placement check fails (DPL-0033).
    set box_db [list [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
                     [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
    cut_rows $block {*}$box_db
    odb::dbBlockage_create $block {*}$box_db
    utl::info FLW 912 [format "corner keep-out of [$inst getName]: x %.3f to %.3f, y %.3f to %.3f" $x0 $x1 $y0 $y1]
  }
}
