source [file dirname [info script]]/open.tcl
read_db $build/place.odb
read_constraints
source $rc_script
foreach layer_rc $grid_layer_rc {
  set_layer_rc -layer [lindex $layer_rc 0] -resistance [lindex $layer_rc 1]
}
estimate_parasitics -placement

# Default switching activity at the slow corner, with the block fed over its whole top straps.
write_report ir.txt {
  report_power -corner slow
  foreach net {VDD VSS} {
    puts "== $net"
    analyze_power_grid -net $net -corner slow
  }
}
