# SETTINGS OF THE CALLER
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDCS HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF
              HANDOFF_SDC THREADS} {
  if {![info exists ::env($name)]} {
    error "write_handoff_sdc.tcl: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdcs [lmap file $::env(HANDOFF_SDCS) {file normalize $file}]
set_thread_count $::env(THREADS)

set inputs [concat $sdcs $::env(HANDOFF_LEFS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    error "write_handoff_sdc.tcl: missing input $file"
  }
}

# DESIGN
# The abstracts give the memories and partitions their block masters, which the mean clock arrival leaves out,
# as in sign-off. One corner is loaded, as sign-off loads one a session: the register nearest the mean arrival
# differs between corners, and one register for all three moved the reorder's slack at the slow corner 2.4 ps
# from the sign-off's.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# RECORDER
# Each SDC command that the constraint files issue is kept with its evaluated arguments and the line that
# issued it. Commands that an SDC command issues itself are not kept.
namespace eval ::handoff {
  variable calls {}
  variable depth 0
  variable files $::sdcs
  namespace eval real {}
}
set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing group_path
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_operating_conditions set_wire_load_model set_wire_load_mode set_ideal_network set_ideal_latency
  set_ideal_transition set_data_check set_resistance set_max_area set_units set_disable_inferred_clock_gating
}
set exceptions {
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups set_clock_sense set_sense
}

proc ::handoff::site {} {
  for {set frame_level [expr {[info frame] - 1}]} {$frame_level > 0} {incr frame_level -1} {
    set frame [info frame $frame_level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] in $::handoff::files} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

proc ::handoff::record {command args} {
  variable depth
  if {$depth == 0} {
    set site [site]
    if {$site eq ""} {
      error "write_handoff_sdc.tcl: $command was issued outside the constraint files"
    }
    # An empty list where objects belong would apply the command to the whole design once written out.
    if {"" in $args} {
      error "write_handoff_sdc.tcl: $command at [file tail [lindex $site 0]]:[lindex $site 1] names no object"
    }
    lappend ::handoff::calls [list $command $site $args]
  }
  # The timer finds the SDC line of a warning by reading each frame's command as a list, so this frame's
  # command must stay one.
  set real_call [linsert $args 0 ::handoff::real::$command]
  incr depth
  catch {uplevel 1 $real_call} result options
  incr depth -1
  return -options $options $result
}

foreach command $recorded {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real::$command
  interp alias {} ::$command {} ::handoff::record $command
}

# CONSTRAINTS
# Read from the project's root with the routed tree in place, as in sign-off, so that the port budgets take
# the mean clock arrival.
set ::clock_tree_built 1
foreach sdc $sdcs {
  source $sdc
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
::handoff::real::set_propagated_clock [all_clocks]

# Every kind of constraint that the timer now holds must have come through the recorder.
set held_file [file tempfile held_name .sdc]
close $held_file
write_sdc -no_timestamp $held_name
set source [open $held_name]
set held [read $source]
close $source
file delete $held_name
set issued [lsort -unique [lmap call $::handoff::calls {lindex $call 0}]]
foreach line [split $held "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command eq "" || [regexp {^[#\[-]} $command] || $command in {current_design set_propagated_clock}} {
    continue
  }
  if {$command ni $issued} {
    error "write_handoff_sdc.tcl: the timer holds $command, which the constraint files did not issue through the recorder"
  }
}

# OBJECT NAMES
proc ::handoff::type {value} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $value -> type]} {
    return $type
  }
  return ""
}

proc ::handoff::is_objects {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach element $value {
    if {[type $element] eq ""} {
      return 0
    }
  }
  return 1
}

# A whole bus is named as name[*]; the query must give back exactly the ports that were set.
proc ::handoff::port_names {ports} {
  set wanted [lsort -unique [lmap port $ports {get_full_name $port}]]
  set buses {}
  set order {}
  foreach name $wanted {
    set base $name
    regexp {^(.*)\[\d+\]$} $name -> base
    if {$base ni $order} {
      lappend order $base
    }
    dict lappend buses $base $name
  }
  set names {}
  foreach base $order {
    set bits [dict get $buses $base]
    if {[lindex $bits 0] eq $base} {
      lappend names $base
      continue
    }
    set whole [lmap port [get_ports -quiet "$base\[*\]"] {get_full_name $port}]
    if {[llength $bits] > 1 && [lsort $whole] eq [lsort $bits]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}[lsort -dictionary $bits]
    }
  }
  set found [lsort -unique [lmap port [get_ports $names] {get_full_name $port}]]
  if {$found ne $wanted} {
    error "write_handoff_sdc.tcl: the names {$names} do not give back the ports that the constraints set"
  }
  return $names
}

proc ::handoff::names {type objects} {
  switch $type {
    Port {
      return [port_names $objects]
    }
    Clock {
      return [lsort -unique [lmap object $objects {get_name $object}]]
    }
    LibertyCell {
      return [lsort -unique [lmap object $objects {string cat */ [get_name $object]}]]
    }
    Pin - Instance - Net {
      return [lsort -unique [lmap object $objects {get_full_name $object}]]
    }
  }
  error "write_handoff_sdc.tcl: no query for objects of type $type"
}

set ::handoff::queries {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}

proc ::handoff::query {objects} {
  set by_type {}
  foreach object $objects {
    dict lappend by_type [type $object] $object
  }
  set parts {}
  dict for {type group} $by_type {
    if {![dict exists $::handoff::queries $type]} {
      error "write_handoff_sdc.tcl: no query for objects of type $type"
    }
    lappend parts "\[[dict get $::handoff::queries $type] [braced [names $type $group]]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

proc ::handoff::word {value} {
  if {[is_objects $value]} {
    return [query $value]
  }
  if {[string is double -strict $value] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $value]} {
    return $value
  }
  return [list $value]
}

# One name stands bare where Tcl leaves it alone; a list goes in braces, inside which brackets and dollar
# signs are plain characters.
proc ::handoff::braced {names} {
  foreach name $names {
    if {[regexp {[\s{}\\"]} $name]} {
      error "write_handoff_sdc.tcl: the name '$name' cannot be written in braces"
    }
  }
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_./*]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names { }]}"
}

# A command longer than a line goes on over indented lines, broken between its words, and a query too long
# for one line is broken between its names.
set line_width 110
proc ::handoff::wrap {words} {
  set tokens {}
  foreach word $words {
    if {[llength $tokens] > 0 && [regexp {^-[a-z]} [lindex $tokens end]] && ![regexp {^[-\[]} $word]} {
      lset tokens end "[lindex $tokens end] $word"
    } else {
      lappend tokens $word
    }
  }
  set lines {}
  set line [lindex $tokens 0]
  foreach word [lrange $tokens 1 end] {
    if {[string length "$line $word"] <= $::line_width - 2} {
      append line " " $word
      continue
    }
    lappend lines "$line \\"
    set line "    "
    foreach piece [split $word " "] {
      if {$line ne "    " && [string length "$line $piece"] > $::line_width - 2} {
        lappend lines "$line \\"
        set line "      $piece"
      } elseif {$line eq "    "} {
        append line $piece
      } else {
        append line " " $piece
      }
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

# COMMENTS OF THE CONSTRAINT FILES
# Each run of comment lines heads the commands below it, up to the next run.
proc ::handoff::comment_runs {file} {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set runs {}
  set start 0
  set text {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
      if {$start == 0} {
        set start $number
      }
      lappend text [string trim $line]
    } elseif {$start != 0} {
      lappend runs [list $start [expr {$number - 1}] $text]
      set start 0
      set text {}
    }
  }
  return $runs
}

proc ::handoff::heading {file line} {
  set found [list $file:0 {}]
  foreach run [comment_runs $file] {
    lassign $run start end text
    if {$end < $line} {
      set found [list $file:$start $text]
    }
  }
  return $found
}

proc ::handoff::has_reason {text} {
  foreach line $text {
    set words [string trim [string range $line 1 end]]
    if {$words ne [string toupper $words]} {
      return 1
    }
  }
  return 0
}

# LINES OF THE WRITTEN FILE
# A derate on a library cell that no instance of this level uses changes nothing and is left out; at the top
# the memories sit inside the partitions, whose views carry their derate.
set used_cells [lsort -unique [lmap instance [get_cells *] {get_property $instance ref_name}]]
proc ::handoff::unused_lib_cells {words} {
  foreach word $words {
    if {[is_objects $word] && [type [lindex $word 0]] eq "LibertyCell"} {
      foreach cell $word {
        if {[get_name $cell] in $::used_cells} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

set body {}
set previous ""
set references {}
foreach call $::handoff::calls {
  lassign $call command site words
  lassign $site file line
  if {[::handoff::unused_lib_cells $words]} {
    continue
  }
  lassign [::handoff::heading $file $line] key text
  if {$command in $exceptions && ![::handoff::has_reason $text]} {
    error "write_handoff_sdc.tcl: $command at [file tail $file]:$line has no written reason above it"
  }
  if {$key ne $previous} {
    lappend body ""
    lappend body {*}$text
    set previous $key
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    lappend references [get_full_name [lindex $words $at+1]]
  }
  lappend body [::handoff::wrap [concat [list $command] [lmap word $words {::handoff::word $word}]]]
}

lappend body ""
lappend body "# CLOCK TREE"
lappend body "# The routed tree gives every latency, so the clocks are propagated."
lappend body "set_propagated_clock [::handoff::query [all_clocks]]"
lappend body ""
lappend body "# ANALYSIS"
lappend body "# The derates above apply on chip, the early ones against the late ones."
lappend body "set_operating_conditions -analysis_type on_chip_variation"

set names [lmap file $sdcs {file join [file tail [file dirname $file]] [file tail $file]}]
set header {}
lappend header "# Generated by scripts/write_handoff_sdc.tcl from [join $names { and }],"
lappend header "# for the routed $level in mode $mode at the $corner corner. Do not edit: run the generator again after a"
lappend header "# new layout."
lappend header "#"
lappend header "# Times are in ps and capacitances in fF."
if {[llength $references] > 0} {
  lappend header "# Port delays count from the mean clock arrival at the registers at this corner. Each reference pin"
  lappend header "# stands for that mean: its register's arrival is the nearest to it."
}
lappend header ""
lappend header "set_units -time ps -capacitance fF"

# The session's units must be those that the file declares.
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  error "write_handoff_sdc.tcl: the first Liberty file sets units other than ps and fF"
}

set target [open $::env(HANDOFF_SDC).new w]
puts $target [join [concat $header $body] "\n"]
close $target
file rename -force $::env(HANDOFF_SDC).new $::env(HANDOFF_SDC)

foreach reference [lsort -unique $references] {
  puts "reference pin: $reference"
}
foreach clock $clocks {
  puts [format "mean arrival of %s at %s: %.2f ps" $clock $corner [mean_clock_arrival $clock $corner]]
}
puts "written: $::env(HANDOFF_SDC)"
