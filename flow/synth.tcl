yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/$::env(LEVEL).tcl
set build $::env(BUILD)
set top braintree_hsc
file mkdir $build/lib $build/reports

# LIBERTY
# Yosys and ABC read plain Liberty only, so gzipped views are unpacked into the build folder.
set libs {}
foreach lib $synth_libs {
  if {[file extension $lib] eq ".gz"} {
    set plain $build/lib/[file rootname [file tail $lib]]
    exec gunzip -c $lib > $plain
    set lib $plain
  }
  lappend libs $lib
}
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
foreach lib $libs { read_liberty -lib -ignore_miss_dir -setattr blackbox $lib }

# ELABORATION
read_slang -D SYNTHESIS --top $top --ignore-assertions --blackboxed-module hsc_clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $top
# Registers keep the RTL's variable names: a mark on each register's own output wire makes it win over its
# aliases when nets are merged, and rename then names the flop after it.
setattr -set register_name 1 {t:$dff} {%co:+[Q]} {w:*} %i
techmap -map $flow_dir/$clock_gate_map t:hsc_clock_gate
synth -flatten -top $top -noabc -run :fine

# GENERIC MAPPING
synth -top $top -noabc -run fine:check
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# CELL MAPPING
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
setundef -zero
abc -script $flow_dir/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $synth_period_ps
splitnets
opt_clean -purge

# ABC'S BUFFERS
# ABC's buffering step fans its nets out through buffers (41,608 of 81,146 cells in the release run's IHP
# netlist at 3fcb080), which the floorplan stage removed anyway. They are taken out here, so that the
# netlist, its equivalence proof and its gate-level runs carry the logic. Each buffer becomes a wire, which
# opt_clean then merges. Buffers that touch a port stay, so that no port is joined straight to another.
lassign $abc_buffer cell_pattern buffer_in buffer_out
set buffer_cells {}
foreach lib $libs {
  set text [read [set file [open $lib]]]
  close $file
  foreach {- name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    if {[string match $cell_pattern $name]} { lappend buffer_cells $name }
  }
}
set buffer_cells [lsort -unique $buffer_cells]
if {![llength $buffer_cells]} { error "no buffer cell matches $cell_pattern in the synthesis libraries" }
set map [open $build/unbuffer_map.v w]
puts $map "// Written by flow/synth.tcl: each of ABC's buffer cells becomes a wire."
foreach name $buffer_cells {
  puts $map "module $name (input $buffer_in, output $buffer_out);\n  assign $buffer_out = $buffer_in;\nendmodule"
}
close $map
tee -o $build/reports/synth_buffers_before.txt stat
techmap -map $build/unbuffer_map.v t:$cell_pattern x:* %x1 %d
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v
