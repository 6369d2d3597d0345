# SETTINGS FROM MAKE
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNER
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}

# BARRED CELLS
set_dont_use $::env(DONT_USE_CELLS)

proc read_stage {name} {
  read_db $::results/$name.odb
}

proc write_stage {name} {
  write_db $::results/$name.odb
}

# TIMING SETUP
proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # On-chip variation of 5%, and 10% through the memories, whose views are typical only.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro $::env(MACRO_CELLS) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}
