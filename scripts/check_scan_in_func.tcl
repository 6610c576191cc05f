# ==========================================================================
# check_scan_in_func.tcl  Partition scan inputs reach only scan-selected pins
# ==========================================================================
# Run by check_scan_in_func.sh in sta. Every cell input that a scan_in port
# reaches through repeaters must be the SI pin of a scan flop whose SE pin
# is driven, through repeaters only, from the port named in CHECK_ENABLE.
# With that port at 0, as in the functional mode, no scan_in value is
# captured.

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design mvm_partition

set enable $::env(CHECK_ENABLE)
set inputs [get_ports scan_in*]
if {[llength $inputs] != 8} {
  puts "check_scan_in_func: FAIL, [llength $inputs] scan_in ports found, 8 expected"
  exit 1
}

# Cells that pass a signal on unchanged
proc is_repeater {cell} {
  return [regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]
}

# Pins that a net drives, followed through repeaters
proc loads_of {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $i] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# Where a pin's signal comes from, followed back through repeaters
proc source_of {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set ports [get_ports -quiet [get_full_name $net]]
    if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![is_repeater $cell]} { return [get_full_name $driver] }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return ""
}

set failures 0
set checked 0
foreach port $inputs {
  set endpoints [loads_of [get_nets [get_full_name $port]]]
  if {![llength $endpoints]} {
    puts "[get_full_name $port]: reaches no cell"
    incr failures
  }
  foreach pin $endpoints {
    incr checked
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      puts "[get_full_name $port] reaches [get_full_name $pin], which is no scan input"
      incr failures
      continue
    }
    set select [get_pins -of_objects $cell -filter "lib_pin_name==SE"]
    set source [source_of $select]
    if {$source ne $enable} {
      puts "[get_full_name $select] is driven from '$source', not from $enable"
      incr failures
    }
  }
}
if {$failures} {
  puts "check_scan_in_func: FAIL, $failures of $checked scan_in endpoints"
  exit 1
}
puts "check_scan_in_func: PASS, $checked scan_in endpoints are SI pins selected by $enable"
exit 0
