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
reason = "each reset asserts asynchronously and releases through its own pic_sync; scan_mode bypasses the synchronizers, so shift is left out"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_shadow"]
reason = "the shadow is held from ring_update until the acknowledge, and clk_pic loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_hold"]
reason = "the holding register is loaded on the synchronized capture request and the ring reads it after the synchronized acknowledge"

# Release 1.4 targets, set in the specification (Power) before the first
# full run. The locked limits stay as they are.
[[goal]]
figure = "power_mw"
max = 51.7

[[goal]]
figure = "clock_power_mw"
max = 11.6

# no timing margin is traded for power
[[goal]]
figure = "setup_slack_ns"
min = 0.399

[[goal]]
figure = "hold_slack_ns"
min = 0.04

# clock tree figures from the designed tree at the tree stage
[[goal]]
figure = "clock_skew_ns"
max = 0.55

[[goal]]
figure = "clock_latency_ns"
max = 2.55
