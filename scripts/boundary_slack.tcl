# SETTINGS OF THE CALLER
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDCS BOUNDARY_REPORT BOUNDARY_COMMIT
              BOUNDARY_TREE THREADS} {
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

# TIMES AT THE BOUNDARY
# The boundary is the partition's own port cell, as in flat timing: the pin that drives the port's net inside the
# partition, or the pin that the net reaches first. Every time counts from the mean clock arrival over all registers.
# The budgets are applied by scripts/budget_table.py, so this report holds no budget.
set reference [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]

proc relative {value} {
  if {![string is double -strict $value] || abs($value) >= 1e20} {
    return -
  }
  return [format %.1f [expr {$value - $::reference}]]
}

set report [open $::env(BOUNDARY_REPORT) w]
puts $report "boundary times of wrw_top, mode $mode, corner $corner"
puts $report "commit: $::env(BOUNDARY_COMMIT)"
puts $report "tree: $::env(BOUNDARY_TREE)"
puts $report "netlists: $::env(FLAT_NETLISTS)"
puts $report "parasitics: $::env(FLAT_PARASITICS)"
puts $report [format "reference %.1f ps, period %.1f ps" $reference $period]
puts $report "columns: instance port direction edge late needed early held"

set partitions [lsort [lmap cell [get_cells * -filter "is_hierarchical == true"] {get_full_name $cell}]]
set timed 0
foreach instance $partitions {
  foreach hierarchical [get_pins $instance/*] {
    set name [get_full_name $hierarchical]
    set port [string range $name [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $hierarchical direction]
    set inner [get_nets -quiet $name]
    if {[llength $inner] != 1 || [get_full_name $inner] ne $name} {
      error "boundary_slack.tcl: no net $name inside $instance"
    }
    foreach pin [get_pins -of_objects $inner -filter "is_hierarchical == false && direction == $direction"] {
      foreach edge {rise fall} {
        set times [lmap property {arrival_max required_max arrival_min required_min} {
          relative [get_property $pin ${property}_$edge]
        }]
        if {[lsearch -exact -not $times -] < 0} {
          continue
        }
        incr timed
        puts $report "pin $instance $port $direction $edge [join $times { }]"
      }
    }
  }
}

# A run that timed no boundary pin has measured nothing.
if {$timed == 0} {
  close $report
  error "boundary_slack.tcl: no partition port is timed in mode $mode"
}
puts $report "BOUNDARY SLACK DONE $mode $corner: $timed pin edges from [llength $partitions] partitions"
close $report
