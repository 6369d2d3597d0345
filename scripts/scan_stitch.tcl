# SETTINGS OF THE CALLER
foreach name {scan_chains scan_first_chain scan_in_port scan_out_port scan_edge scan_stripe sync_first_stages scan_report} {
  if {![info exists $name]} {
    error "scan_stitch.tcl: $name is not set"
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe * $dbu)}]
set die [$block getDieArea]

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Snake over stripes parallel to the edge, outwards or back; items are {along away inst}.
proc snake {flops outwards} {
  set keyed {}
  foreach flop $flops {
    lassign $flop along away inst
    set row [expr {$away / $::stripe}]
    set key [expr {$row % 2 == 0 ? $along : -$along}]
    lappend keyed [list [expr {$outwards ? $row : -$row}] $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $scan_edge {
      south { lappend flops [list $x $y $inst] }
      north { lappend flops [list $x [expr {[$die yMax] - $y}] $inst] }
      west { lappend flops [list $y $x $inst] }
      east { lappend flops [list $y [expr {[$die xMax] - $x}] $inst] }
      default { error "scan_stitch.tcl: unknown scan edge $scan_edge" }
    }
  }
}
set count [llength $flops]
if {$count < 2 * $scan_chains} {
  error "scan_stitch.tcl: $count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 0 $flops]

# CHAINS
# Chain k takes the k-th band of equal flop count across the scan edge. It
# runs out through the band's first half and back through its second, so that
# both its ends lie near its port pair on that edge.
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set band [lrange $flops [expr {$k * $count / $scan_chains}] [expr {($k + 1) * $count / $scan_chains - 1}]]
  set middle [expr {[llength $band] / 2}]
  set chain [concat [snake [lrange $band 0 [expr {$middle - 1}]] 1] [snake [lrange $band $middle end] 0]]

  # Move a synchronizer's first stage away from either end of the chain.
  foreach end {first last} step {1 -1} {
    set index [expr {$end eq "last" ? [llength $chain] - 1 : 0}]
    set other $index
    while {[is_first_stage [lindex $chain $other]]} {
      incr other $step
      if {$other < 0 || $other >= [llength $chain]} {
        error "scan_stitch.tcl: chain $k holds only first stages of synchronizers"
      }
    }
    if {$other != $index} {
      set held [lindex $chain $index]
      lset chain $index [lindex $chain $other]
      lset chain $other $held
    }
  }
  lappend chains $chain
}

# Net of a port, made if the port has none.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# LINKS
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set dropped {}
set report [open $scan_report w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set index [expr {$scan_first_chain + $k}]
  set net [port_net "$scan_in_port\[$index\]"]
  set chain [lindex $chains $k]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $net
    }
  }

  # The scan output port drops its tie and takes a buffer from the last flop.
  set out_net [port_net "$scan_out_port\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dropped [$iterm getInst]
      $iterm disconnect
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out_net
  set box [[lindex $chain end] getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  global_connect

  puts $report [format "chain %d length %d first %s last %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# Ties and buffers that drove the scan outputs and now drive nothing go. They
# are held by name, since one tie may have served several ports.
set dropped [lsort -unique [lmap inst $dropped {$inst getName}]]
while {[llength $dropped] > 0} {
  set inst [$block findInst [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0} {
        set used 1
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $pin_net
    }
  }
  odb::dbInst_destroy $inst
  foreach input_net $inputs {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dropped [[$iterm getInst] getName]
      }
    }
  }
}

puts "scan_stitch: $count flops in $scan_chains chains"
