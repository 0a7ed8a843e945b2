# Late clock arrival at every register, and how far the registers on port paths lie from the mean.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} continue
    dict set arrivals $clock [get_full_name [get_cells -of_objects $pin]] [$path arrival]
  }
  return $arrivals
}

proc port_registers {} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    if {[string match scan_in* [get_name $port]] || [get_name $port] in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} continue
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] { dict set found [get_full_name $cell] 1 }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] { dict set found [get_full_name $cell] 1 }
  }
  return [dict keys $found]
}

proc report_port_registers {} {
  set ports [port_registers]
  dict for {clock registers} [register_arrivals] {
    set values [lmap value [dict values $registers] { sta::time_sta_ui $value }]
    dict for {name value} $registers { dict set registers $name [sta::time_sta_ui $value] }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count 0
    set worst 0
    set worst_name ""
    foreach name $ports {
      if {![dict exists $registers $name]} continue
      incr count
      set off [expr {[dict get $registers $name] - $mean}]
      if {abs($off) > abs($worst)} { set worst $off; set worst_name $name }
    }
    puts [format "%-9s %5d registers, mean %.4g, range %.4g to %.4g; %d port registers, worst %+.4g at %s" \
      $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      $count $worst $worst_name]
  }
}

# Clock arrival spread inside each gated group: the registers behind one clock gate, or behind none.
proc report_gated_groups {} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {clock registers} [register_arrivals] { set arrivals [dict merge $arrivals $registers] }
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} { set clock_pin $iterm }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set depth 0
    set root ""
    while {$root eq ""} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} {
        set root [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        if {$root eq ""} { error "clock net [$net getName] has no driver" }
      } elseif {[[$driver getMaster] isSequential]} {
        set root [$driver getName]
      } else {
        set inputs [lmap iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        if {[llength $inputs] != 1} { error "clock path of [$inst getName] meets [$driver getName]" }
        set net [[lindex $inputs 0] getNet]
        incr depth
      }
    }
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {![dict exists $arrivals $name]} continue
    dict lappend groups $root [list $depth [sta::time_sta_ui [dict get $arrivals $name]]]
  }
  puts [format "%-45s %8s %-10s %9s %9s %9s" group registers depths earliest latest spread]
  foreach root [lsort [dict keys $groups]] {
    set members [dict get $groups $root]
    set depths [lsort -integer -unique [lmap member $members { lindex $member 0 }]]
    set times [lmap member $members { lindex $member 1 }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-45s %8d %-10s %9.3f %9.3f %9.3f" $root [llength $members] [join $depths ,] $earliest $latest \
      [expr {$latest - $earliest}]]
  }
}
