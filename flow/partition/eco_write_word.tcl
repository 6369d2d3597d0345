source flow/common/setup.tcl
source tools/eco.tcl
read_db $::env(ECO_START)
read_clocked_timing_setup

# RELEASED CELLS
# Every cell of release 1.1's lane keeps its place. Only fillers may give way to new cells.
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set released [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# Release 1.1's own ECO left every cell dont_touch in the database.
unset_dont_touch [get_cells *]

eco_begin

# REMOVED REGISTERS
# Bits 63:7 of the outstanding-read table's registered write word. Registers keep their RTL names.
set write_word {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ort\.write_word\\?\[(\d+)\\?\]\$} [$inst getName] -> bit]} {
    dict set write_word $bit $inst
  }
}
set removed_flops {}
for {set bit 7} {$bit < 64} {incr bit} {
  if {![dict exists $write_word $bit]} {
    error "eco_write_word.tcl: no register for write_word bit $bit"
  }
  lappend removed_flops [dict get $write_word $bit]
}
set removed_names [lmap inst $removed_flops {$inst getName}]

proc is_pass_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_write_word.tcl: [$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco_write_word.tcl: [$inst getName] has no input"
}

proc is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# SCAN CHAINS AS BUILT
# A chain is followed from its input port through buffers and inverters to each scan input, as the scan
# check does. The order and the end of each chain are kept for the re-stitching.
proc scan_next {net} {
  set nets [list $net]
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_scan_input $iterm]} {
        lappend found $iterm
      } elseif {[is_pass_cell [$iterm getInst]]} {
        set output [output_of [$iterm getInst]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco_write_word.tcl: [llength $found] scan links behind a net"
  }
  return [lindex $found 0]
}

# The load on a net that starts the path to a scan input or output, through buffers and inverters.
proc path_entry {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $target} {
      return $iterm
    }
    if {[is_pass_cell [$iterm getInst]]} {
      set output [output_of [$iterm getInst]]
      if {[$output getNet] ne "NULL" && [path_entry [$output getNet] $target] ne ""} {
        return $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $target} {
      return $bterm
    }
  }
  return ""
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set chains {}
set chain_inputs {}
set chain_outputs {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  while 1 {
    set sink [scan_next $net]
    if {[string match *dbBTerm* $sink]} {
      break
    }
    if {![llength $flops]} {
      lappend chain_inputs [$sink getNet]
    }
    lappend flops [$sink getInst]
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  if {[$sink getName] ne "scan_out\[$k\]"} {
    error "eco_write_word.tcl: chain $k ends at [$sink getName]"
  }
  lappend chain_outputs [path_entry $net $sink]
  lappend chains $flops
}
puts "eco: chains of [join [lmap chain $chains {llength $chain}] { }] flops as built"

# COLLAR INPUTS
# Each removed register reaches the collar's functional write data through an inverter and hold buffers.
# The collar gate's pin takes the constant that the register held, in the sense that reaches the pin:
# the register holds 0, so a pin behind an odd number of inversions of its QN output reads 0.
set collar [$block findInst u_ort.u_table.u_macro]
if {$collar eq "NULL"} {
  error "eco_write_word.tcl: no outstanding-read table"
}
set tied {}
for {set bit 7} {$bit < 64} {incr bit} {
  set flop [dict get $write_word $bit]
  set macro_pin [$collar findITerm "wdata_in\[$bit\]"]
  set gate ""
  foreach iterm [[$macro_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set nets [list [list [[$flop findITerm QN] getNet] 1]]
  set pins {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_scan_input $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $gate} {
        lappend pins [list $iterm $inverted]
      } elseif {[is_pass_cell $inst]} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend nets [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {[llength $pins] != 1} {
    error "eco_write_word.tcl: bit $bit reaches its collar gate [$gate getName] at [llength $pins] pins"
  }
  lassign [lindex $pins 0] pin inverted
  lappend tied [list $pin $inverted]
}

# One tie cell serves the collar gates of eight bits, which lie side by side along the memory's pins.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ties 0
set collar_nets {}
foreach value {0 1} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} terminal {L H} {
  set pins [lmap item $tied {expr {[lindex $item 1] == $value ? [lindex $item 0] : [continue]}}]
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 1] - [lindex [center [$b getInst]] 1]}
  }}} $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set name eco_write_word_tie$ties
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$tie findITerm $terminal] connect $net
    set group [lrange $pins $first [expr {$first + 7}]]
    lassign [center [[lindex $group 0] getInst]] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach pin $group {
      lappend collar_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
    }
    incr ties
  }
}
puts "eco: [llength $tied] collar inputs tied by $ties cells"

# NEW CHAINS
# The removed registers leave their chains. A chain that lost registers takes links from the ends of its
# neighbours, which lie beside it on the scan edge: the tail of the chain before it and the head of the
# chain after it, so that the three come out equal.
set new_chains [lmap chain $chains {
  lmap inst $chain {expr {[lsearch -exact $removed_flops $inst] >= 0 ? [continue] : $inst}}
}]
set lost [lmap old $chains new $new_chains {expr {[llength $old] - [llength $new]}}]
for {set k 0} {$k < $chain_count} {incr k} {
  if {[lindex $lost $k] == 0} {
    continue
  }
  set neighbours [lmap j [list [expr {$k - 1}] [expr {$k + 1}]] {expr {$j >= 0 && $j < $chain_count ? $j : [continue]}}]
  set total [llength [lindex $new_chains $k]]
  foreach j $neighbours {
    incr total [llength [lindex $new_chains $j]]
  }
  set share [expr {$total / (1 + [llength $neighbours])}]
  foreach j $neighbours {
    set taken [expr {[llength [lindex $new_chains $j]] - $share}]
    if {$taken <= 0} {
      continue
    }
    set from [lindex $new_chains $j]
    if {$j < $k} {
      lset new_chains $k [concat [lrange $from end-[expr {$taken - 1}] end] [lindex $new_chains $k]]
      lset new_chains $j [lrange $from 0 end-$taken]
    } else {
      lset new_chains $k [concat [lindex $new_chains $k] [lrange $from 0 [expr {$taken - 1}]]]
      lset new_chains $j [lrange $from $taken end]
    }
    puts "eco: chain $k takes $taken links of chain $j"
  }
}

# RE-STITCHING
# A link that keeps its two ends keeps its wire and any hold buffers. Any other link runs straight from
# the scan output before it, and the buffers of the old link are swept with the dead logic below.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_pass_cell $inst]} {
      return $inst
    }
    set net [[input_of $inst] getNet]
  }
}

set touched {}
set relinked 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  set port [$block findBTerm "scan_in\[$k\]"]
  set before $port
  set net [lindex $chain_inputs $k]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    if {[scan_source $pin] ne $before} {
      lappend touched [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
      incr relinked
    }
    set before $inst
    set net [[$inst findITerm QN] getNet]
  }
  set entry [lindex $chain_outputs $k]
  if {[$entry getNet] ne $net} {
    lappend touched [[$entry getNet] getName]
    $entry disconnect
    $entry connect $net
    incr relinked
  }
}
puts "eco: $relinked scan links stitched anew"

# REMOVAL
# The registers go, and then every cell left without a load, until none is left. Ties, taps, memories
# and other registers stay whatever their loads.
foreach flop $removed_flops {
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $flop
}
lappend touched {*}$collar_nets

proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set removed_kinds [dict create registers [llength $removed_names]]
set candidates {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
}
set swept {}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(TAPCELL|TIE|FILLER)} [$master getName]] || [has_loads $inst]} {
    continue
  }
  lappend swept [$inst getName] [$master getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    } else {
      lappend outputs [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach name $outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach name $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
}

# Nets that lost their driver must have lost their loads too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    error "eco_write_word.tcl: net [$net getName] has [llength [$net getITerms]] loads and no driver"
  }
}

set removed_report [open $results/eco_write_word_removed.txt w]
foreach name $removed_names {
  puts $removed_report "$name register"
}
foreach {name master} $swept {
  switch -regexp $master {
    {^INV} { set kind inverters }
    {^(BUF|HB)} { set kind [expr {[string match hold* $name] ? "hold buffers" : "buffers"}] }
    default { set kind gates }
  }
  dict incr removed_kinds $kind
  puts $removed_report "$name $kind $master"
}
close $removed_report
puts "eco: removed [join [lmap {kind count} $removed_kinds {list $count $kind}] {, }]"


# The frozen check may find these cells gone, and no other.
set except [open $results/eco_write_word_frozen.toml w]
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [concat $removed_names [dict keys $swept]] {
  puts $except "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $except "\]"
close $except

# TIMING OF THE EDIT
# The ties are placed and the changed nets routed globally. Released cells may not change, so hold on the
# new scan links is repaired with buffers alone, and only where it fails. Repair with any margin also pads
# released paths that meet hold narrowly, and those buffers cost the scan inputs their setup.
puts "eco: placed [eco_place]"
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
foreach cell [get_cells eco_write_word_tie*] {
  unset_dont_touch $cell
}
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps fast, %.1f ps slow" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 -skip_pin_swap
}
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# PLACE AND ROUTE THE EDIT
set result [eco_route]
puts "eco: routed $result"
foreach {name status} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set violations [dict get $result violations]
if {$violations > 0} {
  error "eco_write_word.tcl: the router left $violations violations"
}

# SCAN CHAINS
set scan_chains $chain_count
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

set chain_report [open $results/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  puts $chain_report [format "chain %d length %d first %s last %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_report

write_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $results/final_report.txt w]
write_slack_report $report
write_path_reports final
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts $report "eco_cells_added $added"
puts $report "eco_cells_removed [expr {[llength $removed_names] + [llength $swept] / 2}]"
dict for {kind count} $removed_kinds {
  puts $report "eco_removed_[string map {{ } _} $kind] $count"
}
puts $report "eco_scan_links_stitched $relinked"
close $report
