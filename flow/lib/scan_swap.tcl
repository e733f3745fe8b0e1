# Scan flops swapped in ahead of global placement, so that the placer sees
# their area. This is done in odb, because scan_replace crashes on IHP once
# the power grid is built. The scan flop has more pins than swapMaster
# accepts, so each flop is made again under its own name and with its own nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm test_scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block test_scan_enable]
  [$block findBTerm test_scan_enable] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} continue
  set scan_master [$db findMaster [dict get $scan_masters $plain]]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable

  # Until the chains are stitched, each scan input holds the flop's own Q,
  # so that no input floats.
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
  lappend flops $inst
}
puts "swapped [llength $flops] flops to their scan versions"
