source [file dirname [info script]]/../flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set sdc constraints/$::env(LEVEL)_$mode.sdc

proc item {status text} { puts [format "%-4s %s" $status $text] }

# LIBRARIES BY CORNER
if {$kit eq "asap7"} {
  set libs [asap7_libs [dict get {slow SS fast FF typical TT} $corner] {RVT LVT SLVT}]
} else {
  set libs [dict get [list slow $slow_libs fast $fast_libs typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]] $corner]
}
foreach message $quiet_messages { suppress_message {*}$message }
foreach lib $libs { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL KINDS
set kinds {}
proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set lib_cell [get_lib_cells -quiet */$name]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp -nocase {fill|decap|tap} $name]} {
      dict set kinds $name physical
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict set kinds $name clock_gate
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      dict set kinds $name buffer
    } else {
      dict set kinds $name other
    }
  }
  return [dict get $kinds $name]
}

# PLANTED DEFECTS
switch -- $fault {
  "" - clock_slew {}
  vt_mix {
    # Half of the RVT logic is swapped to SLVT.
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[kind_of [$inst getMaster]] eq "physical" || ![string match *_R $name] || [incr count] % 2} continue
      $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    }
  }
  utilization {
    # Buffers worth a tenth of the core are added, as a runaway repair would.
    set master [[ord::get_db] findMaster [lindex $scan_out_buffer 0]]
    set core [$block getCoreArea]
    set count [expr {int(0.1 * [$core dx] * double([$core dy]) / ([$master getWidth] * double([$master getHeight])))}]
    for {set index 0} {$index < $count} {incr index} { odb::dbInst_create $block $master planted_buffer_$index }
  }
  default { error "unknown fault $fault" }
}

# LAYOUT FIGURES
# Cell area leaves out taps, fill and decaps; utilization is over the core.
if {$::env(LAYOUT)} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set counts {R 0 L 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[kind_of $master] eq "physical"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { set vt other }
    dict incr counts $vt
  }
  # The specification's 58% is a ceiling. More than five points under it, the outline is a tenth too large.
  set utilization [expr {100 * $cell_area / $core_area}]
  set high 58
  set low 53
  item [expr {$utilization >= $low - 0.05 && $utilization <= $high + 0.05 ? "pass" : "FAIL"}] \
    [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core), target %.0f%%, accepted %.0f%% to %.0f%%" \
       $utilization $cell_area $core_area $high $low $high]

  if {$kit eq "asap7"} {
    set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
    set share {}
    foreach vt {R L SL} { dict set share $vt [expr {100.0 * [dict get $counts $vt] / $logic}] }
    set ok [expr {[dict get $share SL] <= 25 && [dict get $share R] >= 35 && [dict get $counts other] == 0}]
    item [expr {$ok ? "pass" : "FAIL"}] [format \
      "Vt mix of %d logic cells: SLVT %.1f%% (at most 25%%), LVT %.1f%%, RVT %.1f%% (at least 35%%), %d of no Vt" \
      $logic [dict get $share SL] [dict get $share L] [dict get $share R] [dict get $counts other]]
  } else {
    item n/a "Vt mix: the IHP SG13G2 library has one Vt"
  }
}

# CONSTRAINTS
# set_max_transition is wrapped while the SDC is read, to record the clock-path limits it sets. A later
# limit on the same clock and transitions replaces the earlier one, as in the timer.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set positional [lsearch -all -inline -not -glob $args -*]
    set transitions [expr {"-rise" in $args ? "rise" : "-fall" in $args ? "fall" : "both"}]
    foreach clock [lindex $positional 1] {
      dict set ::clock_path_limits [list [get_name $clock] $transitions] [lindex $positional 0]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
if {$fault eq "clock_slew"} {
  # A limit of 1 ps on every clock path, which no tree meets.
  set_max_transition -clock_path [expr {$kit eq "asap7" ? 1 : 0.001}] [all_clocks]
}
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
} else {
  source $rc_script
  set back_settings [file dirname [info script]]/../flow/$::env(LEVEL)_back.tcl
  if {[file exists $back_settings]} { source $back_settings }
  if {[info exists clock_wire_layer] && $clock_wire_layer ne ""} { set_wire_rc -clock -layer $clock_wire_layer }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc picoseconds {value} { expr {[sta::time_ui_sta $value] * 1e12} }

# CLOCK TREES
# Each clock port's network through buffers, inverters and clock gates, counted in the database.
proc clock_network {port} {
  set buffers 0
  set gates 0
  set sinks 0
  set frontier [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [kind_of [$inst getMaster]] {
        buffer { incr buffers }
        clock_gate { if {[[$iterm getMTerm] getName] ne "CLK"} continue; incr gates }
        default { incr sinks; continue }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
      }
    }
  }
  return [list $buffers $gates $sinks]
}

if {$::env(TREES)} {
  utl::teeStringBegin
  report_clock_skew -setup -digits 4
  set setup_text [utl::teeStringEnd]
  utl::teeStringBegin
  report_clock_skew -hold -digits 4
  set hold_text [utl::teeStringEnd]
  utl::teeStringBegin
  report_clock_latency -digits 4
  set latency_text [utl::teeStringEnd]
  foreach clock {clk ring_clk} {
    lassign [clock_network $clock] buffers gates sinks
    set setup_skew ""
    set hold_skew ""
    set latency ""
    regexp "Clock $clock\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+) setup skew" $setup_text -> setup_skew
    regexp "Clock $clock\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+) hold skew" $hold_text -> hold_skew
    regexp "Clock $clock\\nrise -> rise\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency" $latency_text -> early late
    if {$buffers == 0} {
      item FAIL "clock tree $clock at $corner: none built, the port drives $sinks sinks and $gates clock gates directly"
    } elseif {$setup_skew eq "" || $hold_skew eq "" || ![info exists late]} {
      item FAIL "clock tree $clock at $corner: report_clock_skew or report_clock_latency gave no figure"
    } else {
      puts [format "figure clock tree %s at %s, %s: %d buffers and %d gates, insertion %.1f to %.1f ps at the registers, report_clock_skew %.1f ps setup and %.1f ps hold" \
        $clock $corner $parasitics $buffers $gates [picoseconds $early] [picoseconds $late] \
        [picoseconds $setup_skew] [picoseconds $hold_skew]]
    }
    unset -nocomplain early late
  }
}

# CLOCK-PATH SLEW
if {$::env(SLEW)} {
  if {![dict size $clock_path_limits]} {
    item n/a "clock-path slew in mode $mode: its SDC sets no set_max_transition -clock_path"
  }
  dict for {key value} $clock_path_limits {
    lassign $key clock transitions
    set property [dict get {both slew_max rise slew_max_rise fall slew_max_fall} $transitions]
    set pins 0
    set over {}
    set worst 0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
      if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      incr pins
      set slew [get_property $pin $property]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      if {$slew > $value} { lappend over [get_full_name $pin] }
    }
    foreach port [get_ports -quiet $clock] {
      incr pins
      set slew [get_property $port $property]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $port] }
      if {$slew > $value} { lappend over [get_full_name $port] }
    }
    set text [format "clock-path slew of %s in mode %s at %s: %d pins, worst %.1f ps at %s, limit %.1f ps" \
      $clock $mode $corner $pins [picoseconds $worst] $worst_pin [picoseconds $value]]
    if {$pins == 0} {
      item FAIL "clock-path slew of $clock in mode $mode at $corner: no pin of its tree was found"
    } elseif {[llength $over]} {
      item FAIL "$text; [llength $over] over, first [lrange $over 0 2]"
    } else {
      item pass $text
    }
  }
}
