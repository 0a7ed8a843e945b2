set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set left_end [expr {0.25 * $width}]
set right_start [expr {0.75 * $width}]

# PORT GROUPS
set edges [dict create \
  left      {rst_n s_axis_tdata* s_axis_tvalid s_axis_tready} \
  right     {m_axis_tdata* m_axis_tvalid} \
  top:0-$left_end {hop_valid hop_band* hop_start* hop_ready} \
  top:$left_end-$right_start {pt_in_valid pt_in_data*} \
  top:$right_start-$width {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
  bottom:0-$left_end {scan_en test_mode scan_in*} \
  bottom:$left_end-$right_start {pt_out_valid pt_out_data*} \
  bottom:$right_start-$width {scan_out*}]

set assigned {clk}
dict for {region patterns} $edges {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  lassign [split $region :] edge interval
  if {$interval eq ""} { set interval * }
  set_io_pin_constraint -pin_names $names -region $edge:$interval
  lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $assigned} { error "port [$bterm getName] has no edge" }
}

# CLOCK
set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$height / 2}]] \
  -pin_size [list [expr {4 * $pin_width}] $pin_width] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$pin_options
