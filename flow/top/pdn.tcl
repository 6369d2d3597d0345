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
# M9 straps run under every bump column; each rail repeats at a third of the bump pitch.
lassign $strap_m7 m7_width m7_pitch
lassign $strap_m8 m8_width m8_pitch
lassign $strap_m9 m9_width m9_pitch
set m9_offset [expr {fmod($bump_x0, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -starts_with POWER \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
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
