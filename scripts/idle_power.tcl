# SETTINGS OF THE CALLER
foreach name {IDLE_LEVEL IDLE_LIBS IDLE_NETLISTS IDLE_PARASITICS IDLE_ACTIVITY IDLE_SCOPE IDLE_START_PS IDLE_WINDOW_PS
              IDLE_PERIOD_PS IDLE_MACROS IDLE_MACRO_MW IDLE_REPORT} {
  if {![info exists ::env($name)]} {
    error "idle_power.tcl: $name is not set"
  }
}
set level $::env(IDLE_LEVEL)
set parasitics $::env(IDLE_PARASITICS)
set activity $::env(IDLE_ACTIVITY)
set macro_mw $::env(IDLE_MACRO_MW)

foreach file [concat $::env(IDLE_LIBS) $::env(IDLE_NETLISTS) [dict values $parasitics] $activity] {
  if {![file readable $file]} {
    error "idle_power.tcl: missing input $file"
  }
}

# DESIGN
# The top reads no partition Liberty, so each partition instance links to its own routed netlist.
foreach liberty $::env(IDLE_LIBS) {
  read_liberty $liberty
}
foreach netlist $::env(IDLE_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# PARASITICS
# Each file must describe the level that it is read for. The level's own file is keyed by its module,
# and each partition's by its instance.
proc spef_design {file} {
  set source [open $file]
  set design ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $source
  return $design
}

dict for {scope file} $parasitics {
  if {$scope eq $level} {
    set expected $level
  } else {
    set instance [get_cells -quiet $scope]
    if {[llength $instance] != 1} {
      error "idle_power.tcl: no instance $scope for $file"
    }
    set expected [get_property $instance ref_name]
  }
  set design [spef_design $file]
  if {$design ne $expected} {
    error "idle_power.tcl: $file describes $design, not $expected of $scope"
  }
  if {$scope eq $level} {
    read_spef $file
  } else {
    read_spef -path $scope $file
  }
}

# A driver with a load must have parasitics. A net without a load has no wire to switch.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "idle_power.tcl: [llength $missing] loaded drivers have no parasitics, the first [lindex $missing 0]"
}

# PORTS
# Drivers and loads as the level's constraints give them. No clock is defined, so every activity comes
# from the simulation and none from a clock's waveform.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ACTIVITY
# The record must span exactly the idle window, or the run ended early.
set source [open $activity]
set header [read $source 2000]
close $source
if {![regexp {\(TIMESCALE\s+1\s*ps\)} $header] || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  error "idle_power.tcl: $activity gives no duration in ps"
}
if {$duration != $::env(IDLE_WINDOW_PS)} {
  error "idle_power.tcl: $activity spans $duration ps, not the window of $::env(IDLE_WINDOW_PS) ps"
}
read_saif -scope $::env(IDLE_SCOPE) $activity

# Every connected signal pin of a cell must have its activity from the record.
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "idle_power.tcl: no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  error "idle_power.tcl: the design has no cell pins"
}
set annotated_pct [expr {100.0 * ($pins - [llength $unannotated]) / $pins}]
if {$annotated_pct < 95.0} {
  error "idle_power.tcl: only [format %.1f $annotated_pct]% of $pins pins have activity from $activity,\
    not [lrange $unannotated 0 4]"
}

# POWER
report_power -digits 4

set parts {0.0 0.0 0.0}
set memory_liberty 0.0
set copies [dict create]
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set parts [lmap sum $parts watts [lrange $power 0 2] {expr {$sum + $watts}}]
  set master [get_property $inst ref_name]
  if {$master in $::env(IDLE_MACROS)} {
    dict incr copies $master
    set memory_liberty [expr {$memory_liberty + [lindex $power 3]}]
  }
}
lassign $parts internal switching leakage

# ASSUMED MEMORY POWER
# Each memory copy adds the flat estimate of its level's limits to what its Liberty states, whatever its
# activity, as sign-off does.
set assumed 0.0
set assumed_terms {}
foreach master $::env(IDLE_MACROS) {
  if {![dict exists $macro_mw $master]} {
    error "idle_power.tcl: no assumed power for $master"
  }
  if {![dict exists $copies $master]} {
    error "idle_power.tcl: $level holds no $master"
  }
  set count [dict get $copies $master]
  set assumed [expr {$assumed + $count * [dict get $macro_mw $master] / 1e3}]
  lappend assumed_terms "$count $master at [dict get $macro_mw $master] mW"
}
set total [expr {$internal + $switching + $leakage + $assumed}]

# REPORT
proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

set from_ps $::env(IDLE_START_PS)
set cycles [expr {$duration / $::env(IDLE_PERIOD_PS)}]
set report [open $::env(IDLE_REPORT) w]
puts $report "level $level"
puts $report "corner typical"
puts $report "window_ns [format %.3f [expr {$from_ps / 1e3}]] [format %.3f [expr {($from_ps + $duration) / 1e3}]]"
puts $report "window_cycles $cycles"
puts $report "annotated_pct [format %.2f $annotated_pct] of $pins pins"
puts $report "internal_mw [milliwatts $internal]"
puts $report "switching_mw [milliwatts $switching]"
puts $report "leakage_mw [milliwatts $leakage]"
puts $report "assumed_mw [milliwatts $assumed] ([join $assumed_terms {, }])"
puts $report "total_mw [milliwatts $total]"
puts $report "memory_liberty_mw [milliwatts $memory_liberty] (part of the internal, switching and leakage power)"
puts $report "parasitics $parasitics"
close $report
puts "IDLE POWER $level: [milliwatts $total] mW over $cycles idle cycles"
