# Boxtel-PIC flow settings, by stage

# design and build
set design pic
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pic"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : {}}]
set rtl_include [expr {[info exists ::env(RTL_INCLUDE)] ? $::env(RTL_INCLUDE) : {}}]

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $kit_dir/libs.ref/sg13g2_sram
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow fast}

# Cell timing comes from the flow's copy of the kit's Liberty (revision
# 0.1.3), which is what sign-off reads. The kit's own libs.ref holds
# revision 0.1.4, whose tables read release 1.1 155 ps slower at setup.
# The SRAM views are the same in both places.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib(slow) $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs(slow) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _slow_1p08V_125C.lib}]
set sram_libs(typ) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _typ_1p20V_25C.lib}]
set sram_libs(fast) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _fast_1p32V_m55C.lib}]

# Revision 0.1.4 as corners of the repair steps
# An integrator who times the block with the kit's current Liberty must see
# it close as well, so placement, the tree, global route, the ECO and the
# last fixes repair on both revisions at slow and fast, each repair closing
# the worse of the two. Reports and sign-off figures stay on 0.1.3.
set newer_revision 0.1.4
set newer_corners {slow_0p1p4 fast_0p1p4}
set repair_corners [concat $corners $newer_corners]

# Probe, isolation and sighold cells are never wanted. The clock gates only
# come from pic_clock_gate, and sg13g2_dfrbp_2 has no scan twin of one drive.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# constraints
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/pic.func.sdc"}]
set sdc_shift constraints/pic.shift.sdc

# synthesis
set synth_period_ps 8138
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set synth_buffer {sg13g2_buf_1 A X}

# floorplan
# Core of 360 rows by 4,547 sites (2,182.56 by 1,360.80 um, 1.60:1), fixed
# at RTL freeze. The routed trial held 1,093,621 um2 of cells after the
# clock tree and its repair, and the transport register of the canceller's
# read path adds about 3,000 um2. At 56% that needs 1,958,200 um2 of free
# core, and the macros with their halos and cut rows take 1,011,300 um2 of
# any core of this layout. The margins are whole sites and rows, and leave
# room outside the core for the pins only.
set site CoreSite
set core_width 2182.56
set core_height 1360.80
set core_margin_x 10.08
set core_margin_y 11.34
set halo 10.0

# Band heights
# The two channels share 786.78 um of height in proportion to the placed
# area of their units, with the top-level cells split alike. Stream channel
# units hold 401,000 um2 (u_cancel 109,000, u_pilot_extract 59,000, u_seq_gen
# 57,000, u_ctrl 50,000, u_re_out 36,000, u_ring 32,000, grid wrappers 31,000,
# u_re_in 22,000, u_grid_ctrl 6,000). Lane channel units hold 553,000 um2
# (u_lane 183,000, u_metric 131,000, u_pilot_rf 121,000, u_bank_sched 45,000,
# bank wrappers 38,000, u_phasor_gen 36,000), so 42.1% of the cells belong
# to the stream channel. The south corridor counts to the stream channel,
# the north corridor to the lane channel and the center corridor half to
# each. The trial placed the stream channel at 48.4% and the lane channel at
# 51.2%, so the rows taken off at RTL freeze come from both, two each.
set stream_channel 325.08
set signal_layers {Metal2 Metal5}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# scan
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# placement
# The target density is raised to the utilization plus this margin where
# the cells need it.
set place_density 0.60
set place_density_margin 0.10
set timing_driven 1
set cancel_fence_density 0.65
set input_units {u_re_in u_seq_gen u_pilot_extract}
set max_wire_length 800

# Setup repair at placement. The margin covers part of the loss from ideal
# clocks to the built tree, and the limits keep one run inside its time.
set place_setup_margin 0.05
set repair_tns_percent 100
set repair_passes 10
set repair_buffer_percent 10
set repair_utilization 70

# reports
set register_file_cells *u_pilot_rf*
set operand_registers *u_lane*operand*

# utilization, as the plan defines it
# Until the clock tree is built the placed cells are held to 56% less the
# allowance for the tree and its repair, which the routed trial measured at
# 7.5% (1,017,450 um2 placed, 1,093,621 um2 after the tree), so 52.1% +- 3
# points.
set utilization_target 56.0
set utilization_allowance 0.075
set utilization_tolerance 3.0
