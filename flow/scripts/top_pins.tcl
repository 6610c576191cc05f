# ==========================================================================
# top_pins.tcl  Top pin placement by edge and lane
# ==========================================================================
# Runs after the power grid, so that pins on M7 fall between its straps.

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]

# --------------------------------------------------------------- procs
# Tracks of a layer from low up to, but not including, high (database units)
proc tracks_between {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set found {}
  foreach track $all {
    if {$track >= $low && $track < $high} { lappend found $track }
  }
  return $found
}

# Spread the pins evenly over the tracks, in the order given
proc spread {names tracks} {
  set count [llength $names]
  set free  [llength $tracks]
  if {$free < $count} {
    error "[llength $names] pins need more than the $free tracks given"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $free / 2 : round($i * ($free - 1) / double($count - 1))}]
    lappend placed [lindex $names $i] [lindex $tracks $index]
  }
  return $placed
}

proc bits {port low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$port\[$bit\]" }
  return $names
}

proc to_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pins on the west or east edge (M4) and on the north or south edge (M7)
proc place_side {side placed} {
  set die [[ord::get_db_block] getDieArea]
  foreach {name track} $placed {
    set at [to_microns $track]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $at] \
                -pin_size {0.4 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list [to_microns [$die xMax]] $at] \
                -pin_size {0.4 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M7 -location [list $at [to_microns [$die yMax]]] \
                -pin_size {0.032 0.4} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M7 -location [list $at 0] \
                -pin_size {0.032 0.4} -force_to_die_boundary }
    }
  }
}

# --------------------------------------------------------------- spine
set partition_height [[[ord::get_db] findMaster mvm_partition] getHeight]
set spine_low  [expr {[$core yMin] + $partition_height}]
set spine_high [expr {$spine_low + round($::env(TOP_SPINE) * $microns)}]
set spine_mid  [expr {($spine_low + $spine_high) / 2}]

# --------------------------------------------------------------- west edge
# Lane 0 is northmost. Lanes 0 to 3 share the north half and lanes 4 to 7
# the south half. Each lane keeps its request, result and partition scan
# pins together. Reset and test pins sit at the spine.
set north_low  $spine_high
set north_high [$core yMax]
set south_low  [$core yMin]
set south_high $spine_low

for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "req_tvalid\[$lane\]" "req_tuser\[$lane\]" "req_tready\[$lane\]"]
  lappend names {*}[bits req_tdata [expr {104 * $lane}] [expr {104 * $lane + 103}]]
  lappend names "res_tvalid\[$lane\]" "res_tready\[$lane\]"
  lappend names {*}[bits res_tdata [expr {72 * $lane}] [expr {72 * $lane + 71}]]
  lappend names {*}[bits scan_in [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  lappend names {*}[bits scan_out [expr {8 * $lane}] [expr {8 * $lane + 7}]]

  # Bands run north to south, so the first name takes the highest track
  if {$lane < 4} {
    set band [expr {($north_high - $north_low) / 4}]
    set high [expr {$north_high - $lane * $band}]
  } else {
    set band [expr {($south_high - $south_low) / 4}]
    set high [expr {$south_high - ($lane - 4) * $band}]
  }
  set low [expr {$high - $band}]
  set tracks [lreverse [tracks_between M4 $low $high]]
  place_side west [spread $names $tracks]
}

set names {rst_core_n scan_en test_mode}
lappend names {*}[bits scan_in 64 67] {*}[bits scan_out 64 67]
set tracks [lreverse [tracks_between M4 $spine_low $spine_high]]
place_side west [spread $names $tracks]

# --------------------------------------------------------------- east edge
# The insert stream is centred on the spine, three tracks apart
set names {ins_valid ins_ready}
lappend names {*}[bits ins_data 0 159]
set pitch  [expr {round(0.144 * $microns)}]
set half   [expr {[llength $names] * $pitch / 2}]
set tracks [lreverse [tracks_between M4 [expr {$spine_mid - $half}] [expr {$spine_mid + $half}]]]
place_side east [spread $names $tracks]

# --------------------------------------------------------------- north and south edges
# The pass-through stays inside the middle half of the narrowed outline.
# In the base outline that outline is TOP_NARROWED_BY narrower at the east.
if {[info exists ::env(TOP_PASS_WINDOW)]} {
  lassign $::env(TOP_PASS_WINDOW) window_low window_high
  set window_low  [expr {round($window_low * $microns)}]
  set window_high [expr {round($window_high * $microns)}]
} else {
  set narrowed [expr {[$die dx] * (1.0 - $::env(TOP_NARROWED_BY))}]
  set window_low  [expr {round([$die xMin] + $narrowed / 4)}]
  set window_high [expr {round([$die xMin] + 3 * $narrowed / 4)}]
}

# Tracks on M7 that keep clear of the supply straps
set clearance [expr {round(0.1 * $microns)}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}
set free {}
foreach track [tracks_between M7 $window_low $window_high] {
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$track >= $low && $track <= $high} { set clear 0; break }
  }
  if {$clear} { lappend free $track }
}

# clk_core enters on the south edge at the middle of the channel between
# the two middle partition columns, where its trunk starts (top_pre_cts.tcl).
# The narrowed outline gives the base outline's x in TOP_CLOCK_PIN_X, so the
# pin keeps its place. The M7 tracks within a micron of it are kept from the
# pass-through pins for the trunk's wider rule.
if {[info exists ::env(TOP_CLOCK_PIN_X)]} {
  set clock_x [expr {round($::env(TOP_CLOCK_PIN_X) * $microns)}]
} else {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set columns [lsort -integer -unique $columns]
  if {[llength $columns] != 8} {
    error "top_pins: expected four partition columns, found edges $columns"
  }
  set clock_x [expr {([lindex $columns 3] + [lindex $columns 4]) / 2}]
}
set clock_track ""
foreach track $free {
  if {$clock_track eq "" || abs($track - $clock_x) < abs($clock_track - $clock_x)} {
    set clock_track $track
  }
}
if {$clock_track eq "" || abs($clock_track - $clock_x) > $microns} {
  error "top_pins: no free M7 track near x [to_microns $clock_x] for clk_core"
}
place_side south [list clk_core $clock_track]
set kept {}
foreach track $free {
  if {abs($track - $clock_track) > $microns} { lappend kept $track }
}
set free $kept

# fab_out_data[i] leaves on the south edge at the x of fab_in_data[i]. The
# clock, reset and fab scan pins take the middle of the north edge.
set middle [list clk_fab rst_fab_n "scan_in\[68\]" "scan_out\[68\]" "scan_in\[69\]" "scan_out\[69\]"]
set north_names [concat [bits fab_in_data 0 271] $middle [bits fab_in_data 272 543]]
set north [spread $north_names $free]
place_side north $north

set south {}
foreach {name track} $north {
  if {[regexp {^fab_in_data\[(\d+)\]$} $name -> bit]} {
    lappend south "fab_out_data\[$bit\]" $track
  }
}
place_side south $south

# --------------------------------------------------------------- check
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced top pins have no place"
}
puts "Top pins placed: [expr {[llength $north] / 2}] north, [expr {[llength $south] / 2}] south"
