# FLOORPLAN
set west_strip_width 25.0      ;# port registers, doorbell intake, TAP and BIST control
set spine_height 35.0          ;# beat pipeline, tag table, headers and releases
set channel_width 12.0         ;# between partitions, wires only
set east_strip_width 4.32      ;# one buffer for each WQE port
set partition_halo 1.08        ;# rows kept clear around each partition
set port_reach 20.0            ;# from a pin to its register
set placement_step_x 0.432     ;# common multiple of the site width and the M3/M5 pitches
set placement_step_y 2.16      ;# common multiple of the row height and the M4 pitch

# PARTITIONS
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set reorder_instance u_reorder

# ROWS AND TAPS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5 M7}

# POWER GRID
set bump_pitch 30.0            ;# between bumps of one rail
set bump_pad 12.0              ;# square pad over the M9 straps
set strap_m7 {0.544 5.4 1.0}   ;# width and pitch of each rail, and the centres of a pair
# M8 and M9 carry no signals, so their straps run near the 2 um width limit. The pdn stage moves the
# M7 and M9 pitches to the nearest ones that centre a set of straps on every partition's centre line.
set strap_m8 {1.9 6.0}
set strap_m9 {1.9 6.0}

# PLACEMENT
set placement_density 0.60

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 20          ;# ps, inside the 30 ps that the port registers may stray from the mean
set setup_margin 20            ;# ps, for the wires that routing and extraction add
set hold_margin 8              ;# ps, for the wires that routing adds
# One buffer in front of each partition's clock pin brings its registers near the top's. The lane's tree
# runs about 30 ps above the clock tree path of its view, so it takes a fast BUFx12 (about 20 ps at SS),
# the reorder a BUFx2 (about 30 ps).
set partition_clock_delay {wrw_lane BUFx12_ASAP7_75t_SL wrw_reorder BUFx2_ASAP7_75t_SL}

# ROUTING
set routing_adjustment 0.25    ;# share of each layer's tracks held back from global routing

# FILL
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
