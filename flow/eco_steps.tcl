# ECO ON A ROUTED DATABASE
# Shared by the first ECO round (flow/eco.tcl) and the closing rounds (flow/eco_close.tcl). The caller has
# read the database, the constraints and the extracted parasitics of each corner.
source $flow_dir/reroute.tcl
source $flow_dir/clock_fanout.tcl
set block [ord::get_db_block]

# Extracted parasitics of each corner, from the SPEF that a stage wrote. The resizer estimates the nets that it
# makes or changes (and the nets of every cell it resizes) from placement, and the extracted parasitics stand for
# all other nets. Without a source it had counted those nets with no wire at all (EST-0027, "Using wire load
# models"): the IHP ECO read +0.031 ns where extraction then read -0.284 ns. The source is set without an
# estimate, since repair_design stopped with EST-0104 after estimate_parasitics and read_spef.
proc read_extracted {stage} {
  foreach corner {slow fast} { read_spef -corner $corner $::build/${stage}_$corner.spef }
  # Placement estimates of the slow corner are scaled to its extraction (scripts/probes/wire_caps.tcl with
  # ESTIMATE=placement on each level's ECO result: on IHP, extraction over estimate was 1.09 below 0.005 pF,
  # 1.16 to 0.02 pF, 1.24 to 0.05 pF and 1.28 above, the 1.12 corner scale included; on ASAP7 0.96 below 5 fF
  # and 0.98 to 20 fF, so its estimates stand). The fast corner, which judges hold, keeps its estimates.
  scale_slow_wires $::eco_slow_wire_scale
  est::set_parasitics_src placement
}

set eco_slow_wire_scale $slow_wire_scale
set eco_repair_options {}
# Setup margin over the extracted slack, in each kit's time unit. The resizer counts the nets that it makes or
# changes with placement estimates, which read long nets 1.25 to 1.4 times short of the slow corner's extraction
# on IHP (runs, Closure of hsc_sg13g2); the margin covers that.
set eco_setup_margin [dict get {asap7 5 sg13g2 0.12} $kit]
set route_end_iter [dict get {asap7 6 sg13g2 16} $kit]
set corner_scale [dict get {asap7 {slow 1.0 fast 1.0} sg13g2 {slow 1.12 fast 0.88}} $kit]
# Legalization after the repair moves only cells within this distance of a new or resized cell (um), about
# two to ten cell widths on each kit. With its legalization free, a rerun of the ASAP7 ECO moved clock
# buffers, and 162 router markers between rerouted clock nets and the supply rails stayed through the repair
# rounds.
set eco_window [dict get {asap7 3.0 sg13g2 15.0} $kit]
# Where the global route of the ECO starts. On ASAP7 the whole design is global-routed before the repair and the
# changed nets follow by the incremental route (flow at d1e7e10, whose ECO routed to no marker); started after
# the repair from the database's guides, its rerouted hold buffers left 324 markers between clock nets and the
# supply rails through every repair round. On IHP the route starts after the repair: with global routes in the
# session, the resizer's setup repair stopped with RSZ-0074 and GRT-0703.
set eco_route_first [dict get {asap7 1 sg13g2 0} $kit]
# Whether the ECO's detailed route starts again from bare guides. On ASAP7 the wires of every signal net are
# removed after the repair and the whole block is routed as in the route stage, fill first: routed
# incrementally, the fifth run's 52 hold buffers (175 nets) left 324 markers between the clock roots and the
# supply rails on M1 and M2, with the route started before or after the repair, while the route stage had
# routed the same layout to none. On IHP the changed nets alone are routed (runs, Closure of hsc_sg13g2).
set eco_full_reroute [dict get {asap7 1 sg13g2 0} $kit]

# The pins of every signal net, to find nets that a repair joined or split without touching their cells
# (a removed buffer joins its two nets)
proc net_states {} {
  set states {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set states [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return $states
}

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalization that moves only the cells near a new or resized cell. Left free, the legalizer also shifts
# unchanged cells far from any change, every net on them is then rerouted, and the incremental global route
# gave some of those nets detours (1,731 nets rerouted on IHP, against 518 with unchanged cells locked).
# Locked everywhere, a resized cell with no room beside it moved up to 94 um; cells within the window of a
# change stay free, so that such a cell finds room nearby, except cells on clock nets: moving those reroutes
# the tree, and the global router then dropped the clock nets' spacing rules for congestion (GRT-0273).
# A cell with a pin on a clock net: flip-flops, clock gates and the tree's buffers
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A cell whose output is a clock net: the tree's buffers and inverters, and clock gates
proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A cell whose every signal input is a clock net: the tree's buffers and inverters, not clock gates
proc clock_inputs_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { return 0 }
  }
  return 1
}

# Clock gate cells, which the ECO's repair does not resize
set eco_clock_gate_cells [dict get {asap7 ICG* sg13g2 sg13g2_*lgcp*} $kit]

proc legalize_near_changes {before} {
  global block eco_window
  if {$eco_window eq ""} {
    detailed_placement
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($eco_window * $dbu)}]
  set changed {}
  set near {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    lassign [$inst getLocation] x y
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} { dict set near [expr {$bx + $dx}],[expr {$by + $dy}] 1 }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]] && ![on_clock_net $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set start {}
  foreach inst $changed { dict set start [$inst getName] [$inst getLocation] }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set worst 0
  dict for {name location} $start {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  puts [format "eco: %d new or resized cells, %d cells locked, largest move of a changed cell %.2f um" \
    [llength $changed] [llength $locked] [expr {double($worst) / $dbu}]]
}

# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch.
# The wires of the nets on the pins that it names are removed, and the routing is run again.
proc eco_route {} {
  global block build route_end_iter
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_with_repair $build/reports/eco_drc.rpt $route_end_iter 3} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      check_routed
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    foreach {- pin} $pins {
      regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "DRT-1231 names $pin, which is not found" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: DRT-1231 on $pin, wires of [$net getName] removed, routing again (attempt $attempt)"
    }
  }
  error "the router stopped with DRT-1231 three times"
}


# The resizer's rebuffer cells that drive exactly one load that is itself a rebuffer cell, and those loads. Both
# are buffers, so each chain is a row of single-load buffers between one driver and its loads.
set buffer_cells [dict get {asap7 BUFx* sg13g2 sg13g2_buf_*} $kit]
proc rebuffer_chains {} {
  set chained {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match $::buffer_cells [[$inst getMaster] getName]]} continue
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]] || ![string match $::buffer_cells [[$load getMaster] getName]]} continue
    dict set chained [$inst getName] 1
    dict set chained [$load getName] 1
  }
  return [dict keys $chained]
}

# The repair is the resizer's unless a script is given (scripts/probes/eco_fix_trial.tcl gives its own).
proc eco_repair {{repair {}}} {
  global block build hold_margin eco_setup_margin route_layer_adjustments route_end_iter
  remove_fillers
  if {$::eco_route_first} {
    foreach adjustment $route_layer_adjustments {
      set_global_routing_layer_adjustment {*}$adjustment
    }
    global_route
    global_route -start_incremental
  }
  set before [cell_states]
  set nets_before [net_states]
  split_clock_fanout
  # The tree's buffers are held and its clock gates are not resized, so that no clock net is rerouted: on
  # ASAP7, rerouted clock roots left up to 162 router markers against the supply rails that no repair round
  # cleared. Clock gates are not held, because their enables and scan enables may need buffers: with the
  # gates held, repair_design stopped on a scan-enable net of the IHP ECO (RSZ-3006).
  set_dont_use $::eco_clock_gate_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![drives_clock_net $inst] || ![clock_inputs_only $inst]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {$repair eq ""} {
    repair_design {*}$::repair_design_options
    # No pin swaps: in the fifth IHP run's second closing round, the resizer's first move, a pin swap, stopped
    # the session with signal 11 (grt::GlobalRouter::addDirtyNet, called from odb::dbITerm::disconnect in
    # rsz::SwapPinsMove::swapPins).
    repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_pin_swap \
      {*}$::eco_repair_options
    # The resizer's setup repair strings its rebuffer cells into chains of single-load buffers, which it counts
    # as a gain on its estimates and extraction then reads as plain delay: the sixth IHP run's ECO added 47 such
    # links, and its worst path (-0.101 ns) ran through six sg13g2_buf_1 in a row (0.63 ns). Every chain is
    # removed, and the repair runs again without buffering.
    set chained [rebuffer_chains]
    set first_setup [sta::worst_slack -max]
    if {[llength $chained]} {
      set count [llength [$block getInsts]]
      remove_buffers {*}$chained
      puts "eco: [llength $chained] chained rebuffer cells, [expr {$count - [llength [$block getInsts]]}] removed"
      repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_pin_swap \
        -skip_buffering
      puts "eco: [llength [rebuffer_chains]] chained rebuffer cells after the second repair"
      # In run A the removal took the first repair's -0.579 ns to -1.101 ns, so a loss is repaired again, with
      # buffering unless the round forbids it.
      set second_setup [sta::worst_slack -max]
      if {$second_setup < $first_setup} {
        # sta::worst_slack returns the library's time unit already.
        puts [format "eco: setup %.3f after the chains were removed, against %.3f before; repair\
          again" $second_setup $first_setup]
        repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_pin_swap \
          {*}$::eco_repair_options
      }
    }
  } else {
    uplevel #0 $repair
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  legalize_near_changes $before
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
  # So are the wires of every net whose pins changed, such as a net joined by a removed buffer: without them,
  # a net kept wires to only part of its pins, and the router stopped with DRT-0206 (checkConnectivity,
  # "1 pin not visited") in the IHP ECO.
  dict for {name pins} [net_states] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    dict set touched $name [$block findNet $name]
  }
  puts "eco: [dict size $touched] nets rerouted"

  # The incremental global route starts from the guides in the database, which hold every net's global route,
  # and reroutes only the nets that changed: each touched net is made dirty by reconnecting one of its pins.
  # It starts only after the repair, because with global routes in the session the resizer rebuffered on
  # routes that the nets it had just changed did not have (RSZ-0074 and GRT-0703 in the IHP closing rounds).
  # A full global route after the repair instead, tried in one IHP ECO, gave new guides to every net, and 11
  # rerouted nets grew by more than half (one from 0.005 to 0.092 pF), where the incremental route grew none.
  if {!$::eco_route_first} {
    foreach adjustment $route_layer_adjustments {
      set_global_routing_layer_adjustment {*}$adjustment
    }
    global_route -start_incremental
  }
  foreach net [dict values $touched] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { error "touched net [$net getName] has no instance pin" }
    $iterm disconnect
    $iterm connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  # The incremental route gave no guides to some short nets that the repair had made (46 of 776 touched nets
  # in an IHP probe, all new nets of two to four pins within a few gcells), and a second pass gave none
  # either. Those nets get guides over their pins' box, widened by a gcell, on the three lowest routing layers.
  set unguided [lmap net [dict values $touched] { if {[llength [$net getGuides]]} continue; set net }]
  guide_over_pins $unguided
  puts "eco: [llength $unguided] rerouted nets given guides over their pins"
  if {$::eco_full_reroute} {
    set bare 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr bare
    }
    puts "eco: wires of all $bare routed signal nets removed, the block is routed again from its guides"
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
  }
  eco_route
}

# Guides over the pins of each net, widened by one gcell and aligned to the gcell grid
proc guide_over_pins {nets} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [llength $layers] < 3} { lappend layers $layer }
  }
  foreach net $nets {
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    if {[llength $boxes] < 2} { error "net [$net getName] has fewer than two pins to guide" }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    # The grid line below the box's low edge and one more below it, and the same above its high edge
    set below [llength [lmap x $xs { if {$x <= $x0} { set x } else continue }]]
    set gx0 [lindex $xs [expr {max(0, $below - 2)}]]
    set below [llength [lmap y $ys { if {$y <= $y0} { set y } else continue }]]
    set gy0 [lindex $ys [expr {max(0, $below - 2)}]]
    set above [llength [lmap x $xs { if {$x >= $x1} { set x } else continue }]]
    set gx1 [lindex $xs [expr {min([llength $xs] - 1, [llength $xs] - $above + 1)}]]
    set above [llength [lmap y $ys { if {$y >= $y1} { set y } else continue }]]
    set gy1 [lindex $ys [expr {min([llength $ys] - 1, [llength $ys] - $above + 1)}]]
    foreach layer $layers {
      set box [odb::Rect]
      $box init $gx0 $gy0 $gx1 $gy1
      if {[odb::dbGuide_create $net $layer $layer $box 0] eq "NULL"} { error "no guide made for [$net getName]" }
    }
  }
}

# Every signal net with two or more pins has wires after routing
proc check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} { error "[llength $open] nets have no wires after routing: [lrange $open 0 4]" }
}

# Detailed routing can break antenna rules that held at global route, so diodes are added and routed until none is left.
proc eco_antennas {} {
  global antenna_diode build route_end_iter
  if {$antenna_diode eq ""} return
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 5
    eco_route
  }
}

proc eco_finish {} {
  global build fill_cells
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  write_report eco_antennas.txt { check_antennas -verbose }

  # Extraction drops the router's patches, so the database and the DEF are written first.
  save eco
  write_def $build/eco.def
  extract_and_report eco
}

# EXTRACTED TIMING
proc extract_and_report {stage} {
  global build rcx_rules corner_scale flow_dir
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $rcx_rules
  dict for {corner scale} $corner_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/${stage}_$corner.spef
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
  write_report ${stage}_timing.txt {
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
  }
  source $flow_dir/latency.tcl
  write_report ${stage}_port_registers.txt { report_port_registers }
  write_report ${stage}_gated_groups.txt { report_gated_groups }
  write_report ${stage}_summary.txt {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_clock_skew -digits 3
    report_design_area
    report_cell_usage
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
