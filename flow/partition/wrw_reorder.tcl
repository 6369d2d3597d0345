# CORE
# The outline of release 1.2, which was sized for 60% utilization from its
# synthesized area grown by 1.21. The top places the reorder on it.
set core_size {69.120 222.480}
set core_margin 1.08

# PLACEMENT
set place_density 0.65

# MACROS
set macro_halo {2.16 1.08}

# SCAN
# Chains start and end on the edge that holds their ports.
set scan_edge west
