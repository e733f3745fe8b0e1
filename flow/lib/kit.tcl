# IHP SG13G2 views, read where the PDK and the flow platform install them

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc kit_liberty {corner} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  return $::kit_platform/lib/sg13g2_stdcell_$suffix.lib
}

# Hardened partitions come from this repository's own build, as the views
# of the routed database.
proc macro_liberty {master corner} {
  if {[string match RM_IHPSG13_* $master]} {
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    return $::kit_sram/lib/${master}_$suffix.lib
  }
  return build/$master/routed/${master}_$corner.lib
}

proc macro_lef {master} {
  if {[string match RM_IHPSG13_* $master]} {
    return $::kit_sram/lef/$master.lef
  }
  return build/$master/routed/$master.lef
}

set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef

# Cells kept out of mapping and repair: the platform's own list, delay cells
# (left for hold repair), and every sequential cell but the plain reset flop.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlygate4sd*}
set flop_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}

set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Resistance of one via cut in ohms, as sign-off's extraction takes it; the
# kit's technology file gives about a tenth of these.
set via_cut_ohms {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
