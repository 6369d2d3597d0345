# CORE
# Release 1.4's outline, sized for 62% utilization: release 1.3's synthesized
# cells (6,379 um2) grown by 1.226, routed over synthesized cell area with the
# macros apart, plus the macros (3,043 um2), need 17,520 um2. The top's 2:1
# shape ties the lane's width to its height (w = 2 h - 23.112 um), and on the
# 0.432 x 2.16 um grid the nearest core is 175.824 x 99.36 um (17,470 um2).
# The steps next to it on the tie are 97.20 um (about 65%) and 101.52 um
# (about 59%). The top places the lanes on it.
set core_size {175.824 99.360}
set core_margin 1.08

# PLACEMENT
set place_density 0.65

# MACROS
set macro_halo {2.16 1.08}

# SCAN
# Chains start and end on the edge that holds their ports.
set scan_edge south
