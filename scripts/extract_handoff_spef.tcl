# SETTINGS OF THE CALLER
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_VIAS EXTRACT_SPEF THREADS} {
  if {![info exists ::env($name)]} {
    error "extract_handoff_spef.tcl: $name is not set"
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES) $::env(EXTRACT_VIAS)] {
  if {![file readable $file]} {
    error "extract_handoff_spef.tcl: missing input $file"
  }
}
set_thread_count $::env(THREADS)

# LAYOUT
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives no cut a resistance, and the extractor takes it from there alone. The platform's
# RC settings give each via's in kilohms, which goes onto its layer in ohms, as the sign-off takes it.
set source [open $::env(EXTRACT_VIAS)]
set settings [read $source]
close $source
set cuts 0
foreach {line layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract_handoff_spef.tcl: the platform names a via layer $layer that the technology lacks"
  }
  $cut setResistance [expr {$resistance * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract_handoff_spef.tcl: $::env(EXTRACT_VIAS) gives no via resistance"
}

# PARASITICS
# The kit has one set of extraction rules, so one file serves the slow, typical and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
