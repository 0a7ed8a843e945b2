source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/eco_steps.tcl
# A closing round resizes only. Its setup repair stopped with signal 11 at its first rebuffering move in run A
# and in trial B on IHP (grt::GlobalRouter::getPinGridPositions, called from
# rsz::Resizer::makeBufferedNetGroute); the trace matches OpenROAD issue 8188.
set eco_repair_options {-skip_buffering}
read_extracted eco

# CLOSING ROUND
# Rerouting in an ECO round can lengthen nets that timing had counted short, so a round that leaves setup
# or hold negative on the extracted layout is followed by another, with the same steps.
# Rerouted nets can also break the slew and capacitance limits (scan enables after the IHP ECO), which the
# round's repair_design mends.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set round $::env(ROUND)
set state [format "setup %.3f, hold %.3f, %d slew and %d capacitance violations" $setup $hold $slews $caps]
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  puts "eco round $round: not needed, $state"
  exit
}
puts "eco round $round: $state"
write_report eco_round_$round.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
# A round that stops on an error leaves eco.odb as the last round that reached its save wrote it, and the
# error goes to the round's report and the log. (In a trial ECO of the fourth IHP run, a closing round stopped
# in repair_timing with RSZ-0074, and make then deleted the first round's result.)
if {[catch {
  eco_repair
  eco_antennas
  eco_finish
} message]} {
  set file [open $::build/reports/eco_round_$round.txt a]
  puts $file "FAILED: $message; eco.odb is that of the last round that reached its save"
  close $file
  puts "eco round $round: FAILED: $message; eco.odb is that of the last round that reached its save"
}
