include = "signoff/tds_band.limits.toml"
design = "designs/tds_band.json"

[files]
synth = "build/tds_band/synth.v"
odb = "build/tds_band/eco.odb"
gds = "build/tds_band/final.gds"

# Peak power is judged on the workload run's steady state, whose bounds the
# bench prints: every band at full lane rate, all seams blending, output at
# the full rate.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/tds_band.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tds_band.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tds_band.bist.sdc"]

# Partition ports: every one is registered on both sides of the edge, so the top's
# register and the spine wire may take 2.5 ns of each cycle.
[[timing.port]]
name = ["in_*", "keep_*", "line_*", "word_go", "band_index*", "bist_*", "test_*", "newest_line*", "pix_*", "clamp_hit", "store_stale", "write_held"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The memories' models are the kit's cores with a fault that the bench can
# switch on, so that the BIST runs see a failing memory too.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/memory_faults.sv"]

# the bench runs the whole block, so the top's logs need their views too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_faults.sv"]

[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL declares the ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.sync_stage1", "u_reset_sync.u_sync.sync_stage2"]
reason = "rst_n asserts asynchronously and is released through the partition's own two-flop reset synchronizer"
