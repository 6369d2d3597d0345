source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(ECO_START)
read_clocked_timing_setup
set block [ord::get_db_block]
set results $::env(RESULTS)

# HOLD PADDING ON THE WQE OUTPUTS
# Each WQE output is followed back from its port to the reorder's pin. The buffer that the pin drives
# is the port buffer and stays, and every buffer between it and the port is padding from hold repair.
proc single_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco.tcl: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

set padding {}
set padded_ports {}
foreach bterm [$block getBTerms] {
  if {![string match wqe_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  while 1 {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "eco.tcl: net [$net getName] on the path to [$bterm getName] has more than one load"
    }
    set driver [single_driver $net]
    set inst [$driver getInst]
    if {[$inst getName] eq $reorder_instance} {
      break
    }
    if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      error "eco.tcl: [$inst getName] on the path to [$bterm getName] is no buffer"
    }
    lappend chain $inst
    set net [buffer_input $inst]
  }
  if {[llength $chain] == 0} {
    error "eco.tcl: [$bterm getName] has no port buffer"
  }
  set port_padding [lrange $chain 0 end-1]
  if {[llength $port_padding] > 0} {
    lappend padded_ports [$bterm getName]
    lappend padding {*}$port_padding
  }
}
if {[llength $padding] == 0} {
  error "eco.tcl: no WQE output carries hold padding"
}

set removed_masters {}
foreach inst $padding {
  dict incr removed_masters [[$inst getMaster] getName]
}
set padding_names [lmap inst $padding {$inst getName}]
puts "eco: [llength $padding] buffers on [llength $padded_ports] WQE outputs: $removed_masters"

# RELEASED PLACEMENT
# No legalizer runs in this stage. Every other cell is held FIRM all the same, so that the filler
# placement can only take the gaps.
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $padding $inst] < 0} {
    lappend released $inst
    $inst setPlacementStatus FIRM
  }
}

# REMOVAL
# Each port's surviving net is routed anew from the port buffer to the pin, so any wire left on it
# is taken off.
global_route -start_incremental
remove_buffers [get_cells $padding_names]
set rerouted {}
foreach port $padded_ports {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "eco.tcl: $port is not driven by its port buffer alone after the removal"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco.tcl: the router left $violations violations, listed in $results/eco_drc.rpt"
}
foreach name $rerouted {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco.tcl: net $name has no wire after routing"
  }
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach inst $released {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_ports.tcl]
set scan_chains $top_chains
set scan_first_chain $top_first_chain
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
write_stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt

# ECO REPORT
# Slack of the WQE outputs themselves in ps, setup in functional mode at SS and hold at both corners.
proc port_slack {ports corner delay} {
  set paths [find_timing_paths -to $ports -corner $corner -path_delay $delay -group_path_count 1]
  return [expr {min([join [lmap path $paths {get_property $path slack}] ,])}]
}

set wqe_outputs [get_ports {wqe_valid wqe_data* wqe_qid* wqe_last wqe_cfg}]
set report [open $results/eco_summary.txt w]
puts $report "buffers_removed [llength $padding]"
foreach {master count} $removed_masters {
  puts $report "buffers_removed_$master $count"
}
puts $report "ports_cleared [llength $padded_ports]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $violations"
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $report [format "wqe_setup_slow_ps %.1f" [port_slack $wqe_outputs slow max]]
unset_case_analysis [get_ports {scan_en test_mode}]
puts $report [format "wqe_hold_slow_ps %.1f" [port_slack $wqe_outputs slow min]]
puts $report [format "wqe_hold_fast_ps %.1f" [port_slack $wqe_outputs fast min]]
puts $report "ports $padded_ports"
close $report
puts [read [open $results/eco_summary.txt]]
