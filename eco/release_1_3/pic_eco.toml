include = "signoff/pic.limits.toml"
design = "design.json"
patience = 4

[vars]
start = "build/pic"
build = "build/eco"

[files]
synth = "$start/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's copy of the functional constraints, from eco/pic.func.sdc.patch
[[mode]]
name = "func"
sdc = ["$build/constraints/pic.func.sdc"]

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
reason = "scan chains are stitched after placement and their outputs gated by scan_mode in the ECO; the RTL ties scan_out low"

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

# ECO targets, derived in the specification (release 1.3 ECO)
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# release 1.2's figures within the record's tolerance
[[goal]]
figure = "setup_slack_ns"
min = 0.2365
max = 0.5620

[[goal]]
figure = "hold_slack_ns"
min = 0.0
max = 0.2207

[[goal]]
figure = "power_mw"
min = 56.318
max = 58.617

[[goal]]
figure = "ir_drop_pct"
min = 0.0940
max = 0.0978
