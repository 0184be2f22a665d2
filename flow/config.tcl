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
# Core of 320 rows by 4,042 sites (1,940.16 by 1,209.60 um). The margins
# are whole sites and rows, and leave room outside the core for the pins
# only, since the grid has no ring.
set site CoreSite
set core_width 1940.16
set core_height 1209.60
set core_margin_x 10.08
set core_margin_y 11.34
set halo 10.0
set stream_channel 240.0
set signal_layers {Metal2 Metal5}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# The center corridor may be filled to this density only.
set corridor_density 50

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

# reports
set register_file_cells *u_pilot_rf*
set operand_registers *u_lane*operand*

# utilization, as the plan defines it
# Synthesis gives about 0.67 of the 0.80 mm2 of cells planned once the clock
# tree, hold padding and repair are in. The band of 3 points either side is
# about 40,000 um2 of cells.
set utilization_target 56.0
set utilization_placed_share [expr {0.67 / 0.80}]
set utilization_tolerance 3.0
