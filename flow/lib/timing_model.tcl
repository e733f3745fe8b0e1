# A level's timing model for one corner, in a session of its own
#   BLOCK=urbania_tds CORNER=slow MODEL_SDC=FILE SPEF=FILE OUT=FILE openroad -no_init -exit flow/lib/timing_model.tcl
# flow/lib/views.tcl runs it with constraints whose data inputs carry the
# edges that their driving cells give them in place of the cells themselves,
# and with the parasitics that it has just extracted.
source flow/lib/open.tcl

set corner $::env(CORNER)
read_views
read_timing_views [list $corner]
read_db $build/eco.odb
set sdc_file $::env(MODEL_SDC)
set ::clock_tree_built 1
prepare_design
read_spef $::env(SPEF)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $::env(OUT)

# Clock tree paths
# write_timing_model picks each clock's earliest and latest sink by its
# latency, which counts a hardened partition's own tree from the partition's
# timing view ("liberty clock tree delay" in report_clock_latency), but states
# only the network latency up to that sink's pin. At the top the latest sink
# is a partition's clock pin, so the model gave the latest path as 0.502 ns,
# below the earliest. Each clock tree path of the model is restated here as
# the latency less the source latency, which report_clock_latency prints.
proc clock_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set text [sta::redirect_string_end]
  set latencies [dict create]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line - from to]} {
      set edge "$from $to"
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) source latency} $line - source_min source_max]} {
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line - latency_min latency_max]} {
      if {![info exists source_min]} {
        error "report_clock_latency of $clock gave no source latency: $text"
      }
      dict set latencies $edge min [expr {$latency_min - $source_min}]
      dict set latencies $edge max [expr {$latency_max - $source_max}]
      unset source_min
      set edge ""
    }
  }
  if {![dict size $latencies]} {
    error "report_clock_latency of $clock could not be read: $text"
  }
  return $latencies
}

# write_timing_model sets the derates aside while it works, and the user's
# own analysis applies its own, so the latencies are read without them too.
unset_timing_derate
set lib_file $::env(OUT)
set fd [open $lib_file]
set text [read $fd]
close $fd
set restated 0
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} continue
  set port [get_full_name $sources]
  set latencies [clock_latencies $clock]
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "the model has no pin $port"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string first "\n  \}" $text $start]
  }
  set block [string range $text $start [expr {$end - 1}]]
  set new_block ""
  set rest $block
  while {[regexp -indices {timing\(\) \{\s*timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;} $rest match sense_range min_max_range]} {
    set sense [string range $rest {*}$sense_range]
    set min_max [string range $rest {*}$min_max_range]
    append new_block [string range $rest 0 [lindex $match 1]]
    set rest [string range $rest [expr {[lindex $match 1] + 1}] end]
    set close [string first "\n      \}" $rest]
    set group [string range $rest 0 [expr {$close - 1}]]
    foreach table {cell_rise cell_fall} {
      set end_rf [string map {cell_ ""} $table]
      set clk_rf [expr {$sense eq "positive_unate" ? $end_rf : ($end_rf eq "rise" ? "fall" : "rise")}]
      if {![regexp "$table\\(scalar\\) \\x7b\\s*values\\(\"\[-0-9.e\]+\"\\);" $group]} continue
      if {![dict exists $latencies "$clk_rf $end_rf" $min_max]} {
        error "no $min_max latency of $port from $clk_rf to $end_rf"
      }
      set value [format %.5f [dict get $latencies "$clk_rf $end_rf" $min_max]]
      regsub "($table\\(scalar\\) \\x7b\\s*values\\(\")\[-0-9.e\]+(\"\\);)" $group "\\1$value\\2" group
      incr restated
    }
    append new_block $group
    set rest [string range $rest $close end]
  }
  append new_block $rest
  set text "[string range $text 0 [expr {$start - 1}]]$new_block[string range $text $end end]"
}
if {!$restated} {
  error "no clock tree path in $lib_file to restate"
}
set fd [open $lib_file w]
puts -nonewline $fd $text
close $fd
puts "timing model: $restated clock tree path tables restated from report_clock_latency"
