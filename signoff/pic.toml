include = "signoff/pic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pic/1_synth.v"
odb = "build/pic/final.odb"
gds = "build/pic/final.gds"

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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
