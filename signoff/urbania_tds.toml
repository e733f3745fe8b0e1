include = "signoff/urbania_tds.limits.toml"
design = "designs/urbania_tds.json"
patience = 4

[files]
synth = "build/urbania_tds/synth.v"
odb = "build/urbania_tds/final.odb"
gds = "build/urbania_tds/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urbania_tds.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urbania_tds.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/urbania_tds.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tds_band"
lef = "build/tds_band/tds_band.lef"
gds = "build/tds_band/final.gds"
lib = { slow = "build/tds_band/tds_band_slow.lib", typical = "build/tds_band/tds_band_typ.lib", fast = "build/tds_band/tds_band_fast.lib" }

[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL declares the ports and ties the outputs low"
