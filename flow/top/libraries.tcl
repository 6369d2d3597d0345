source [file join [file dirname [info script]] settings.tcl]

# VIEWS
# The first stage reads the LEF views, and later stages find them in the database.
if {[info exists read_views]} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# LIBRARIES
# Stages from the clock tree on load the fast corner too, for hold.
if {[info exists ::env(HOLD_LIB_FILES)]} {
  define_corners slow fast
  foreach liberty $::env(LIB_FILES) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(HOLD_LIB_FILES) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
