source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} { read_spef -corner $corner $build/final_$corner.spef }
source $flow_dir/eco_steps.tcl

# CLOSING ROUND
# Rerouting in an ECO round can lengthen nets that timing had counted short, so a round that leaves setup
# or hold negative on the extracted layout is followed by another, with the same steps.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set round $::env(ROUND)
if {$setup >= 0 && $hold >= 0} {
  puts "eco round $round: not needed, setup [format %.3f $setup] and hold [format %.3f $hold]"
  exit
}
puts "eco round $round: setup [format %.3f $setup], hold [format %.3f $hold]"
write_report eco_round_$round.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
eco_repair
eco_antennas
eco_finish
