# SETTINGS OF THE CALLER
foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDCS CLOCK_REPORT CLOCK_SINKS} {
  if {![info exists ::env($name)]} {
    error "clock_report.tcl: $name is not set"
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDCS)] {
  if {![file readable $file]} {
    error "clock_report.tcl: missing input $file"
  }
}

set report [open $::env(CLOCK_REPORT) w]
set failures {}
proc note {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  note "CLOCK REPORT FAIL $::level $::corner: $text"
}

# DESIGN
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# The mode file comes first, as in sign-off. The level's file measures the mean arrival for its port budgets,
# which needs the tree to be taken as built.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps

note "clock report of $level, corner $corner"
note "layout: $::env(CLOCK_DEF)"
note "parasitics: $::env(CLOCK_SPEF)"
note "constraints: $::env(CLOCK_SDCS)"

# MEMORIES AND PARTITIONS
# The timer knows no macro cell by its Liberty, so the database's block masters name them. A partition's clock pin
# is reported apart, since its arrival leaves out the partition's own tree.
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set block_masters [$master getName] memory
    }
  }
}
if {[info exists ::env(CLOCK_PARTITIONS)]} {
  foreach master $::env(CLOCK_PARTITIONS) {
    dict set block_masters $master partition
  }
}

# CLOCK TREES
# Each clock is traced from its port through buffers, inverters and clock gates to the pins where it ends.
# A pin that ends the tree is a sink when it is the clock pin of a register or a pin of a macro.
proc tree_loads {driver} {
  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend loads $pin
  }
  return $loads
}

proc inverts {from to} {
  foreach edge [get_timing_edges -from $from -to $to] {
    if {[$edge sense] eq "negative_unate"} {
      return 1
    }
  }
  return 0
}

proc trace_tree {port} {
  set sinks {}
  set others {}
  set drivers [list $port]
  set gates {}
  set front [list [list $port "" 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry driver gate inverted
      foreach pin [tree_loads $driver] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
          if {![sta::is_clock $out]} continue
          set out
        }]
        if {[string match ICG* $master]} {
          dict set gates [get_full_name $cell] 1
          foreach out $outputs {
            lappend next [list $out [get_full_name $cell] $inverted]
            lappend drivers $out
          }
        } elseif {[dict exists $::block_masters $master]} {
          lappend sinks [list $pin [dict get $::block_masters $master] $gate $inverted]
        } elseif {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin register $gate $inverted]
        } elseif {[llength $outputs] > 0} {
          foreach out $outputs {
            lappend next [list $out $gate [expr {$inverted ^ [inverts $pin $out]}]]
            lappend drivers $out
          }
        } else {
          lappend others $pin
        }
      }
    }
    set front $next
  }
  return [list $sinks $others $drivers [dict keys $gates]]
}

# PARASITICS
# Every driver of a tree must have its extracted net, or the arrivals would hold estimated wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# PORT REGISTERS
# Registers that a path under an input budget reaches, and registers whose outputs reach an output port. A path
# under set_max_delay, as from an asynchronous reset, holds no budget.
set inputs [all_inputs -no_clocks]
set port_registers {}
if {[llength $inputs] > 0} {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    if {[$end is_check] && ![$end is_path_delay]} {
      dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}

# ARRIVALS
# A sink's latency is taken at its active edge, from the time of the clock edge that causes it, midway between
# early and late, which cancels the derates. The active edge is the one that its checks or its clock to output arcs
# start from.
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {setup "Reg Clk to Q"}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

proc arrival {pin clock inverted} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return {}
  }
  set source [expr {($edge eq "rise") ^ $inverted ? "rise" : "fall"}]
  set start [sta::time_sta_ui [lindex [$clock waveform] [expr {$source eq "rise" ? 0 : 1}]]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) >= 1e20} {
      return {}
    }
  }
  set early [expr {$early - $start}]
  set late [expr {$late - $start}]
  return [list $source $early $late [expr {($early + $late) / 2.0}]]
}

proc summary {label values} {
  if {[llength $values] == 0} {
    note [format "  %-26s %6d" $label 0]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "  %-26s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

set sink_table [open $::env(CLOCK_SINKS) w]
puts $sink_table "clock,pin,kind,gate,clock_edge,early_ps,late_ps,latency_ps,port_register"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    fail "clock $name has no single source port"
    continue
  }
  set port [lindex $sources 0]
  lassign [trace_tree $port] sinks others drivers gates
  note ""
  note "clock $name from port [get_full_name $port], period [format %.1f [get_property $clock period]] ps"
  if {[llength $sinks] == 0} {
    fail "clock $name reaches no sink from port [get_full_name $port]"
    continue
  }

  set missing [lmap driver $drivers {
    set label [get_full_name $driver]
    if {![dict exists $unannotated $label]} continue
    set label
  }]
  if {[llength $missing] > 0} {
    fail "clock $name: [llength $missing] tree nets have no parasitics, the first driven by [lindex $missing 0]"
  }

  set times [dict create all {} ungated {} gated {} register {} memory {} partition {} ungated_register {} \
    gated_register {}]
  set register_times {}
  set unreached {}
  foreach sink $sinks {
    lassign $sink pin kind gate inverted
    set label [get_full_name $pin]
    set values [arrival $pin $clock $inverted]
    if {[llength $values] == 0} {
      lappend unreached $label
      continue
    }
    lassign $values edge early late time
    set side [expr {$gate eq "" ? "ungated" : "gated"}]
    dict lappend times $kind $time
    if {$kind ne "partition"} {
      dict lappend times all $time
      dict lappend times $side $time
    }
    if {$kind eq "register"} {
      dict lappend times ${side}_register $time
      dict set register_times $label $time
    }
    set at_port [expr {$kind eq "register" && [dict exists $port_registers $label]}]
    puts $sink_table [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%d" $name $label $kind $gate $edge $early $late $time \
      $at_port]
  }
  if {[llength $unreached] > 0} {
    fail "clock $name: [llength $unreached] sinks have no arrival at an active edge, the first [lindex $unreached 0]"
  }

  note "tree: [llength $drivers] drivers, [llength $gates] clock gates, [llength $others] loads that are not clock pins"
  note "latency at the sinks (ps, midway between early and late):"
  note [format "  %-26s %6s %9s %9s %9s %9s" sinks count min max mean skew]
  summary "registers and memories" [dict get $times all]
  summary "ungated" [dict get $times ungated]
  summary "behind a clock gate" [dict get $times gated]
  summary "registers" [dict get $times register]
  summary "ungated registers" [dict get $times ungated_register]
  summary "registers behind a gate" [dict get $times gated_register]
  summary "memory clock pins" [dict get $times memory]
  if {[llength [dict get $times partition]] > 0} {
    summary "partition clock pins" [dict get $times partition]
  }

  # Port registers against the mean of every register, the reference of the port budgets
  set registers [dict get $times register]
  set port_text "no port register"
  if {[llength $registers] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set offsets {}
    dict for {label time} $register_times {
      if {[dict exists $port_registers $label]} {
        lappend offsets [list [expr {$time - $mean}] $label]
      }
    }
    if {[llength $offsets] > 0} {
      set ranked [lsort -real -index 0 $offsets]
      lassign [lindex $ranked 0] early_offset early_pin
      lassign [lindex $ranked end] late_offset late_pin
      set worst [expr {max(abs($early_offset), abs($late_offset))}]
      set worst_pin [expr {abs($early_offset) > abs($late_offset) ? $early_pin : $late_pin}]
      note [format "port registers: %d, from %+.1f to %+.1f ps of the register mean %.1f ps, farthest %s" \
        [llength $offsets] $early_offset $late_offset $mean $worst_pin]
      set port_text [format "port registers within %.1f ps of the register mean" $worst]
    } else {
      note [format "port registers: none of %d registers, mean %.1f ps" [llength $registers] $mean]
    }
  }

  set parts {}
  foreach side {ungated gated} {
    set values [dict get $times $side]
    if {[llength $values] == 0} {
      lappend parts "0 $side"
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend parts [format "%d %s at %.1f ps mean, skew %.1f ps" [llength $values] $side \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
  }
  set partitions [dict get $times partition]
  if {[llength $partitions] > 0} {
    lappend parts [format "%d partition pins at %.1f ps mean" [llength $partitions] \
      [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]]
  }
  note "CLOCK REPORT $level $corner $name: [join $parts {, }], $port_text"
}
close $sink_table

if {[llength $failures] > 0} {
  close $report
  error "clock_report.tcl: [llength $failures] failures, the first: [lindex $failures 0]"
}
close $report
