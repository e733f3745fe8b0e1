include = "signoff/tds_band.limits.toml"
design = "designs/tds_band.json"

[files]
synth = "build/tds_band/synth.v"
odb = "build/tds_band/final.odb"
gds = "build/tds_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tds_band.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tds_band.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tds_band.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the bench runs the whole block, so the top's logs need their views too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL declares the ports and ties the outputs low"
