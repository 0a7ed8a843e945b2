# Holds a placed database and the flow's settings to the floorplan and scan targets of the specification.
# Run in openroad with LEVEL and BUILD set; FAULT names a deliberate defect to plant first (see below).
source [file dirname [info script]]/../flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

# TARGETS
set targets {
  asap7  {top_signal M7 top_supply M9 forbidden {}}
  ihp-sg13g2 {top_signal Metal5 top_supply TopMetal1 forbidden {TopMetal2}}
}
set kit_key [expr {$kit eq "asap7" ? "asap7" : "ihp-sg13g2"}]
set target [dict get $targets $kit_key]
set aspect_target 1.2
set utilization_target 0.58
set placed_utilization_floor 0.40
set edge_of {
  clk west rst_n west s_axis_* west
  m_axis_* east
  hop_* north ring_* north pt_in_* north
  pt_out_* south scan_* south test_mode south
}
set chain_clocks {clk 7 ring_clk 1}

foreach message $quiet_messages { suppress_message {*}$message }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/place.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc check {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} { lappend ::failures $what }
}

# PLANTED DEFECTS
# Each one must turn this check from passing to failing; scripts/ci.sh runs them.
switch -- $fault {
  "" {}
  pin_side {
    set bterm [$block findBTerm m_axis_tvalid]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer $x 0 [expr {$x + 20}] 20
      }
    }
  }
  utilization { set target_utilization 0.70 }
  scan_cell { lappend scan_pins UNKNOWN }
  chain_break {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm [lindex $scan_pins 0]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        break
      }
    }
  }
  signal_layer { set signal_layers "M2-M8" }
  default { error "unknown fault $fault" }
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set aspect [expr {$core_w / $core_h}]
check [expr {abs($aspect - $aspect_target) <= 0.02 * $aspect_target}] [format "core %.1f x %.1f um, aspect %.3f (target %.1f)" $core_w $core_h $aspect $aspect_target]
check [expr {$target_utilization == $utilization_target && $aspect_width == $aspect_target}] "flow settings: utilization $target_utilization, aspect $aspect_width"

set cell_area 0.0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros }
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master getType] in {CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$cell_area / ($core_w * $core_h)}]
check [expr {$utilization <= $utilization_target && $utilization >= $placed_utilization_floor}] [format "placed utilization %.1f%% (between %.0f%% and %.0f%%)" [expr {100 * $utilization}] [expr {100 * $placed_utilization_floor}] [expr {100 * $utilization_target}]]
check [expr {$macros == 0}] "no macros, so no keep-outs or orientations to hold ($macros found)"
check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set top_signal_index [lsearch $layer_order [dict get $target top_signal]]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target top_supply]} { lappend wrong_layer $name }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $edge_of {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                       [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$found ne $side} { lappend wrong_side "$name ($found, not $side)" }
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_signal_index} { lappend wrong_layer $name }
    }
  }
}
check [expr {![llength $wrong_side]}] "every signal pin on its edge [lrange $wrong_side 0 5]"
check [expr {![llength $wrong_layer]}] "pins on allowed layers [lrange [lsort -unique $wrong_layer] 0 5]"

# ROUTING LAYER SETTINGS
lassign [split $signal_layers -] bottom_signal top_signal
check [expr {[lsearch $layer_order $top_signal] <= $top_signal_index}] "flow signal layers $signal_layers end at or below [dict get $target top_signal]"
check [expr {$grid_pin_layer eq [dict get $target top_supply]}] "grid pins on $grid_pin_layer"
set drawn_forbidden {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] in [dict get $target forbidden]} { lappend drawn_forbidden [$net getName] }
    }
  }
}
check [expr {![llength $drawn_forbidden]}] "nothing drawn on [dict get $target forbidden]"

# SCAN
# A scan flop is any register whose cell has the scan pins, whatever drive repair gave it.
set plain_flops {}
set scan_flops 0
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
  incr registers
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set found 0
  foreach pin $scan_pins {
    if {[$master findMTerm $pin] ne "NULL"} { incr found }
  }
  if {$found == [llength $scan_pins]} { incr scan_flops } else { lappend plain_flops [get_full_name $cell] }
}
check [expr {![llength $plain_flops] && $scan_flops == $registers}] "every flip-flop scanned: $scan_flops scan flops of $registers registers [lrange $plain_flops 0 3]"

# Chains: follow each scan_in port through buffers and scan inputs to a scan_out port.
proc through_buffers {net} {
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match -nocase "*buf*" [[$inst getMaster] getName]]} break
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} break
    set net $out
  }
  return $net
}

# The instance that drives a net, looking back through buffers.
proc driver_of {net} {
  while {1} {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![string match -nocase "*buf*" [[$inst getMaster] getName]]} { return $inst }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# The scan flop whose scan input a net reaches, directly or through a run of buffers and inverters. Placement
# repair put five or six repeaters on some scan connections of the IHP block once the pass-through bands were added.
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $::si_pin} { return [$iterm getInst] }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[llength [$inst getITerms]] > 4 || [$inst findITerm $::si_pin] ne "NULL"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_in_chain [$out getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

set domain {}
foreach clock [dict keys $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] { dict lappend domain [[sta::sta_to_db_inst $cell] getName] $clock }
}
set si_pin [lindex $scan_pins 0]
set chains 0
set chained 0
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
  set net [through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set clocks {}
  set length 0
  set last ""
  set seen {}
  while {1} {
    set next [next_in_chain $net 16]
    if {$next eq "" || [dict exists $seen $next]} break
    dict set seen $next 1
    incr length
    set name [$next getName]
    foreach clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] { dict set clocks $clock 1 }
    set out ""
    foreach iterm [$next getITerms] {
      if {[[$iterm getMTerm] getName] in $scan_outputs} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} break
    set net $out
    set last $next
  }
  set driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set reaches_port [expr {$length > 0 && $driver eq $last}]
  if {$length > 0} { incr chains }
  incr chained $length
  set wanted [expr {$index < [dict get $chain_clocks clk] ? "clk" : "ring_clk"}]
  if {$length == 0 || !$reaches_port || [dict keys $clocks] ne [list $wanted]} {
    lappend chain_faults "chain $index: $length flops, clocks [dict keys $clocks], reaches scan_out $reaches_port"
  }
}
check [expr {$chains == 8 && ![llength $chain_faults]}] "eight chains, 0-6 on clk and 7 on ring_clk, each from scan_in to scan_out [lrange $chain_faults 0 3]"
check [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

puts "floorplan check: [llength $failures] failed"
if {[llength $failures]} { exit 1 }
exit 0
