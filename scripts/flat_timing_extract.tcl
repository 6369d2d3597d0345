foreach name {FLAT_ODB FLAT_SPEF PLATFORM_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "flat_timing_extract.tcl: $name is not set"
  }
}
set_thread_count $::env(THREADS)
read_db $::env(FLAT_ODB)

# The kit has one set of extraction rules, which serves the slow and the fast corner alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
