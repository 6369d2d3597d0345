source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports of a bus, lowest bit first, or the single port of that name.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "pins.tcl: no port $name"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

# A pin of one port on an edge, at a distance from the die's lower-left corner;
# it goes to the nearest free track of the layer.
proc place_on_edge {port edge layer position} {
  switch $edge {
    south { set location [list $position 0] }
    north { set location [list $position $::die_height] }
    west { set location [list 0 $position] }
    east { set location [list $::die_width $position] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spreads the ports evenly along one edge between two distances, in the order given.
proc place_edge {edge layer names first last} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set position $first
  foreach port $ports {
    place_on_edge $port $edge $layer $position
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" $count $edge $step]
}

# Puts scan_in[k] and scan_out[k] side by side in the middle of the k-th of
# equal stretches between two distances, beside the band where chain k runs.
proc place_scan_pairs {edge layer first last} {
  set inputs [port_bits scan_in]
  set outputs [port_bits scan_out]
  set stretch [expr {($last - $first) / [llength $inputs]}]
  for {set k 0} {$k < [llength $inputs]} {incr k} {
    set middle [expr {$first + ($k + 0.5) * $stretch}]
    place_on_edge [lindex $inputs $k] $edge $layer [expr {$middle - 0.5}]
    place_on_edge [lindex $outputs $k] $edge $layer [expr {$middle + 0.5}]
  }
  puts [format "pins: %d scan pairs on the %s edge, %.3f um apart" [llength $inputs] $edge $stretch]
}

source flow/partition/${level}_pins.tcl

# PIN CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}

write_stage 4_pins
