# Boxtel-PIC settings after placement, by stage

# clock tree
# The kit has no clock buffers, so the tree uses the plain ones. Liberty's
# fanout limit of 8 also binds the tree, so no leaf cluster may exceed it.
# The trunk ends in taps of about this many registers, each of which the
# builder clusters into leaf buffers, and the builder's buffers for its
# own levels stay small.
set clock_tap_sinks 48
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 80
set cts_buffer_distance 400
set cts_max_fanout 8
# Clock buffers take the smallest size whose load limit (pF, estimated
# wires and pins) covers their net. Leaves have limits of their own, since
# their slew adds to every register's clock-to-output: a leaf sg13g2_buf_4
# stays near 80 ps at slow up to 45 fF.
set clock_buffer_loads {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 10.0}
set clock_leaf_loads {sg13g2_buf_2 0.020 sg13g2_buf_4 0.045 sg13g2_buf_8 0.095 sg13g2_buf_16 10.0}

# clock gates
# Gates of one kind within the reach (um) share a splitter buffer, and the
# splitters within the region reach share a region buffer on the gate
# trunk, which has a repeater every repeater distance. A gate with more than
# twice clock_tap_sinks registers gets taps of its own below it.
set clock_gate_reach 200
set clock_gate_region_reach 400
set clock_repeater_distance 400
# The gate trunk sets the latest arrival that every other group is trimmed
# to. Its root, repeaters and region buffers are sized from this table,
# and its repeaters stand this far apart (um): on the first full run four
# sg13g2_buf_4 stages of 400 um took 1.07 ns from the pin to a region
# buffer, where a wire of 1,000 um adds about 0.1 ns to a buf_16 stage.
set clock_gate_repeater_distance 1000
set clock_fast_loads {sg13g2_buf_8 0.10 sg13g2_buf_16 10.0}
# Groups and channels that arrive early are trimmed with delay buffers in
# front of their driver, each worth about the pad delay (ns, slow). A pad
# drives one pad or one buffer input, where sg13g2_buf_1 is as fast as
# sg13g2_buf_2 (0.13 ns at slow) for 0.0058 pJ a transition instead of
# 0.0102 pJ at typical. The first full run of release 2.0 had 131 pads and
# its clock network drew 11.466 mW against the goal of 11.42 mW.
set clock_pad_buffer sg13g2_buf_1
set clock_pad_delay 0.09

# SRAM clock branch
# The macros' clock pins are fed this far ahead of the register mean at the
# slow corner, from a root of their own, by pads in front of each macro's
# buffer.
set sram_clock_lead 0.55
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pin A_CLK

# repair after the tree
set setup_margin 0.0
set hold_margin 0.05

# global route
# Metal2 and Metal3 keep more of their tracks for pin access than the
# layers above. At 82% utilization, 0.65 and 0.50 there left 13,467
# overflows and 0.30 left 3,449.
set route_adjustment {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
# No vertical track crosses an SRAM (Metal1 to Metal4 are blocked and
# Metal5 runs horizontally), so nets that span the center strip detour
# through the corridors. Ten rounds left 546 tiles over the east bank on
# the trial; sixty cleared them.
set track_pitch_x 0.48
set track_pitch_y 0.42
set route_layers {Metal2 Metal5}
set route_congestion_iterations 60
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# detailed route
set route_end_iteration 64

# extraction
# The kit's flow uses one rule set for every corner.
set rcx_rules $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
