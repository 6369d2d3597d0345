source flow/common/setup.tcl
read_stage 4_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps across them and M6 straps on
# top, which are the partition's supply pins. The M5 straps are 2.7 um apart,
# so that each memory has three of each supply over it: with one, the lane's
# 64x64 register file dropped 1.5% of the supply at its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 bars across the macro; the M5 straps of the
# core grid pass over them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_stage 5_pdn
