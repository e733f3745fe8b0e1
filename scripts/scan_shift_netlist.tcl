# Netlist of a database for simulation, without power pins or cells that have no signal pins
read_db $::env(SCAN_SHIFT_DB)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
