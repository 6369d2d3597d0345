# CORE
# Cell area grows through scan and repair by the factor measured at the
# first placement, and later through the clock tree and hold buffers.
set utilization 0.62
set growth 1.17
set aspect [expr {97.0 / 172.0}]
set core_margin 1.08

# PLACEMENT
set place_density 0.65

# MACROS
set macro_halo {2.16 1.08}

# SCAN
# Chains start and end on the edge that holds their ports.
set scan_edge south
