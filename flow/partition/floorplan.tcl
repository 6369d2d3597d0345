source flow/common/setup.tcl
source flow/partition/$level.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $results/synth.v
link_design $level

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# The core keeps its fixed size. Width is in steps of 0.432 um (8 sites, 9 M5
# tracks) and height in steps of 2.16 um (8 rows, 45 M4 tracks), so that the
# die too lies on the grid on which the top places partitions.
lassign $core_size core_width core_height
foreach {size step} [list $core_width 0.432 $core_height 2.16] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core size $size is off its $step um grid"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
read_timing_setup

set report [open $results/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "synthesized_utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
close $report
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_stage 2_floorplan
