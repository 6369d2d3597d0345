source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# Bumps of both rails alternate on a half-pitch checkerboard, centred on the die.
source [file join [file dirname [info script]] bump_array.tcl]

# CORE GRID
# Every partition takes its current in on the vertical line through its centre. The M7 straps run in
# VDD and VSS pairs and the M9 straps alternate, each at the pitch nearest its setting that centres
# a pair on every one of those lines, so that both rails reach each partition alike.
proc entry_pitch {shortest longest repeat} {
  set best_pitch $shortest
  set best_error inf
  for {set pitch $shortest} {$pitch <= $longest + 1e-9} {set pitch [expr {$pitch + 0.001}]} {
    set error 0.0
    foreach entry $::entries {
      set phase [expr {fmod($entry - [lindex $::entries 0], $pitch / $repeat)}]
      set error [expr {max($error, min($phase, $pitch / $repeat - $phase))}]
    }
    if {$error < $best_error - 1e-9} {
      set best_pitch $pitch
      set best_error $error
    }
  }
  puts [format "entry pitch %.3f um, entries within %.3f um of a centred set" $best_pitch $best_error]
  return $best_pitch
}

lassign $strap_m7 m7_width m7_pitch m7_pair
lassign $strap_m8 m8_width m8_pitch
lassign $strap_m9 m9_width m9_pitch
set m7_pitch [entry_pitch [expr {$m7_pitch - 0.3}] [expr {$m7_pitch + 0.3}] 1]
# Straps of M9 this wide need 1 um between them.
set m9_pitch [entry_pitch [expr {2 * ($m9_width + 1.0)}] [expr {$m9_pitch + 0.6}] 2]
set entry [lindex $entries 0]
set m7_offset [expr {fmod($entry - $m7_pair / 2, $m7_pitch)}]
set m9_offset [expr {fmod($entry - $m9_pitch / 4, $m9_pitch)}]
# The M6 pairs keep 1.5 um or more from the north and south edges, where the router needs M6 to reach
# the pins.
set m6_pairs [expr {int(floor(($die_height - 0.672 - 3.0) / 5.4)) + 1}]
set m6_offset [expr {($die_height - ($m6_pairs - 1) * 5.4 - 0.672) / 2 + 0.144}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pair - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules from M6 upwards.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions bring their supply pins up on M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -macro -cells {wrw_lane wrw_reorder} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Placed now, so that no pin lands on a strap of its layer; the regions come from the floorplan.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db $::env(RESULTS)/3_pdn.odb
