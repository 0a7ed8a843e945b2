# ECO ON A ROUTED DATABASE
# Shared by the first ECO round (flow/eco.tcl) and the closing rounds (flow/eco_close.tcl). The caller has
# read the database, the constraints and the extracted parasitics of each corner.
source $flow_dir/reroute.tcl
set block [ord::get_db_block]
# Setup margin over the extracted slack, in each kit's time unit
set eco_setup_margin [dict get {asap7 5 sg13g2 0.08} $kit]
set route_end_iter [dict get {asap7 6 sg13g2 16} $kit]
set corner_scale [dict get {asap7 {slow 1.0 fast 1.0} sg13g2 {slow 1.12 fast 0.88}} $kit]

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc eco_repair {} {
  global block build hold_margin eco_setup_margin route_layer_adjustments route_end_iter
  remove_fillers

  # The incremental global route must see the congestion of every net, or it gives the nets it reroutes
  # guides through full regions, and the detailed router then detours them (0.07 pF became 0.31 pF on
  # IHP). The whole design is global-routed first, keeping its detailed wires.
  foreach adjustment $route_layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
  }
  global_route
  set before [cell_states]
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell are removed, so that the router connects them afresh.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  route_with_repair $build/reports/eco_drc.rpt $route_end_iter 3
}

# Detailed routing can break antenna rules that held at global route, so diodes are added and routed until none is left.
proc eco_antennas {} {
  global antenna_diode build route_end_iter
  if {$antenna_diode eq ""} return
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 5
    route_with_repair $build/reports/eco_drc.rpt $route_end_iter 3
  }
}

proc eco_finish {} {
  global build fill_cells rcx_rules corner_scale flow_dir
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  write_report eco_antennas.txt { check_antennas -verbose }

  # Extraction drops the router's patches, so the database and the DEF are written first.
  save final
  write_def $build/final.def

  # EXTRACTED TIMING
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $rcx_rules
  dict for {corner scale} $corner_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
  }
  write_report final_timing.txt {
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
  }
  source $flow_dir/latency.tcl
  write_report final_port_registers.txt { report_port_registers }
  write_report final_summary.txt {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_clock_skew -digits 3
    report_design_area
    report_cell_usage
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
