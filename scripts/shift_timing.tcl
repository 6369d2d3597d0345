# SETTINGS FROM MAKE
set level $::env(SHIFT_LEVEL)
set report_path $::env(SHIFT_REPORT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNERS
define_corners slow fast
foreach liberty $::env(LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(HOLD_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_db $::env(SHIFT_ODB)

# CONSTRAINTS
# The shift mode file first, then the level's own file, as in sign-off. A further file may follow.
set ::clock_tree_built 1
foreach sdc $::env(SHIFT_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$timing_mode ne "shift"} {
  error "shift_timing.tcl: the constraints set timing mode $timing_mode"
}

# PARASITICS
# The platform gives the grid's M8 and M9 no resistance; these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $report_path w]
set failures {}
proc note {text} {
  puts $::report $text
  puts $text
}

# WHOLE LEVEL
set worst_reports {}
foreach corner {slow fast} {
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "shift_timing.tcl: no $name path at the $corner corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    note [format "shift_%s_%s_wns_ps %.1f" $name $corner $slack]
    if {$slack < 0} {
      lappend failures "$name at $corner [format %.1f $slack] ps"
      lappend worst_reports [list $check $corner]
    }
  }
}

flush $report
foreach failed $worst_reports {
  lassign $failed check corner
  report_checks -path_delay $check -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $report_path
}

# SCAN ENABLE
# Paths from scan_en under the level's own budget, then from an edge of scan_en at the clk edge on the clk pin,
# which give the settle time before the next edge and the hold after it.
proc scan_enable_paths {check corner} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "shift_timing.tcl: no [expr {$check eq "max" ? "setup" : "hold"}] path from scan_en at the $corner corner"
  }
  return [lindex $paths 0]
}

set scan_enable_loads [llength [get_fanout -from [get_ports scan_en] -flat -endpoints_only]]
note "scan_en_endpoints $scan_enable_loads"
foreach corner {slow fast} {
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set path [scan_enable_paths $check $corner]
    set slack [get_property $path slack]
    note [format "scan_en_%s_%s_slack_ps %.1f %s" $name $corner $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures "scan_en $name at $corner [format %.1f $slack] ps"
    }
  }
}

set period [get_property [get_clocks clk] period]
set_input_delay -clock clk 0 [get_ports scan_en]
set settle 0.0
set hold 0.0
foreach corner {slow fast} {
  set settle [expr {max($settle, $period - [get_property [scan_enable_paths max $corner] slack])}]
  set hold [expr {max($hold, -[get_property [scan_enable_paths min $corner] slack])}]
}
note [format "scan_en_settle_ps %.1f" $settle]
note [format "scan_en_hold_ps %.1f" $hold]
report_checks -from [get_ports scan_en] -path_delay max -corner slow -format full_clock_expanded -digits 1 \
  >> $report_path

if {[llength $failures] > 0} {
  note "SHIFT TIMING FAIL $level: [join $failures {; }]"
  close $report
  exit 1
}
note "SHIFT TIMING PASS $level"
close $report
