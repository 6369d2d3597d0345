# SETTINGS OF THE CALLER
if {![info exists scan_enable_port]} {
  error "scan_swap.tcl: scan_enable_port is not set"
}

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan_swap.tcl: port $scan_enable_port has no net"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  # SDFH shares only D, CLK and QN with DFFHQN, so the flop is made anew under its own name.
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {$placed} {
    $scan_flop setOrient $orient
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus PLACED
  }
  incr swapped
}
global_connect

puts "scan_swap: $swapped flops now scan flops"
if {[llength $others] > 0} {
  puts "scan_swap: [llength $others] registers left out of scan, such as [lindex $others 0]"
}
