# BANK 0
# Stacked at the west end from the north edge, pins facing east (MY).
set y $core_uy
foreach inst [find_macros u_qtab.u_bank0_*] {
  set y [expr {$y - [macro_height $inst]}]
  place_memory $inst $core_lx $y MY
  set y [expr {$y - 2.16}]
}

# BANK 1
# Stacked at the east end from the north edge, pins facing west (R0).
set y $core_uy
foreach inst [find_macros u_qtab.u_bank1_*] {
  set y [expr {$y - [macro_height $inst]}]
  place_memory $inst [expr {$core_ux - [macro_width $inst]}] $y R0
  set y [expr {$y - 2.16}]
}

# OUTSTANDING-READ TABLE
# Middle of the interface edge (south), above a strip for the port registers.
set interface_strip 10.8
foreach inst [find_macros u_ort.u_table.*] {
  set x [expr {($core_lx + $core_ux - [macro_width $inst]) / 2}]
  place_memory $inst $x [expr {$core_ly + $interface_strip}] R0
}
