# Boxtel-PIC: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.138

# clocks, functional mode
[[timing.clock]]
name = ["clk_pic"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# RE input from the FFT
[[timing.port]]
name = ["s_axis_re_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# frame timer
[[timing.port]]
name = ["sf_strobe"]
modes = ["func"]
input_ns = [0.0, 3.7]

# RE output to the demodulator
[[timing.port]]
name = ["m_axis_re_tready"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["m_axis_re_*"]
modes = ["func"]
output_ns = [0.0, 4.1]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# tester, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained four-stream CRS workload loses no pilot
[[goal]]
figure = "bench_pilots_dropped"
max = 0

# outline fixed at RTL freeze, 2,202.72 x 1,383.48 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 3047420
