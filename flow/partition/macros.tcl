source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Macros of the netlist whose instance name matches a glob pattern, sorted by
# name. The database escapes brackets in flattened names, which the match leaves out.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "macros.tcl: no macro matches $pattern"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# Lower-left corner on the placement grid: x in steps of 0.432 um (sites and M5
# tracks), y in steps of 2.16 um (pairs of rows and M4 tracks), so the pins on
# M4 sit on tracks in every orientation. A corner that the grid puts outside the
# core moves one step in. A shift in x, added after the rounding, moves a macro
# off the grid where its pins need it.
proc place_memory {inst x y orient {x_shift 0.0}} {
  set x [expr {0.432 * round($x / 0.432) + $x_shift}]
  set y [expr {2.16 * round($y / 2.16)}]
  if {$x < $::core_lx} {
    set x [expr {$x + 0.432}]
  }
  if {$x + [macro_width $inst] > $::core_ux} {
    set x [expr {$x - 0.432}]
  }
  if {$y < $::core_ly} {
    set y [expr {$y + 2.16}]
  }
  if {$y + [macro_height $inst] > $::core_uy} {
    set y [expr {$y - 2.16}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

source flow/partition/${level}_macros.tcl

# MACRO CHECKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macros.tcl: [$inst getName] is not placed"
    }
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros.tcl: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros.tcl: [$inst getName] overlaps [$other getName]"
    }
  }
}

# TAPS
# Rows are cut around each macro with its halo, and every row piece gets taps at both ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

write_stage 3_macros
