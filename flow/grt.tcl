source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
if {$clock_wire_layer ne ""} { set_wire_rc -clock -layer $clock_wire_layer }
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_report grt_summary_before_repair.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# TIMING REPAIR
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS
if {$antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# CHECKS
global_connect
check_supply_pins
estimate_parasitics -global_routing

# REPORTS
write_report grt_timing.txt {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
}
write_report grt_summary.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_clock_skew -digits 3
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save grt
