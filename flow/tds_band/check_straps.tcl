# Partition grid check, sourced after pdngen or run on a saved floorplan:
#   BLOCK=tds_band DB=FILE openroad -no_init -exit flow/tds_band/check_straps.tcl
if {![info exists macro_masters]} {
  source flow/tds_band/setup.tcl
  read_db $::env(DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} { expr {$value / double($::dbu)} }
}

# Metal5 supply straps (via pads aside) belong over the memories and their row-free halos
# only. One that runs over the cell rows meets the rails' via stacks to
# TopMetal1 of the other net.
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [list $inst [$inst getBBox]]
  }
}
set crossings [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      if {max([$box getDX], [$box getDY]) < 20 * $dbu} continue
      set owner ""
      set halo [expr {round($memory_halo * $dbu)}]
      foreach entry $memory_boxes {
        lassign $entry inst outline
        if {[$box xMin] >= [$outline xMin] - $halo && [$box xMax] <= [$outline xMax] + $halo &&
            [$box yMin] >= [$outline yMin] - $halo && [$box yMax] <= [$outline yMax] + $halo} {
          set owner $inst
        }
      }
      if {$owner eq ""} {
        error [format "%s Metal5 shape at %.2f %.2f to %.2f %.2f um lies outside every memory's halo" \
          $net_name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
      if {[$box getDX] < [[$owner getMaster] getWidth] / 2} continue

      # distance from the memory's pin edge, which faces the read channel
      set outline [$owner getBBox]
      if {[$owner getOrient] eq "MX"} {
        set depth [expr {[$outline yMax] - [$box yMax]}]
      } else {
        set depth [expr {[$box yMin] - [$outline yMin]}]
      }
      if {$depth <= 47 * $dbu} {
        dict incr crossings "[$owner getName] $net_name"
      }
    }
  }
}

# at least two straps of each net over the periphery band along the pin edge
foreach entry $memory_boxes {
  set name [[lindex $entry 0] getName]
  foreach net_name {VDD VSS} {
    set count [expr {[dict exists $crossings "$name $net_name"] ? [dict get $crossings "$name $net_name"] : 0}]
    if {$count < 2} {
      error "$name has $count $net_name Metal5 straps over its periphery band"
    }
  }
}
puts "Metal5 straps over the memories only, at least two per net over each periphery band"
