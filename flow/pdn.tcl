source [file dirname [info script]]/open.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset $offset
}
foreach connect $grid_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}
pdngen

# CHECKS
foreach layer_rc $grid_layer_rc {
  set_layer_rc -layer [lindex $layer_rc 0] -resistance [lindex $layer_rc 1]
}
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
save pdn
