# TOOL COMMANDS
# Synthesis and layout run at a fixed thread count, so that runs repeat.
THREADS := 8

# $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,REPORT_DIR,LIBERTY,MACRO_LIBERTY,DONT_USE)
synthesize = gatesyn tools/synth.tcl -top $(1) -files $(2) -sdc $(3) -netlist $(4) \
  -reports $(5) -libs "$(6)" -macro_libs "$(7)" -dont_use "$(8)" -threads $(THREADS)

# $(call lay_out,SCRIPT): the layout tool runs one Tcl script and exits
lay_out = laypnr -no_init -no_splash -exit $(1)
