source scripts/read_views_common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# NETLIST AND PARASITICS
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design braintree_hsc
read_spef $::env(SPEF)

# CONSTRAINTS ALONE
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  puts "figure SDC $mode: clock [get_name $clock] on [get_full_name [lindex [get_property $clock sources] 0]], period [ui [$clock period]]"
}
set stream [open $::env(SDC)]
set commands {}
foreach line [split [read $stream] \n] {
  if {[regexp {^([a-z_]+)\s} $line -> command]} { dict incr commands $command }
}
close $stream
puts "figure SDC $mode: [join [lmap {command count} $commands { list $count $command }] {, }]"
foreach port {scan_en test_mode} {
  puts "figure SDC $mode: $port held at [sta::pin_sim_logic_value [sta::find_pin $port]]"
}
puts "figure SDC $mode at $corner with the SPEF view: worst setup slack [ui [sta::worst_slack_cmd max]]"
