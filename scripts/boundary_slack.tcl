# SETTINGS OF THE CALLER
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDCS BOUNDARY_REPORT BOUNDARY_COMMIT THREADS} {
  if {![info exists ::env($name)]} {
    error "boundary_slack.tcl: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(THREADS)

# DESIGN
# The inputs are those of flat timing, which checks them.
foreach liberty $::env(FLAT_LIBS) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design wrw_top
dict for {scope file} $::env(FLAT_PARASITICS) {
  if {$scope eq "wrw_top"} {
    read_spef $file
  } else {
    read_spef -path $scope $file
  }
}
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# BUDGETS
# The split of flat timing. Times at a boundary pin count from the mean clock arrival over all registers.
set reference [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30
proc port_group {instance port} {
  if {$instance eq "u_reorder" && [string match wqe_* $port]} {
    return wqe
  }
  return partition
}
proc outside_budget {group} {
  if {$group eq "wqe"} {
    if {$::mode eq "shift"} {
      return [expr {0.2 * $::period + 50}]
    }
    return 480.0
  }
  return [expr {0.7 * $::period}]
}

# MARGINS ON EACH SIDE
# The boundary is the partition's own port cell, as in flat timing. Each side is taken at its worst transition,
# so the two sides of a pin need not add up to its slack.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc side_margins {pin direction group} {
  set budget [outside_budget $group]
  set margins {}
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set required_late [get_property $pin required_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    set required_early [get_property $pin required_min_$edge]
    if {[finite $late] && [finite $required_late]} {
      set at_pin [expr {$late - $::reference}]
      set needed [expr {$required_late - $::reference}]
      if {$direction eq "output"} {
        set launch_budget [expr {$::period - $budget - $::setup_uncertainty}]
        lappend margins inside setup [expr {$launch_budget - $at_pin}] outside setup [expr {$needed - $launch_budget}]
      } else {
        lappend margins outside setup [expr {$budget - $at_pin}] inside setup [expr {$needed - $budget}]
      }
    }
    if {[finite $early] && [finite $required_early]} {
      set launch [expr {$direction eq "output" ? "inside" : "outside"}]
      set capture [expr {$direction eq "output" ? "outside" : "inside"}]
      lappend margins $launch hold [expr {$early - $::reference}] $capture hold [expr {$::reference - $required_early}]
    }
  }
  return $margins
}

set report [open $::env(BOUNDARY_REPORT) w]
puts $report "boundary slack of wrw_top, mode $mode, corner $corner"
puts $report "commit: $::env(BOUNDARY_COMMIT)"
puts $report "netlists: $::env(FLAT_NETLISTS)"
puts $report "parasitics: $::env(FLAT_PARASITICS)"
puts $report [format "reference %.1f ps, period %.1f ps" $reference $period]
puts $report [format "%-9s %-10s %-10s %-7s %-7s %-5s %8s %8s  %s" "" instance group direction side check margin budget port]

set partitions [lsort [lmap cell [get_cells * -filter "is_hierarchical == true"] {get_full_name $cell}]]
set timed 0
foreach instance $partitions {
  set worst {}
  foreach hierarchical [get_pins $instance/*] {
    set name [get_full_name $hierarchical]
    set port [string range $name [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $hierarchical direction]
    set group [port_group $instance $port]
    set inner [get_nets -quiet $name]
    if {[llength $inner] != 1 || [get_full_name $inner] ne $name} {
      error "boundary_slack.tcl: no net $name inside $instance"
    }
    set port_pins [get_pins -of_objects $inner -filter "is_hierarchical == false && direction == $direction"]
    foreach pin $port_pins {
      foreach {side check margin} [side_margins $pin $direction $group] {
        incr timed
        set key [list $group $direction $side $check]
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin $port]
        }
      }
    }
  }
  dict for {key value} $worst {
    lassign $key group direction side check
    lassign $value margin port
    set outside [outside_budget $group]
    if {$check eq "hold"} {
      set budget 0.0
    } elseif {$side eq "outside"} {
      set budget $outside
    } else {
      set budget [expr {$period - $outside}]
    }
    puts $report [format "%-9s %-10s %-10s %-7s %-7s %-5s %8.1f %8.1f  %s" worst $instance $group $direction $side \
      $check $margin $budget $port]
  }
}

# A run that timed no boundary pin has measured nothing.
if {$timed == 0} {
  close $report
  error "boundary_slack.tcl: no partition port is timed in mode $mode"
}
puts $report "BOUNDARY SLACK DONE $mode $corner: $timed margins from [llength $partitions] partitions"
close $report
