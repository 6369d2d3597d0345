# CORE
# The outline of release 1.2, which was sized for 62% utilization from its
# synthesized area grown by 1.17. The top places the lanes on it.
set core_size {180.144 101.520}
set core_margin 1.08

# PLACEMENT
set place_density 0.65

# MACROS
set macro_halo {2.16 1.08}

# SCAN
# Chains start and end on the edge that holds their ports.
set scan_edge south
