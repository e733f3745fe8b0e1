# Band partition settings, by stage

set design tds_band
set sdc_file constraints/tds_band.func.sdc
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist}

# synthesis
set synth_blackboxes {}
set elaboration_cells {}
set abc_period_ps 10000

# floorplan
set core_utilization 0.52
set core_aspect 0.5
# The outline is the one sized at RTL freeze (52% of cells and memories). A
# later RTL keeps it, since the top's floorplan and supply grid are built
# around it.
set core_outline {2237.76 1118.88}
set core_margin_x 4.80
set core_margin_y 3.78

# Line memories: two columns at the west end, upper row R0 and lower row MX,
# so that both rows put their pins on the channel between them.
set memory_halo 20.0
set memory_column_gap 40.0

# Every pin sits on the south edge of the east part, the spine side of u_band0.
set pin_edge bottom
set pin_layer Metal4
set clock_pin_inset 40.0

# power grid
set rail_width 0.44
set m5_strap_width 5.0
set m5_strap_pitch 20.0
set m5_strap_offset 5.0
set tm1_strap_width 6.0
set tm1_strap_spacing 4.0
set tm1_strap_pitch 100.0

# TopMetal1 left to the top level: one column of this width per net and pitch.
set tm1_free_width 12.0

# scan: port index and clock of each chain
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# placement
set place_density 0.60
