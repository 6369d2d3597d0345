# CORE
# Release 1.4's outline, sized for 60% utilization: release 1.3's synthesized
# cells (3,277 um2) grown by 1.350, routed over synthesized cell area with the
# macros apart, plus the macros (4,494 um2), need 14,865 um2. The width stays
# at 69.12 um (four columns and two channels), so the height is 215.06 um,
# and the nearest row on the 2.16 um grid is 216.0 um (14,930 um2). The top
# centres the reorder on its height.
set core_size {69.120 216.000}
set core_margin 1.08

# PLACEMENT
set place_density 0.65

# MACROS
set macro_halo {2.16 1.08}

# SCAN
# Chains start and end on the edge that holds their ports.
set scan_edge west
