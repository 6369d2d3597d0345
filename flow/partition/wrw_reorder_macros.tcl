# SLOT MEMORIES
# Column c of the slot memory is the c-th stack from the west, with its four row
# groups stacked upwards and centred on the core's height. Columns 0 and 1 face
# channel A between them, columns 2 and 3 face channel B. The strip west of
# column 0 takes the write side from the spine, the strip east of column 3 the
# output stage.
set columns 4
set groups 4
set memory [lindex [find_macros {g_column\[0\].g_group\[0\].u_slot.*}] 0]
set memory_width [macro_width $memory]
set memory_height [macro_height $memory]
set stack_pitch [expr {2.16 * ceil(($memory_height + 2.16) / 2.16)}]
set back_gap 0.864
set stack_height [expr {($groups - 1) * $stack_pitch + $memory_height}]
set leftover [expr {$core_ux - $core_lx - $columns * $memory_width - $back_gap}]
set west_strip [expr {0.16 * $leftover}]
set channel [expr {0.32 * $leftover}]

set column_x [list \
  [expr {$core_lx + $west_strip}] \
  [expr {$core_lx + $west_strip + $memory_width + $channel}] \
  [expr {$core_lx + $west_strip + 2 * $memory_width + $channel + $back_gap}] \
  [expr {$core_lx + $west_strip + 3 * $memory_width + 2 * $channel + $back_gap}]]
set column_orient {MY R0 MY R0}

# The register file's supply bars on M4 end 0.024 um short of its pins. Facing
# west (R0) on the grid, an M5 track runs through every pin, and the router's
# via there reaches the bar. The west-facing columns move 0.016 um east, which
# puts that track just outside the pins, as in the mirrored columns.
set column_shift {0.0 0.016 0.0 0.016}
set stack_y [expr {2.16 * round(($core_ly + $core_uy - $stack_height) / 2 / 2.16)}]

for {set c 0} {$c < $columns} {incr c} {
  for {set g 0} {$g < $groups} {incr g} {
    set inst [find_macros "g_column\\\[$c\\\].g_group\\\[$g\\\].u_slot.*"]
    set y [expr {$stack_y + $g * $stack_pitch}]
    place_memory $inst [lindex $column_x $c] $y [lindex $column_orient $c] [lindex $column_shift $c]
  }
}
