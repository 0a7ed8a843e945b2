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
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v
