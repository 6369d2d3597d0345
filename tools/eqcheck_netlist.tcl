foreach name {EQCHECK_DB EQCHECK_NETLIST EQCHECK_REMOVE_PORTS} {
  if {![info exists ::env($name)]} {
    error "eqcheck_netlist.tcl: $name is not set"
  }
}
read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs low and layout stitches them, so they leave this copy
# of the netlist as they leave the reference.
set removed_ports 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQCHECK_REMOVE_PORTS) {
    if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
      odb::dbBTerm_destroy $bterm
      incr removed_ports
      break
    }
  }
}
if {$removed_ports == 0} {
  error "eqcheck_netlist.tcl: no port matches $::env(EQCHECK_REMOVE_PORTS)"
}

# CELLS WITHOUT LOGIC
# Taps, fillers and decaps have supply pins alone.
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_cells [$master getName]
  }
}

write_verilog -remove_cells $physical_cells $::env(EQCHECK_NETLIST)
puts "eqcheck_netlist: $removed_ports scan output bits removed, cells left out: $physical_cells"
