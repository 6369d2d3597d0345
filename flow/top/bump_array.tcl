set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad [expr {$bump_pad / 2}]
set bump_step [expr {$bump_pitch / 2}]

# ENTRY LINES
# The analysis takes a partition's current in on the vertical line through its centre.
set entries {}
foreach name [concat $lane_instances $reorder_instance] {
  set box [[$block findInst $name] getBBox]
  lappend entries [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
}
set entries [lsort -real -unique $entries]

# COLUMNS
# A column runs on every entry line, and the columns between and beside them keep within one bump pitch.
set bump_columns {}
set x [lindex $entries 0]
while {$x - $bump_pitch >= $half_pad} {
  set x [expr {$x - $bump_pitch}]
}
for {} {$x < [lindex $entries 0] - 1e-6} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
foreach left [lrange $entries 0 end-1] right [lrange $entries 1 end] {
  set gaps [expr {int(ceil(($right - $left) / $bump_pitch - 1e-6))}]
  for {set gap 0} {$gap < $gaps} {incr gap} {
    lappend bump_columns [expr {$left + $gap * ($right - $left) / $gaps}]
  }
}
for {set x [lindex $entries end]} {$x <= $die_width - $half_pad} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}

# ROWS
# Both rails alternate down every column at half the pitch, and from one column to the next.
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_step)) + 1}]
set bump_y0 [expr {round(1000 * ($die_height - ($bump_rows - 1) * $bump_step) / 2) / 1000.0}]
