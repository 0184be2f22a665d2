# Boxtel-PIC, functional mode
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::scan_enable_free]} { set ::scan_enable_free 0 }

# clocks
create_clock -name clk_pic -period 8.138 [get_ports clk_pic]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
# Scan is off in functional mode. The flow's own session sets
# scan_enable_free to leave both inputs free, so that the shift paths are
# timed at the functional clock and get hold repair.
if {!$::scan_enable_free} {
    # scan shift disabled
    set_case_analysis 0 [get_ports scan_en]
    # synchronized resets and open clock gates only under test
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set pic_outside [at_mean_arrival clk_pic]
set ring_outside [at_mean_arrival clk_ring]

# RE input from the FFT
set_input_delay {*}$pic_outside -max 3.3 [get_ports s_axis_re_*]
set_input_delay {*}$pic_outside -min 0.0 [get_ports s_axis_re_*]

# frame timer
set_input_delay {*}$pic_outside -max 3.7 [get_ports sf_strobe]
set_input_delay {*}$pic_outside -min 0.0 [get_ports sf_strobe]

# RE output to the demodulator
set_input_delay {*}$pic_outside -max 4.1 [get_ports m_axis_re_tready]
set_input_delay {*}$pic_outside -min 0.0 [get_ports m_axis_re_tready]
set_output_delay {*}$pic_outside -max 4.1 [get_ports {m_axis_re_tdata[*] m_axis_re_tvalid m_axis_re_tlast}]
set_output_delay {*}$pic_outside -min 0.0 [get_ports {m_axis_re_tdata[*] m_axis_re_tvalid m_axis_re_tlast}]

# register ring
set_input_delay {*}$ring_outside -max 22.0 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_output_delay {*}$ring_outside -max 22.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# test inputs, free in the flow only
if {$::scan_enable_free} {
    set_input_delay {*}$pic_outside -max 0.0 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$pic_outside -min 0.0 [get_ports {scan_en scan_mode}]
}

# scan ports
# The tester drives scan_in and reads scan_out in shift mode only, where
# pic.shift.sdc times them at 25 MHz. In functional mode the chains hold
# still and scan_mode holds every scan_out low through its gate, so only
# the inputs' hold is checked here.
set pic_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pic_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pic_outside 0.0 $pic_scan_in
set_output_delay {*}$pic_outside 0.0 $pic_scan_out
set_input_delay {*}$ring_outside 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside 0.0 [get_ports {scan_out[7]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# clock domain crossings
# clk_pic and clk_ring are asynchronous. Every crossing is a synchronized
# request or a shadow held stable while its request passes pic_sync, so the
# data only has to arrive within one clk_pic period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pic]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_pic] -to [get_clocks clk_ring]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pic]
set_false_path -hold -from [get_clocks clk_pic] -to [get_clocks clk_ring]

# asynchronous resets
# Both resets assert asynchronously and release through pic_sync, so the
# path from the pin is bounded like a crossing. The ring also samples
# rst_pic_n through a pic_sync of its own, and a zero input delay on
# clk_ring gives that path an arrival for the bound to apply to.
set_input_delay {*}$ring_outside 0.0 [get_ports rst_pic_n]
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_pic_n rst_ring_n}]
# A reset pin is asynchronous, so it has no hold relation to any register.
set_false_path -hold -from [get_ports {rst_pic_n rst_ring_n}]
