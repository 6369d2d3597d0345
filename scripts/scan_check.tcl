# SETTINGS OF THE CALLER
foreach name {scan_chains scan_first_chain scan_in_port scan_out_port sync_first_stages} {
  if {![info exists $name]} {
    error "scan_check.tcl: $name is not set"
  }
}

set block [ord::get_db_block]

# Scan inputs and scan output ports behind a net, through repair's buffers and inverters.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
      } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set failures {}
set lengths {}
set traced 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set index [expr {$scan_first_chain + $k}]
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set length 0
  set first ""
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set after [expr {$last eq "" ? "its input port" : [$last getName]}]
      lappend failures "chain $index breaks after $length flops, at $after ([llength $sinks] next links)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "$scan_out_port\[$index\]"} {
        lappend failures "chain $index ends at [$sink getName]"
      }
      break
    }
    set last [$sink getInst]
    if {$first eq ""} {
      set first $last
    }
    incr length
    if {$length > 100000} {
      lappend failures "chain $index loops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$first ne "" && ([is_first_stage $first] || [is_first_stage $last])} {
    lappend failures "chain $index begins or ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr traced $length
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$traced != $flops} {
  lappend failures "$traced of $flops scan flops lie on the chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1200} {
  lappend failures "a chain holds $longest flops, over 1,200"
}
if {$longest > 0 && ($longest - $shortest) > 0.10 * $longest} {
  lappend failures "chains run from $shortest to $longest flops, over 10% apart"
}

puts "scan_check: chains of [join $lengths { }] flops"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan_check: $failure"
  }
  error "scan_check: [llength $failures] faults"
}
