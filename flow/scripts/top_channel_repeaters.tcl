# ==========================================================================
# top_channel_repeaters.tcl  Long nets repeated in the channels, not the spine
# ==========================================================================
# Placement repair lines each long net with repeaters along its straight
# path, most of which lies over the partitions, where there are no rows.
# Moved to the nearest free row, those repeaters end up in the spine, so
# every segment between two of them runs along the spine, which then
# carries most lane buses twice over (global routing of run p did not
# converge; runs/mvm_top_base_route.rst section 6).
#
# Here the repair repeaters that stand between the west and east strips are
# removed, and each net that still spans a channel between two partition
# columns gets one repeater in each channel that it crosses. A lane net's
# repeaters stand at the height of its west-strip end, kept inside the row
# of partitions that it serves, so that its segments run over that row on
# M6 and reach the spine only at its partition. The insert bus, whose
# loads stand in the spine, runs beside it over the rows. One repeater every
# partition width (about 210 um of M6) keeps the slew well under the
# limit; the timing repair after placement adds more where a path needs it.
#
# Needs: a placed database with the partitions placed and FIRM.
# Sets:  ::top_channel_repeaters (count of repeaters added)

set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]

set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$repeater_master eq "NULL"} {
  error "top_channel_repeaters: BUFx6f_ASAP7_75t_L not found"
}

# --------------------------------------------------------------- geometry
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend outlines [$inst getBBox] }
}
if {[llength $outlines] != 8} {
  error "top_channel_repeaters: [llength $outlines] partitions found, 8 expected"
}
set west_end  [$core xMax]
set east_end  [$core xMin]
set spine_low  [$core yMin]
set spine_high [$core yMax]
set centre_y   [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $outlines {
  set west_end [expr {min($west_end, [$box xMin])}]
  set east_end [expr {max($east_end, [$box xMax])}]
  if {([$box yMin] + [$box yMax]) / 2 < $centre_y} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
# Channels: the middle of each gap between two columns
set channels {}
foreach box $outlines {
  foreach other $outlines {
    set gap [expr {[$other xMin] - [$box xMax]}]
    if {$gap > 0 && $gap < 20 * $microns} {
      lappend channels [expr {([$other xMin] + [$box xMax]) / 2}]
    }
  }
}
set channels [lsort -integer -unique $channels]
if {[llength $channels] != 3} {
  error "top_channel_repeaters: channels at {$channels}, 3 expected"
}
set inset [expr {round(3.0 * $microns)}]
set south_limits [list [expr {[$core yMin] + $inset}] [expr {$spine_low - $inset}]]
set north_limits [list [expr {$spine_high + $inset}] [expr {[$core yMax] - $inset}]]
utl::info FLW 940 [format "Channels at %s um, spine %.2f to %.2f um." \
  [join [lmap c $channels {format %.2f [expr {$c / double($microns)}]}] ", "] \
  [expr {$spine_low / double($microns)}] [expr {$spine_high / double($microns)}]]

proc channel_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------- remove
# The repair repeaters (named wire*) between the strips. Each is a buffer
# with one input and one output net; its loads move to its input net.
set removed 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  lassign [channel_centre $inst] x y
  if {$x <= $west_end || $x >= $east_end} continue
  set in_term  [$inst findITerm A]
  set out_term [$inst findITerm Y]
  set net_in  [$in_term getNet]
  set net_out [$out_term getNet]
  if {$net_in eq "NULL" || $net_out eq "NULL"} continue
  if {[llength [$net_out getBTerms]] || [$net_out isSpecial]} continue
  set loads {}
  foreach iterm [$net_out getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads { $iterm disconnect; $iterm connect $net_in }
  odb::dbNet_destroy $net_out
  incr removed
}

# --------------------------------------------------------------- insert
# Nets whose pins lie on both sides of at least one channel. Clock nets
# are left to the tree builder, and nets of many loads (test controls,
# reset distribution) to the repair of their fanout.
set added 0
set nets_repeated 0
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set sinks {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$clock || $driver eq "" || ![llength $sinks] || [llength $sinks] > 16} continue

  lassign [channel_centre $driver] driver_x driver_y
  # Channels between the driver and each sink, on each side
  set crossing {}
  foreach sink $sinks {
    lassign [channel_centre $sink] sink_x sink_y
    foreach channel $channels {
      if {($channel - $driver_x) * ($sink_x - $channel) > 0} { lappend crossing $channel }
    }
  }
  if {![llength $crossing]} continue
  set crossing [lsort -integer -unique $crossing]

  # Path height. A net with an end in the west strip (a lane) keeps the
  # height of that end, scaled from the half of the core that it lies in
  # onto the row of partitions on that side, so that the lanes of one row
  # share its height and none runs in the spine. Any other net (the insert
  # bus) runs just beside the spine, over the north and south rows in turn.
  set west_y ""
  if {$driver_x < $west_end} { set west_y $driver_y }
  foreach sink $sinks {
    lassign [channel_centre $sink] sink_x sink_y
    if {$sink_x < $west_end} { set west_y $sink_y }
  }
  if {$west_y ne ""} {
    if {$west_y < $centre_y} {
      lassign $south_limits low high
      set share [expr {($centre_y - $west_y) / double($centre_y - [$core yMin])}]
      set path_y [expr {round($high - $share * ($high - $low))}]
    } else {
      lassign $north_limits low high
      set share [expr {($west_y - $centre_y) / double([$core yMax] - $centre_y)}]
      set path_y [expr {round($low + $share * ($high - $low))}]
    }
  } else {
    set offset [expr {$inset + ($nets_repeated / 2 % 16) * $microns}]
    if {$nets_repeated % 2} {
      set path_y [expr {$spine_high + $offset}]
    } else {
      set path_y [expr {$spine_low - $offset}]
    }
  }

  # One chain on each side of the driver, nearest channel first
  foreach side {east west} {
    if {$side eq "east"} {
      set chain [lsort -integer [lmap c $crossing {if {$c > $driver_x} {set c} else continue}]]
    } else {
      set chain [lsort -integer -decreasing [lmap c $crossing {if {$c < $driver_x} {set c} else continue}]]
    }
    set current $net
    foreach channel $chain {
      set inst    [odb::dbInst_create $block $repeater_master channel_repeater_$index]
      set net_new [odb::dbNet_create $block channel_repeater_${index}_net]
      incr index
      $inst setLocation [expr {$channel - [$repeater_master getWidth] / 2}] \
                        [expr {$path_y - [$repeater_master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $current
      [$inst findITerm Y] connect $net_new
      foreach sink $sinks {
        if {[$sink getNet] ne $current} continue
        lassign [channel_centre $sink] sink_x sink_y
        if {($channel - $driver_x) * ($sink_x - $channel) > 0} {
          $sink disconnect
          $sink connect $net_new
        }
      }
      set current $net_new
      incr added
    }
  }
  incr nets_repeated
}
global_connect
set ::top_channel_repeaters $added
utl::info FLW 941 "$removed repair repeaters between the strips removed,\
  $added channel repeaters added on $nets_repeated nets."
