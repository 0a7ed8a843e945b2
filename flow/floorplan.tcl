source [file dirname [info script]]/open.tcl
read_verilog $build/synth.v
link_design braintree_hsc
read_constraints

# OUTLINE
set site_width [[find_site $site] getWidth]
set row_height [[find_site $site] getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {$cell_area_estimate / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_width)}]
set core_width [expr {$core_height * $aspect_width}]
set core_width [expr {round($core_width * $dbu / $site_width) * $site_width / double($dbu)}]
set core_height [expr {round($core_height * $dbu / $row_height) * $row_height / double($dbu)}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "core $core_width x $core_height um, die $die_width x $die_height um"
source $track_file

# TAPS
if {$tap_cell ne ""} {
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

# SYNTHESIS BUFFERS
remove_buffers

# PINS
set pin_options {}
source $flow_dir/pins.tcl

write_report floorplan.txt {
  report_design_area
  report_cell_usage
}
save floorplan
