source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 8_place
read_timing_setup
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock net for the build and
# are hung on the register tree afterwards.
set clock_net [$block findNet clk]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend memory_clocks $inst $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Skew stays well inside the 30 ps within which the port registers must lie of
# the mean arrival. Sign-off limits clock slew to 60 ps at the typical corner.
set clock_max_skew 20
set clock_max_slew 60
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each memory takes a buffer of its own, driven by the net that feeds the
# nearest leaf buffer, so that it sees about the latency of the flops.
proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set leaves [leaf_drivers]
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $memory_clocks {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest $leaves $x $y]
  set master [[$leaf getMaster] getName]
  if {![regexp {BUF} $master]} {
    error "cts.tcl: leaf driver [$leaf getName] is $master, not a buffer"
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set loads {}
  foreach pin $pins {
    $pin connect $feed
    lappend loads [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name memory_clock -net_name memory_clock
  puts [format "cts: %s clocked from %s through a %s" [$inst getName] [$feed getName] $master]
}
detailed_placement

# TIMING WITH THE TREE
read_clocked_timing_setup
estimate_parasitics -placement
report_clock_skew > $results/cts_skew_built.txt

# SETUP REPAIR
# Functional mode, as at placement: the scan controls are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD REPAIR
# Both corners, with the scan controls free, so that shift paths are repaired too.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_stage 9_cts

# REPORTS
estimate_parasitics -placement
report_clock_skew > $results/cts_skew.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $results/cts_latency_$corner.txt
}
write_path_reports cts
set report [open $results/cts_report.txt w]
puts $report [format "clock_buffers %d" [llength [get_cells -quiet clkbuf_*]]]
puts $report [format "hold_buffers %d" [llength [get_cells -quiet hold*]]]
write_slack_report $report
close $report
