source [file dirname [info script]]/open.tcl
read_db $build/pdn.odb
read_constraints
source $rc_script
if {$slow_wire_scale != 1.0} { scale_slow_wires $slow_wire_scale }
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
source $flow_dir/bands.tcl
global_placement -skip_io -density $place_density
source $flow_dir/stitch.tcl
set pin_options {}
source $flow_dir/pins.tcl
global_placement -timing_driven -density $place_density {*}$place_options

# ELECTRICAL REPAIR
source $flow_dir/ties.tcl
buffer_ports
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
estimate_parasitics -placement
# An endpoint reached only from an asynchronous input counts as unconstrained in OpenSTA although its
# set_max_delay bounds it; only an endpoint with no timed path at all fails here.
set listed [write_report unconstrained.txt { check_setup -verbose -unconstrained_endpoints }]
set unconstrained {}
foreach line [split $listed \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {![llength $paths] || [[lindex $paths 0] slack] > 1e30} { lappend unconstrained $name }
}
if {[llength $unconstrained]} { error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]" }

# REPORTS
write_report place_timing.txt {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
}
write_report place_summary.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save place
write_def $build/place.def
