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
# The core holds the grown cell area and the macros at the target utilization.
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_area / $core_width}]

# Width in steps of 0.432 um (8 sites, 9 M5 tracks), height in steps of
# 2.16 um (8 rows, 45 M4 tracks), so that the die too lies on the grid on
# which the top places partitions.
set core_width [expr {0.432 * ceil($core_width / 0.432)}]
set core_height [expr {2.16 * ceil($core_height / 2.16)}]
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
puts $report [format "growth %.2f" $growth]
puts $report [format "utilization_target %.2f" $utilization]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
close $report
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_stage 2_floorplan
