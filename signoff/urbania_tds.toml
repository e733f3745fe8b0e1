include = "signoff/urbania_tds.limits.toml"
design = "designs/urbania_tds.json"
patience = 4

[files]
synth = "build/urbania_tds/synth.v"
odb = "build/urbania_tds/eco.odb"
gds = "build/urbania_tds/final.gds"

# Peak power is judged on the workload run's steady state, whose bounds the
# bench prints: every band at full lane rate, all seams blending, output at
# the full rate.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/urbania_tds.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urbania_tds.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/urbania_tds.bist.sdc"]

# The memories' models are the kit's cores with a fault that the bench can
# switch on, so that the BIST runs see a failing memory too.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/memory_faults.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/memory_faults.sv"]

[[macro]]
name = "tds_band"
lef = "build/tds_band/routed/tds_band.lef"
gds = "build/tds_band/final.gds"
lib = { slow = "build/tds_band/routed/tds_band_slow.lib", typical = "build/tds_band/routed/tds_band_typ.lib", fast = "build/tds_band/routed/tds_band_fast.lib" }

[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL declares the ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1", "u_core_reset.u_sync.sync_stage2"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.sync_stage2", "u_pos_reset.u_sync.sync_stage2"]
to = ["u_pos_reset.u_sync.sync_stage1", "u_pos_reset.u_sync.sync_stage2", "u_fifo_read_reset.u_sync.sync_stage1", "u_fifo_read_reset.u_sync.sync_stage2"]
modes = ["func", "bist"]
reason = "the core reset also resets the position side, and the position side's reset also resets the FIFO's read side; each is released through a two-flop synchronizer of the clock it enters"

[[crossing]]
scheme = "synchroniser"
from = ["pos_rst_n"]
to = ["u_pos_run_sync.sync_stage1", "u_pos_rst_clk_sync.sync_stage1"]
reason = "the position reset is sampled as data by a two-flop synchronizer on each clock and resets no flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_pos_run_sync.sync_stage2"]
to = ["u_pos_run_clk_sync.sync_stage1"]
reason = "the position side's run flag reaches the log through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_pos_fifo.wr_gray", "u_pos_fifo.rd_gray", "u_pos_fifo.drop_toggle"]
reason = "Gray-coded FIFO pointers, which change one bit at a time, and the overflow toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pos_fifo.memory"]
to = ["u_pos_log.latest"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, two or more read clocks after it was stored"

# In shift mode both resets bypass their synchronizers and come from the
# tester, which holds them inactive while the chains shift. Sign-off searches
# no crossings in shift mode, which only shifts the chains, so that case has
# no entry here. The scan shift simulation of the final netlists shifts every
# chain in test mode with both resets held inactive.
