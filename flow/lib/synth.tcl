# Synthesis of one level, run as: yosys -c flow/lib/synth.tcl (BLOCK set)
yosys -import
package require json

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/lib/kit.tcl
set build build/$block
file mkdir $build/reports

# sources
set fd [open designs/$block.json]
set rtl_files [dict get [json::json2dict [read $fd]] files]
close $fd

# Cells and macros enter as blackboxes, so the RTL's own instances of them
# (clock gates, memories) survive as they are.
read_liberty -overwrite -setattr liberty_cell -lib {*}[kit_liberty slow]
foreach master [concat $macro_masters $elaboration_cells] {
  if {$master in $synth_blackboxes} continue
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $master slow]
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# A boxed partition keeps its inner parameters on every instance, which no
# view of the hardened block has, so they are dropped.
foreach module $synth_blackboxes {
  set listing [tee -q -s result.string dump $design/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter\s+\\(\S+)} $listing] {
    setparam -unset $name $design/t:$module
  }
}

# RTL clock gates, counted before any optimization
flatten
set rtl_clock_gates [tee -q -s result.string select -count t:sg13g2_slgcp_1]
regexp {(\d+) objects} $rtl_clock_gates -> rtl_clock_gates
setattr -set keep 1 t:sg13g2_slgcp_1

# generic synthesis. A level may leave out its generic ABC pass
# (synth_generic_abc 0), which maps the adders to ripple chains before the
# cell mapping below can see their structure.
synth -top $design -flatten -run :fine
if {[info exists synth_generic_abc] && !$synth_generic_abc} {
  synth -top $design -flatten -noabc -run fine:
} else {
  synth -top $design -flatten -run fine:
}
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Flops stay plain reset flops with a scan twin (sdfrbp_1), so scan
# insertion later only swaps masters.
set keep_flops {}
foreach cell $flop_dont_use {
  lappend keep_flops -dont_use $cell
}
dfflibmap -liberty [kit_liberty slow] {*}$keep_flops
opt

# logic mapping at the slow corner
setundef -zero
set dont_use {}
foreach cell [concat $kit_dont_use $flop_dont_use] {
  lappend dont_use -dont_use $cell
}
set constraint_file $build/abc.constr
set fd [open $constraint_file w]
puts $fd "set_driving_cell $abc_driver"
puts $fd "set_load $abc_load_ff"
close $fd
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty [kit_liberty slow] \
  {*}$dont_use -constr $constraint_file -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty [kit_liberty slow]

# cell counts, buffers apart
proc count {args} {
  set text [tee -q -s result.string select -count {*}$args]
  regexp {(\d+) objects} $text -> number
  return $number
}
set counts [dict create]
dict set counts cells [count t:sg13g2_*]
dict set counts buffers [count t:sg13g2_buf_*]
dict set counts inverters [count t:sg13g2_inv_*]
dict set counts flops [count t:sg13g2_dfrbp_1]
dict set counts clock_gates [count t:sg13g2_slgcp_1]
dict set counts ties [count t:sg13g2_tie*]
dict set counts macros [count {*}[lmap master $macro_masters { string cat t:$master }]]
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] \
  - [dict get $counts flops] - [dict get $counts clock_gates] - [dict get $counts ties]}]
set fd [open $build/reports/synth_cells.txt w]
dict for {name number} $counts {
  puts $fd [format "%-12s %8d" $name $number]
}
close $fd
log [read [open $build/reports/synth_cells.txt]]

if {[dict get $counts clock_gates] != $rtl_clock_gates} {
  error "synthesis kept [dict get $counts clock_gates] of the RTL's $rtl_clock_gates sg13g2_slgcp_1 clock gates"
}

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
