source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# The resizer estimates the nets that it makes or changes from placement; the extracted parasitics then
# replace the estimates of all other nets. Without an estimate, it counted those nets with no wire at all
# (EST-0027, "Using wire load models"), and the IHP ECO read +0.031 ns where extraction then read -0.284 ns.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $build/route_$corner.spef }
source $flow_dir/eco_steps.tcl

write_report eco_before.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# REPAIR ON EXTRACTED PARASITICS
eco_repair
eco_antennas
eco_finish
