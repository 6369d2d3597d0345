source flow/common/setup.tcl
set corner $::env(CORNER)
read_stage $::env(ABSTRACT_STAGE)

# CONSTRAINTS FOR THE VIEWS
# The input drivers name a cell of the slow library, whose delay would enter
# every arc of the model, so their commands are left out.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
set view_sdc $results/abstract_$corner.sdc
set target [open $view_sdc w]
puts -nonewline $target $kept
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The level above derates this block as a cell, so only the memories' own margin stays inside.
unset_timing_derate
foreach macro $::env(MACRO_CELLS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
