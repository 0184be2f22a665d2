# Boxtel-PIC settings after placement, by stage

# clock tree
# The kit has no clock buffers, so the tree uses the plain ones. Liberty's
# fanout limit of 8 also binds the tree, so no leaf cluster may exceed it.
# With sg13g2_buf_16 in the list the builder took it for nearly every
# buffer, about 0.1 mm2, so only the root gets one.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_max_fanout 8

# SRAM clock branch
# The macros' clock pins are fed this far ahead of the register mean at the
# slow corner, within the tolerance, from a tap on the register tree.
set sram_clock_lead 0.50
set sram_clock_tolerance 0.08
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pin A_CLK
# The clock check fails where the measured lead leaves this band.
set sram_lead_band 0.15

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
