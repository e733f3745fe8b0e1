# Stand-alone constraints of one level, mode and corner for the hand-off.
# The project's SDC counts each port budget from the mean clock arrival of the
# level's registers, which a helper of the sign-off command measures. Here
# that arrival is measured once on the routed level and written as a number,
# so that the copy needs nothing beyond standard SDC.
#   LEVEL=tds_band MODE=func CORNER=slow openroad -no_init -exit scripts/handoff_sdc.tcl
source flow/lib/open.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc constraints/$design.$mode.sdc
set out $::env(OUT)/$design.$mode.$corner.sdc

read_views
read_timing_views [list $corner]
read_db $build/eco.odb
read_spef $build/routed/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $source_sdc

# the variables that the SDC sets from the mean arrival, and their clocks
set fd [open $source_sdc]
set lines [split [read $fd] \n]
close $fd
set arrivals [dict create]
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line - name clock]} {
    dict set arrivals $name [list $clock [mean_clock_arrival $clock $corner]]
  }
}
if {![dict size $arrivals]} {
  error "$source_sdc takes no port budget from the mean arrival"
}

set fd [open $out w]
puts $fd "# $design, mode $mode, $corner corner: stand-alone copy of $source_sdc"
puts $fd "# Port delays count from the clock's edge at the block's clock port. Each"
puts $fd "# budget of the source is moved by the mean clock arrival of the level's"
puts $fd "# registers at this corner, measured on the routed level (the flow's extraction):"
dict for {name entry} $arrivals {
  lassign $entry clock arrival
  puts $fd [format "#   %s: %.3f ns" $clock $arrival]
}
puts $fd "# Written by scripts/handoff_sdc.tcl."
foreach line $lines {
  # The helper propagated the clocks when it measured them.
  if {[regexp {^source .*sdc\.tcl$} $line]} {
    puts $fd "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line - name clock]} {
    puts $fd "set $name {-clock $clock}"
    puts $fd [format "set %s_arrival %.3f" $name [lindex [dict get $arrivals $name] 1]]
    continue
  }
  if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+)((?: -m(?:ax|in))?) (\S+)(.*)$} $line - command kind name flag value rest]
      && [dict exists $arrivals $name]} {
    set sign [expr {$kind eq "input" ? "+" : "-"}]
    puts $fd "$command {*}\$$name$flag \[expr {$value $sign \$${name}_arrival}\]$rest"
    continue
  }
  if {[string match {*at_mean_arrival*} $line] || [string match {*mean_clock_arrival*} $line]} {
    error "cannot rewrite: $line"
  }
  puts $fd $line
}
close $fd
puts "wrote $out"
