# PLACED LAYOUT
foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}
read_def $::env(CHECKS_DEF)

# Taps, fillers and decaps have no signal pins and no simulation model.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# NETLIST
write_verilog $::env(CHECKS_NETLIST)
puts "scan_flush_netlist: $::env(CHECKS_NETLIST), $removed cells without signal pins left out"
