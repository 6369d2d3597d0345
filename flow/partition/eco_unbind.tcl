source flow/common/setup.tcl
source tools/eco.tcl
read_db $::env(ECO_START)
read_clocked_timing_setup

# RELEASED CELLS
# Every cell of the released layout keeps its place. Only fillers may give way to new cells.
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set released [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

eco_begin

# REGISTERS OF THE CHANGE
# Registers keep their RTL names. The scan flops have an inverted output only.
proc register {name} {
  set cells [get_cells "${name}\$*"]
  if {[llength $cells] != 1} {
    error "eco_unbind.tcl: [llength $cells] registers match $name"
  }
  return $cells
}

proc register_pin_net {name pin} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects [register $name] -filter "lib_pin_name == $pin"]]]
}

proc add_cell {name master connections} {
  make_instance $name $master
  foreach {pin net} $connections {
    connect_pin $net $name/$pin
  }
}

# A net is named after the cell that drives it, since a netlist may not give both one name.
proc add_net {name} {
  make_net ${name}_out
  return ${name}_out
}

# UNBIND TAKE
# The take reaches every user through one net, which the launch's opcode register also loads. That
# register's input is followed back through buffers and inverters to the gate that makes the net, and
# the new take, in the same sense, drives the net in its place.
set net [get_nets [register_pin_net "u_qtab_pipe.stage_op\[0\]\[1\]" D]]
set inverted 0
while 1 {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![regexp {^(BUF|HB|INV)} $cell]} {
    break
  }
  if {[string match INV* $cell]} {
    set inverted [expr {!$inverted}]
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
}
set take_net [get_full_name $net]
puts "eco: the take is net $take_net, driven by [get_full_name $driver] ($cell), inverted $inverted"
disconnect_pin $take_net $driver
set unloaded [list [get_cells -of_objects $driver]]

# An UNBIND now waits only for its own queue in stages 0 and 1. The comparisons work on the inverted
# register outputs, since two inverted bits match exactly when the bits do.
set unbind_qidx_n [lmap bit {0 1 2 3 4 5 6 7 8} {register_pin_net "u_ctx.unbind_qidx\[$bit\]" QN}]
foreach stage {0 1} {
  foreach bit {0 1 2 3 4 5 6 7 8} {
    add_cell eco_unbind_match${stage}_$bit XNOR2x1_ASAP7_75t_R [list \
      A [register_pin_net "u_qtab_pipe.stage_qidx\[$stage\]\[$bit\]" QN] \
      B [lindex $unbind_qidx_n $bit] \
      Y [add_net eco_unbind_match${stage}_$bit]]
  }
  add_cell eco_stage_valid$stage INVx1_ASAP7_75t_R [list \
    A [register_pin_net "u_qtab_pipe.stage_valid\[$stage\]" QN] \
    Y [add_net eco_stage_valid$stage]]
  add_cell eco_unbind_low$stage AND5x1_ASAP7_75t_R [list \
    A eco_unbind_match${stage}_0_out B eco_unbind_match${stage}_1_out C eco_unbind_match${stage}_2_out \
    D eco_unbind_match${stage}_3_out E eco_unbind_match${stage}_4_out Y [add_net eco_unbind_low$stage]]
  add_cell eco_unbind_high$stage AND5x1_ASAP7_75t_R [list \
    A eco_unbind_match${stage}_5_out B eco_unbind_match${stage}_6_out C eco_unbind_match${stage}_7_out \
    D eco_unbind_match${stage}_8_out E eco_stage_valid${stage}_out Y [add_net eco_unbind_high$stage]]
  add_cell eco_unbind_free$stage NAND2x1_ASAP7_75t_R [list \
    A eco_unbind_low${stage}_out B eco_unbind_high${stage}_out Y [add_net eco_unbind_free$stage]]
}
add_cell eco_unbind_valid INVx1_ASAP7_75t_R [list \
  A [register_pin_net u_ctx.unbind_valid QN] Y [add_net eco_unbind_valid]]
if {$inverted} {
  set take [add_net eco_unbind_take]
  set take_n $take_net
} else {
  set take $take_net
  set take_n [add_net eco_unbind_take_n]
}
add_cell eco_unbind_take AND4x1_ASAP7_75t_R [list \
  A eco_unbind_free0_out B eco_unbind_free1_out C eco_unbind_valid_out D [register_pin_net u_bist.hold QN] Y $take]
add_cell eco_unbind_take_n INVx2_ASAP7_75t_R [list A $take Y $take_n]

# BANK ENABLES
# A bank's enable is its write, or a launch other than an UNBIND on a queue of that bank. The launch
# and its queue's bank bit are the inputs of stage 0's valid and queue registers.
set launch [register_pin_net "u_qtab_pipe.stage_valid\[0\]" D]
set launch_bank [register_pin_net "u_qtab_pipe.stage_qidx\[0\]\[0\]" D]
add_cell eco_launch_bank_n INVx1_ASAP7_75t_R [list A $launch_bank Y [add_net eco_launch_bank_n]]
foreach bank {0 1} {
  set select [expr {$bank ? $launch_bank : "eco_launch_bank_n_out"}]
  set enable [get_pins -of_objects [register "u_qtab_pipe.bank_ce\[$bank\]"] -filter "lib_pin_name == D"]
  set old_enable [get_nets -of_objects $enable]
  disconnect_pin [get_full_name $old_enable] $enable
  lappend unloaded [get_cells -of_objects [get_pins -of_objects $old_enable -filter "direction == output"]]
  add_cell eco_bank_enable$bank AO31x2_ASAP7_75t_R [list \
    A1 $launch A2 $take_n A3 $select \
    B [register_pin_net "u_qtab_pipe.bank_we\[$bank\]" D] Y [add_net eco_bank_enable$bank]]
  connect_pin eco_bank_enable${bank}_out $enable
}

# DEAD LOGIC
# Gates that lost every load are taken off their nets, with their inputs tied low, and the nets they
# leave empty are removed. The gates that drove them are looked at next, until no gate is left
# without loads.
add_cell eco_tie_low TIELOx1_ASAP7_75t_R [list L [add_net eco_tie_low]]

proc loaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set cleared 0
set candidates [lmap cell $unloaded {$block findInst [get_full_name $cell]}]
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(TAPCELL|TIE)} [$master getName]] || [loaded $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    disconnect_pin [$net getName] $pin
    if {[$iterm isInputSignal]} {
      connect_pin eco_tie_low_out $pin
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend candidates [$driver getInst]
        }
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      delete_net [$net getName]
    }
  }
  incr cleared
}
puts "eco: $cleared gates without loads cleared"

# TIMING OF THE EDIT
# The new cells are placed and routed globally, then sized and buffered where the edit has cost
# setup. No released cell may change, so the repair works on the new cells and on the nets alone.
puts "eco: placed [eco_place]"
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_case_analysis [get_ports {scan_en test_mode}]

# PLACE AND ROUTE THE EDIT
set result [eco_route]
puts "eco: routed $result"
foreach {name status} $released {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set violations [dict get $result violations]
if {$violations > 0} {
  error "eco_unbind.tcl: the router left $violations violations"
}

# SCAN CHAINS
set scan_chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

# This stage gives release 1.1's lane, which the next ECO stage starts from.
set stage eco_unbind
write_stage $stage
write_def $results/$stage.def
write_verilog $results/$stage.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $results/${stage}_report.txt w]
write_slack_report $report
write_path_reports $stage
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $report "eco_cells_written [llength [get_cells eco_*]]"
puts $report "eco_cells_added $added"
puts $report "eco_gates_cleared $cleared"
close $report
