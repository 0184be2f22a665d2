# Boxtel-PIC, scan shift mode
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# clocks
# The tester shifts both domains at 25 MHz.
create_clock -name clk_pic -period 40.0 [get_ports clk_pic]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# reset pins bypass the synchronizers and clock gates are held open
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set pic_outside [at_mean_arrival clk_pic]
set ring_outside [at_mean_arrival clk_ring]

# tester ports on clk_pic
set pic_inputs [get_ports {rst_pic_n s_axis_re_* sf_strobe m_axis_re_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pic_outputs [get_ports {m_axis_re_tdata[*] m_axis_re_tvalid m_axis_re_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pic_outside -max 10.0 $pic_inputs
set_input_delay {*}$pic_outside -min 0.0 $pic_inputs
set_output_delay {*}$pic_outside -max 10.0 $pic_outputs
set_output_delay {*}$pic_outside -min 0.0 $pic_outputs

# tester ports on clk_ring, with scan chain 7
set ring_inputs [get_ports {rst_ring_n ring_in ring_shift ring_update ring_capture scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# clock domain crossings
# clk_pic and clk_ring come from separate tester channels and are treated as
# asynchronous here too. No chain crosses between them, and the functional
# crossings keep their bound of one clk_pic period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pic]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_pic] -to [get_clocks clk_ring]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pic]
set_false_path -hold -from [get_clocks clk_pic] -to [get_clocks clk_ring]

# ring's sample of rst_pic_n
# Every flop takes its scan input here, so the functional input of the
# ring's synchronizer of rst_pic_n captures nothing in a shift cycle. Holding
# that pin keeps the tester's budget on rst_pic_n off a clk_ring path that
# shift never uses, and functional mode bounds the path like a crossing.
set_case_analysis 1 [get_pins {u_ring.u_pic_running_sync.u_stage1/D}]
