source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/place.odb
read_constraints
source $rc_script
if {$slow_wire_scale != 1.0} { scale_slow_wires $slow_wire_scale }
if {$clock_wire_layer ne ""} { set_wire_rc -clock -layer $clock_wire_layer }
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
repair_clock_inverters
clock_tree_synthesis {*}$cts_options -repair_clock_nets
source $flow_dir/clock_fanout.tcl
source $flow_dir/latency.tcl
split_clock_fanout
balance_leaf_depth
estimate_parasitics -placement
write_report cts_skew_before_repair.txt {
  report_clock_skew -digits 3
  report_gated_groups
}

# PORT BUDGETS AGAINST THE BUILT TREE
# The constraints are read again so that every port delay counts from the mean register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
estimate_parasitics -placement

# REPORTS
write_report cts_timing.txt {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
  report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
}
write_report cts_gated_groups.txt { report_gated_groups }
write_report cts_summary.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_clock_skew -digits 3
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save cts
