source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# DETAILED ROUTE
# On ASAP7 the router's later iterations held 16 to 22 markers for hours at 38 GB (runs, Routing hsc_asap7),
# so its iterations are bounded (iterations 0 to 6 there, before the stubborn-tile passes) and the markers
# left are rerouted net by net.
source $flow_dir/reroute.tcl
set route_end_iter [dict get {asap7 6 sg13g2 16} $kit]
route_with_repair $build/reports/route_drc.rpt $route_end_iter 3
global_connect
write_report route_antennas.txt { check_antennas -verbose }

# Extraction drops the router's patches, so the database is written first.
save route

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
write_report route_timing.txt {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
}
source $flow_dir/latency.tcl
write_report route_port_registers.txt { report_port_registers }
write_report route_summary.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_clock_skew -digits 3
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
