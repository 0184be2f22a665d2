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
set cell_lib(slow) $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs(slow) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _slow_1p08V_125C.lib}]
set sram_libs(fast) [lmap sram $sram_cells {string cat $sram_dir/lib/$sram _fast_1p32V_m55C.lib}]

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
# Core of 364 rows by 4,592 sites (2,204.16 by 1,375.92 um, 1.60:1). The
# first placement holds 1,029,061 um2 of cells, and we allow 10% on top for
# the clock tree (about 1,150 buffers, 20,000 um2), hold padding on the 480
# SRAM inputs (30,000 um2) and timing repair (about 50,000 um2). That gives
# 1.13 mm2 of cells, 2.02 mm2 of free core at 56%, and 3.03 mm2 of core with
# the 0.92 mm2 of SRAM and 0.09 mm2 of halos. The margins are whole sites and
# rows, and leave room outside the core for the pins only.
set site CoreSite
set core_width 2204.16
set core_height 1375.92
set core_margin_x 10.08
set core_margin_y 11.34
set halo 10.0

# Band heights
# The two channels share 801.90 um of height in proportion to the placed
# area of their units, with the top-level cells split alike. Stream channel
# units hold 401,000 um2 (u_cancel 109,000, u_pilot_extract 59,000, u_seq_gen
# 57,000, u_ctrl 50,000, u_re_out 36,000, u_ring 32,000, grid wrappers 31,000,
# u_re_in 22,000, u_grid_ctrl 6,000). Lane channel units hold 553,000 um2
# (u_lane 183,000, u_metric 131,000, u_pilot_rf 121,000, u_bank_sched 45,000,
# bank wrappers 38,000, u_phasor_gen 36,000), so 42.1% of the cells belong
# to the stream channel. The south corridor counts to the stream channel,
# the north corridor to the lane channel and the center corridor half to
# each. Equal density then needs 334 um for the stream channel, taken as 88
# rows, which leaves 469.26 um for the lane channel.
set stream_channel 332.64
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
# allowance above, so 50.9% +- 3 points. The band is about 60,000 um2 of cells.
set utilization_target 56.0
set utilization_allowance 0.10
set utilization_tolerance 3.0
