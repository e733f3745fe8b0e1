# Antenna areas of the block's nets on the signal pins of the abstract just written

# Pin areas of every master, from the database's own libraries
# The Tcl binding cannot return a pin's antenna model, so each library is
# written out as LEF and the areas are read back from that text. Where a pin
# gives an area on several layers, we keep the largest, as check_antennas does.
set pin_gate_area [dict create]
set pin_diff_area [dict create]
foreach library [[ord::get_db] getLibs] {
  set scratch [file tempfile scratch_name]
  close $scratch
  odb::write_lef $library $scratch_name
  set fd [open $scratch_name]
  set lines [split [read $fd] "\n"]
  close $fd
  file delete $scratch_name
  set master ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
      continue
    }
    if {$pin eq ""} continue
    foreach {keyword table} {ANTENNAGATEAREA pin_gate_area ANTENNADIFFAREA pin_diff_area} {
      if {[regexp "^\\s*$keyword\\s+(\\S+)" $line -> area]} {
        set key $master/$pin
        if {![dict exists [set $table] $key] || $area > [dict get [set $table] $key]} {
          dict set $table $key $area
        }
      }
    }
  }
}

# Sum over each pin's net
file delete $build/reports/antenna_pins.txt
set block [ord::get_db_block]
set pin_figures [dict create]
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]

  set layer ""
  set level -1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set tech_layer [$box getTechLayer]
      if {[$tech_layer getRoutingLevel] > $level} {
        set level [$tech_layer getRoutingLevel]
        set layer [$tech_layer getName]
      }
    }
  }
  if {$layer eq ""} {
    lappend failures "$name has no pin shape"
    continue
  }

  set gate 0.0
  set diff 0.0
  set gates 0
  set drivers {}
  set diodes 0
  set others {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    dict set pin_figures $name [list $layer 0.0 0.0 "not connected inside the block"]
    continue
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [$mterm getMaster]
    set key [$master getName]/[$mterm getName]
    set direction [$mterm getIoType]
    if {[dict exists $pin_diff_area $key]} {
      set diff [expr {$diff + [dict get $pin_diff_area $key]}]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {$direction ne "INPUT"} {
        lappend drivers "[[$iterm getInst] getName]/[$mterm getName]"
      }
    }
    if {[dict exists $pin_gate_area $key]} {
      set gate [expr {$gate + [dict get $pin_gate_area $key]}]
      incr gates
    } elseif {$direction eq "INPUT" && [$master getType] ne "CORE_ANTENNACELL"} {
      lappend failures "$name reaches [[$iterm getInst] getName]/[$mterm getName], whose $key has no gate area"
    }
  }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} {
      lappend others [$other getName]
    }
  }

  # A pin without gates says why in the abstract.
  set reason ""
  if {$gates == 0} {
    if {[llength $drivers]} {
      set reason "only drives out, from [join $drivers {, }]"
    } elseif {[llength $others]} {
      set reason "joins only the pins [join $others {, }]"
    } elseif {$diodes} {
      set reason "reaches only antenna diodes"
    } else {
      set reason "reaches no cell inside the block"
    }
  }
  dict set pin_figures $name [list $layer $gate $diff $reason]
}
# The abstract is removed on failure, so that no level reads it without its antenna areas.
if {[llength $failures]} {
  file delete $build/routed/$design.lef
  error "antenna areas not computed for [llength $failures] pins:\n  [join $failures "\n  "]"
}

# Pin statements after each signal pin's USE line
# Each figure is the whole net's, stated on the pin's own layer.
set lef_file $build/routed/$design.lef
set fd [open $lef_file]
set lines [split [string trimright [read $fd] "\n"] "\n"]
close $fd
set output {}
set pin ""
set written 0
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set pin [string map {\\ {}} $pin]
    continue
  }
  if {$pin eq "" || ![regexp {^\s*USE\s+(SIGNAL|CLOCK|ANALOG|RESET|SCAN|TIEOFF)\s*;} $line]} continue
  if {![dict exists $pin_figures $pin]} {
    error "pin $pin of $lef_file is not a signal pin of the database"
  }
  lassign [dict get $pin_figures $pin] layer gate diff reason
  if {$diff > 0} {
    lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
  }
  if {$gate > 0} {
    lappend output "    ANTENNAMODEL OXIDE1 ;"
    lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
  } else {
    lappend output "    # no gate area: $reason"
  }
  set pin ""
  incr written
}
if {$written != [dict size $pin_figures]} {
  error "$lef_file has [dict size $pin_figures] signal pins in the database but $written were given antenna areas"
}
set fd [open $lef_file w]
puts $fd [join $output "\n"]
close $fd

# Table of the figures
set table $build/reports/antenna_pins.txt
set fd [open $table w]
puts $fd "# generated by flow/lib/antenna_lef.tcl from $lef_file and the routed database"
puts $fd [format "%-28s %-10s %14s %14s  %s" pin layer "gate (um2)" "diff (um2)" note]
set largest {"" 0.0}
set without 0
foreach name [lsort -dictionary [dict keys $pin_figures]] {
  lassign [dict get $pin_figures $name] layer gate diff reason
  puts $fd [format "%-28s %-10s %14.4f %14.4f  %s" $name $layer $gate $diff $reason]
  if {$gate > [lindex $largest 1]} {
    set largest [list $name $gate]
  }
  if {$gate == 0} {
    incr without
  }
}
close $fd
puts [format "antenna areas on %d signal pins of %s: %d without gates, largest gate area %.4f um2 on %s" \
  [dict size $pin_figures] $lef_file $without [lindex $largest 1] [lindex $largest 0]]
