include = "signoff/pic.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/pic"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, where each scan_out is gated by scan_mode; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_request", "u_ring.capture_request", "u_ctrl.cfg_acknowledge", "u_ctrl.capture_acknowledge"]
reason = "requests and acknowledges of the two four-phase handshakes, each through a two-flop pic_sync"

[[crossing]]
scheme = "reset"
from = ["rst_pic_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own pic_sync, and the ring samples rst_pic_n through a pic_sync of its own; scan_mode bypasses the synchronizers, so shift is left out"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_shadow"]
reason = "the shadow is held from ring_update until the acknowledge, and clk_pic loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_hold"]
reason = "the holding register is loaded on the synchronized capture request and the ring reads it after the synchronized acknowledge"

# Release 2.0 targets, set in the specification (Floorplan) before the
# first full run on the smaller outline. The locked limits stay as they
# are, and the outline of 2,157.60 by 1,357.02 um meets their goal too.
[[goal]]
figure = "die_area_um2"
max = 2927907

# power and clock power of release 1.4, same workload, corner and period
[[goal]]
figure = "power_mw"
max = 46.86

[[goal]]
figure = "clock_power_mw"
max = 11.42

# no timing margin is traded for area
[[goal]]
figure = "setup_slack_ns"
min = 0.399

[[goal]]
figure = "hold_slack_ns"
min = 0.04

# clock tree figures of release 1.4, kept
[[goal]]
figure = "clock_skew_ns"
max = 0.55

[[goal]]
figure = "clock_latency_ns"
max = 2.55
