# SETTINGS OF THE CALLER
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_PARASITICS FLAT_SDCS FLAT_REPORT THREADS} {
  if {![info exists ::env($name)]} {
    error "flat_timing.tcl: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(THREADS)

# Every input must be there; a missing one fails the run rather than leaving its level untimed.
set parasitics $::env(FLAT_PARASITICS)
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [dict values $parasitics] $::env(FLAT_SDCS)] {
  if {![file readable $file]} {
    error "flat_timing.tcl: missing input $file"
  }
}

set report [open $::env(FLAT_REPORT) w]
set failures {}
proc note {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# DESIGN
# No partition's Liberty is read, so each partition instance links to its own routed netlist.
foreach liberty $::env(FLAT_LIBS) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design wrw_top

# PARASITICS
# Each file must describe the level that it is read for: its design line names that level's module.
# The top's file is keyed by the top module's name, and each partition's by its instance.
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
  set design [spef_design $file]
  if {$scope eq "wrw_top"} {
    set expected wrw_top
  } else {
    set instance [get_cells -quiet $scope]
    if {[llength $instance] != 1} {
      error "flat_timing.tcl: no instance $scope for $file"
    }
    set expected [get_property $instance ref_name]
  }
  if {$design ne $expected} {
    error "flat_timing.tcl: $file describes $design, not $expected of $scope"
  }
  if {$scope eq "wrw_top"} {
    read_spef $file
  } else {
    read_spef -path $scope $file
  }
}

# CONSTRAINTS
# The mode file sets the mode, then the top's own file follows, as in sign-off.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

note "flat timing of wrw_top, mode $mode, corner $corner"
note "netlists: $::env(FLAT_NETLISTS)"
note "parasitics: $parasitics"

# ANNOTATION
# A driver without parasitics fails, unless its net has no load, which leaves nothing to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr dangling
    continue
  }
  incr unannotated
  if {$unannotated <= 20} {
    note "  unannotated driver $name"
  }
}
note "unannotated drivers: $unannotated (and $dangling without a load)"
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics"
}

# ENDPOINTS AND CLOCKS
# check_setup gives a count line and then one name a line. A line of any other form, or a count that differs
# from the names under it, stops the run, since a finding that is not read would pass as none.
proc setup_findings {option pattern} {
  with_output_to_variable text {check_setup -verbose $option}
  set names {}
  set expected 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp "^Warning: There (?:is|are) (\\d+) $pattern\\.\$" $line -> count]} {
      incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } else {
      error "flat_timing.tcl: check_setup $option printed a line that is not read: $line"
    }
  }
  if {[llength $names] != $expected} {
    error "flat_timing.tcl: check_setup $option counts $expected and names [llength $names]"
  }
  return $names
}

proc note_names {label names} {
  foreach name [lrange $names 0 19] {
    note "  $label $name"
  }
  if {[llength $names] > 20} {
    note "  and [expr {[llength $names] - 20}] more"
  }
}

# The layout tool's timer also lists an input port that drives nothing, once the port's input delay names a
# reference pin and a set_max_delay without -to is read (rst_n, trst_n). No path ends at such a port, and the
# sign-off's timer does not count it. A listed input port is set aside only if its net has no pin at all.
set unconstrained {}
set unloaded {}
foreach name [setup_findings -unconstrained_endpoints {unconstrained endpoints?}] {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_full_name $port] eq $name && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend unloaded $name
      continue
    }
  }
  lappend unconstrained $name
}
note_names "input port without a load" $unloaded
note "input ports without a load, set aside: [llength $unloaded]"
note_names "unconstrained endpoint" $unconstrained
note "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained] > 0} {
  fail "unconstrained endpoints, the first [lindex $unconstrained 0]"
}

# A register whose clock pin has a clock but never a rising edge launches and captures nothing, and
# check_setup counts it clocked. Both kinds are counted here.
set unclocked [setup_findings -no_clock {unclocked register/latch pins?}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set rising [$paths has_next]
  $paths finish
  if {!$rising} {
    lappend unclocked [get_full_name $pin]
  }
}
set unclocked [lsort -unique $unclocked]
note_names "register without a clock edge" $unclocked
note "registers without a clock edge: [llength $unclocked]"
if {[llength $unclocked] > 0} {
  fail "registers without a clock edge, the first [lindex $unclocked 0]"
}

# SLACK OF THE WHOLE DESIGN
# The timer gives seconds.
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < 0} {
  fail [format "setup slack %.1f ps" $setup_worst]
}
if {$hold_worst < 0} {
  fail [format "hold slack %.1f ps" $hold_worst]
}
foreach check {max min} {
  note "worst [expr {$check eq "max" ? "setup" : "hold"}] ends"
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    note [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# CLOCK ARRIVAL BY LEVEL
# The mean arrival over all registers is the reference of the top's port budgets. Each partition's
# own mean should stay within 30 ps of the top's, which is the skew s that the budgets allow for.
# The arrivals come from the procs of the sign-off helper that the top's constraints source.
set reference [mean_clock_arrival clk]
set partitions [lsort [lmap cell [get_cells * -filter "is_hierarchical == true"] {get_full_name $cell}]]
set arrivals [dict values [::clock_arrival::sinks clk]]
foreach {pin time} [lindex $arrivals 0] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $partitions} {
    set level wrw_top
  }
  dict lappend level_arrivals $level $time
}
set top_mean [expr {[tcl::mathop::+ {*}[dict get $level_arrivals wrw_top]] / [llength [dict get $level_arrivals wrw_top]]}]
note [format "mean clock arrival: all registers %.1f ps, the top's own %.1f ps" $reference $top_mean]
foreach level $partitions {
  set times [dict get $level_arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$mean - $top_mean}]
  note [format "  %-10s %5d registers, mean %.1f ps, %+.1f ps from the top's" $level [llength $times] $mean $skew]
  if {abs($skew) > 30} {
    fail [format "%s is clocked %+.1f ps from the top's registers" $level $skew]
  }
}

# CROSSINGS
# Partition budgets: a partition port keeps 70% of the period outside and a scan output 72%. The reorder's
# WQE port takes the top's own budget and 90 ps. Times at a boundary pin count from the mean arrival above.
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30
proc outside_budget {pin} {
  if {[string match u_reorder/wqe_* $pin]} {
    if {$::mode eq "shift"} {
      return [expr {0.2 * $::period + 90}]
    }
    return 520
  }
  if {[string match */scan_out* $pin]} {
    return [expr {0.72 * $::period}]
  }
  return [expr {0.7 * $::period}]
}

# Paths run through leaf pins alone. The boundary is taken at the partition's own port cell: the last pin
# inside it on the way out, the first on the way in. Its net carries the port's name.
proc boundary_point {path_end instance direction} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inside [string match "$instance/*" [get_full_name $pin]]
    if {$inside} {
      set found [list [get_full_name [get_nets -of_objects $pin]] [get_property $point arrival]]
      if {$direction eq "input"} {
        break
      }
    } elseif {$direction eq "output" && [llength $found] > 0} {
      break
    }
  }
  return $found
}

set crossing_count 8
foreach instance $partitions {
  foreach direction {output input} {
    set pins [lmap pin [get_pins -quiet $instance/* -filter "direction == $direction"] {get_full_name $pin}]
    set pins [lsearch -all -inline -not -exact $pins $instance/clk]
    if {[llength $pins] == 0} {
      continue
    }
    foreach check {max min} {
      set ends [find_timing_paths -through [get_pins $pins] -path_delay $check \
        -group_path_count $crossing_count -endpoint_path_count 1 -sort_by_slack]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      set way [expr {$direction eq "output" ? "out of" : "into"}]
      note ""
      note "$name paths $way $instance"
      note [format "  %8s  %8s  %8s  %8s  %-32s %s" slack "at port" budget margin port "start -> end"]
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        lassign [boundary_point $path_end $instance $direction] pin arrival
        set at_pin [expr {$arrival - $reference}]
        if {$check eq "min"} {
          set budget 0
          set margin $at_pin
        } elseif {$direction eq "output"} {
          set budget [expr {$period - [outside_budget $pin] - $setup_uncertainty}]
          set margin [expr {$budget - $at_pin}]
        } else {
          set budget [outside_budget $pin]
          set margin [expr {$budget - $at_pin}]
        }
        note [format "  %8.1f  %8.1f  %8.1f  %8.1f  %-32s %s -> %s" $slack $at_pin $budget $margin $pin \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}

# VERDICT
note ""
set counts "[llength $unconstrained] unconstrained endpoints, [llength $unclocked] registers without a clock edge,\
  [llength $unloaded] input ports without a load set aside"
if {[llength $failures] > 0} {
  note "FLAT TIMING FAIL $mode $corner: [join $failures {; }] ($counts)"
  close $report
  exit 1
}
note [format "FLAT TIMING PASS %s %s: setup %.1f ps, hold %.1f ps, %s" $mode $corner $setup_worst $hold_worst $counts]
close $report
