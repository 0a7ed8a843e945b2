source scripts/read_views_common.tcl
source constraints/$::env(LEVEL)_units.sdc
set corner $::env(CORNER)

# MODEL AND DRIVER CELLS
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $::env(LIB)
set library braintree_hsc_$corner
if {[get_libs -quiet $library] eq ""} {
  puts "FAIL model $corner: $::env(LIB) holds no library $library"
  exit 1
}
set pins [get_lib_pins -quiet $library/braintree_hsc/*]
puts "figure model $corner: library $library, cell braintree_hsc, [llength $pins] pins and buses, time in [sta::unit_scale_abbreviation time]s"

# WRAPPER
# Every port of the netlist drives or takes the model's pin of that name.
read_verilog $::env(WRAPPER)
link_design braintree_hsc_top
set unconnected {}
foreach port [get_ports *] {
  if {[get_pins -quiet u_block/[get_full_name $port]] eq ""} { lappend unconnected [get_full_name $port] }
}
if {[llength $unconnected]} {
  puts "FAIL model $corner: no pin for [llength $unconnected] netlist ports, first [lindex $unconnected 0]"
} else {
  puts "pass model $corner: a pin for each of the [llength [get_ports *]] netlist ports"
}

# PORTS
# Both clocks have one period, so a port's figures do not depend on the clock that launches it. The outputs
# get the block's load, and the inputs ideal edges as when the model was written, then the block's driver.
foreach clock {clk ring_clk} { create_clock -name $clock -period 10000 [get_ports $clock] }
set_propagated_clock [all_clocks]
set_load $port_load [all_outputs]
foreach clock {clk ring_clk} {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
write_port_figures $::env(OUT)
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
write_port_figures $::env(OUT).driven
