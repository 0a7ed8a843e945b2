source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/eco_steps.tcl
read_extracted route

write_report eco_before.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# REPAIR ON EXTRACTED PARASITICS
eco_repair
eco_antennas
eco_finish
