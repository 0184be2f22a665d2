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
# Core of 353 rows by 4,453 sites (2,137.44 by 1,334.34 um, 1.60:1), fixed
# for release 2.0 from the outline trial, which held 1,027,642 um2 of cells
# with its clock tree built. Release 1.4 added 6,348 um2 from the tree to
# the routed layout, and the hold cells' recovery takes about 3,800 um2
# back, so about 1,030,190 um2 on 1,840,747 um2 of free core, 56.0%. The
# macros with their halos and cut rows take 1,011,344 um2 of this core. The
# margins are whole sites and rows, and leave room outside the core for the
# pins only.
set site CoreSite
set core_width 2137.44
set core_height 1334.34
set core_margin_x 10.08
set core_margin_y 11.34
set halo 10.0

# Band heights
# The channels share the 760.32 um that the three strips leave. Release
# 1.4's routed layout held the stream channel at 64.5% of its rows and the
# lane channel at 47.4%, and its congestion lay in the stream channel. The
# stream channel is given 90 rows of height, which the center strip's snap
# to the Metal3 track builds as 339.96 um, and the lane channel keeps the
# rest, 420.18 um.
set stream_channel 340.20
set signal_layers {Metal2 Metal5}

# Pin order
# The top was built against release 1.4's pin order, so each side keeps it
# while the positions follow the edges. West and east run from south to
# north, south from west to east.
set pin_order_west {
    {s_axis_re_tdata[0]} {s_axis_re_tdata[10]} {s_axis_re_tdata[19]}
    {s_axis_re_tdata[6]} {s_axis_re_tdata[17]} {s_axis_re_tdata[15]}
    {s_axis_re_tdata[11]} {s_axis_re_tdata[9]} {s_axis_re_tdata[5]}
    {s_axis_re_tdata[30]} {s_axis_re_tdata[28]} {s_axis_re_tdata[25]}
    {s_axis_re_tdata[22]} {s_axis_re_tdata[1]} {s_axis_re_tdata[4]}
    {s_axis_re_tdata[14]} {s_axis_re_tdata[2]} s_axis_re_tvalid
    {s_axis_re_tdata[24]} {s_axis_re_tdata[7]} {s_axis_re_tdata[29]}
    {s_axis_re_tdata[3]} {s_axis_re_tdata[13]} {s_axis_re_tdata[23]}
    {s_axis_re_tdata[27]} {s_axis_re_tdata[12]} {s_axis_re_tdata[18]}
    {s_axis_re_tdata[21]} {s_axis_re_tdata[26]} {s_axis_re_tdata[16]}
    s_axis_re_tlast {s_axis_re_tdata[31]} {s_axis_re_tdata[20]}
    {s_axis_re_tdata[8]}
}
set pin_order_east {
    {m_axis_re_tdata[0]} m_axis_re_tvalid m_axis_re_tready
    m_axis_re_tlast {m_axis_re_tdata[9]} {m_axis_re_tdata[8]}
    {m_axis_re_tdata[7]} {m_axis_re_tdata[6]} {m_axis_re_tdata[5]}
    {m_axis_re_tdata[4]} {m_axis_re_tdata[3]} {m_axis_re_tdata[31]}
    {m_axis_re_tdata[30]} {m_axis_re_tdata[2]} {m_axis_re_tdata[29]}
    {m_axis_re_tdata[28]} {m_axis_re_tdata[27]} {m_axis_re_tdata[26]}
    {m_axis_re_tdata[25]} {m_axis_re_tdata[24]} {m_axis_re_tdata[23]}
    {m_axis_re_tdata[22]} {m_axis_re_tdata[21]} {m_axis_re_tdata[20]}
    {m_axis_re_tdata[1]} {m_axis_re_tdata[19]} {m_axis_re_tdata[18]}
    {m_axis_re_tdata[17]} {m_axis_re_tdata[16]} {m_axis_re_tdata[15]}
    {m_axis_re_tdata[14]} {m_axis_re_tdata[13]} {m_axis_re_tdata[12]}
    {m_axis_re_tdata[11]} {m_axis_re_tdata[10]}
}
set pin_order_south {
    clk_pic {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]}
    {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} clk_ring
    {scan_out[6]} {scan_out[2]} scan_mode scan_en {scan_out[0]}
    ring_update ring_shift ring_in {scan_out[3]} ring_out sf_strobe
    {scan_out[1]} {scan_out[5]} ring_capture rst_pic_n {scan_out[4]}
    rst_ring_n {scan_out[7]}
}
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
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# placement
# The target density is raised to the utilization plus this margin where
# the cells need it.
set place_density 0.60
set place_density_margin 0.10
set timing_driven 1
set cancel_fence_density 0.65
# Global placement did not converge above this (release 1.4 had 73%).
set input_fence_density_max 0.80
set input_units {u_re_in u_seq_gen u_pilot_extract}
set max_wire_length 800

# Tied pins share a tie cell within a band of rows and a span along it,
# up to the kit's fanout limit. On release 1.4's placement this band and
# span put 5,248 tied pins on 759 ties, with 40 mm of tie wire.
set tie_band 30.0
set tie_span 60.0
set tie_fanout 8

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
# The routed layout must read 56% +- 0.5 points. Until the clock tree is
# built the placed cells are held to 56% less the allowance for the tree,
# hold padding and the later repairs. The outline trial placed 980,351 um2
# and the plan expects about 1,030,190 routed, 5.08% more, so the placed
# target is 53.29% +- 0.45, the routed band scaled back.
set utilization_target 56.0
set utilization_tolerance 0.5
set utilization_allowance 0.0508
set placed_utilization_tolerance 0.45
