source [file dirname [info script]]/../flow/$::env(LEVEL).tcl
set out $::env(OUT)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

foreach message $quiet_messages { suppress_message {*}$message }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]
lassign $scan_pins data_pin enable_pin

# CELL KINDS
set kind {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kind $name]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {$signal_pins == 0} {
    dict set kind $name physical
    lappend physical $name
  } elseif {[$master findMTerm $data_pin] ne "NULL" && [$master findMTerm $enable_pin] ne "NULL"} {
    dict set kind $name scan_flop
  } elseif {[$master isSequential]} {
    dict set kind $name flop
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    dict set kind $name buffer
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    dict set kind $name inverter
  } else {
    dict set kind $name other
  }
}

# CHAIN TRACE
# Chain links are found from a net through buffers and inverters. A link may end on a scan flop's scan
# input, or on the D pin of a flop without scan, where the chain reuses a functional shift register.
proc link_ends {net inversion} {
  global kind data_pin
  set ends {}
  set seen {}
  set frontier [list [list $net $inversion]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversion
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend ends [list port [$bterm getName] $inversion] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [dict get $kind [[$inst getMaster] getName]] {
          scan_flop { if {$pin eq $data_pin} { lappend ends [list flop $inst $inversion] } }
          flop { if {$pin eq "D"} { lappend ends [list flop $inst $inversion] } }
          buffer - inverter {
            set flip [expr {[dict get $kind [[$inst getMaster] getName]] eq "inverter"}]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] [expr {$inversion ^ $flip}]]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# A flop's outputs, each with the inversion from its captured value.
proc flop_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    lappend outputs [list [$iterm getNet] [expr {[string match *N $pin] ? 1 : 0}]]
  }
  return $outputs
}

set chains {}
set problems {}
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "chain $index: scan_in\[$index\] has no net"
    continue
  }
  set sources [list [list [$bterm getNet] 0]]
  set flops {}
  set seen {}
  set ending ""
  while {1} {
    set ends {}
    foreach source $sources { lappend ends {*}[link_ends {*}$source] }
    if {[llength $ends] != 1} {
      set names {}
      foreach end [lrange $ends 0 3] {
        lappend names [expr {[lindex $end 0] eq "flop" ? [[lindex $end 1] getName] : [lindex $end 1]}]
      }
      set ending "[llength $ends] ends after [llength $flops] flops: $names"
      break
    }
    lassign [lindex $ends 0] type object inversion
    if {$type eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $seen $object]} {
      set ending "a loop at [$object getName]"
      break
    }
    dict set seen $object 1
    lappend flops $object
    set sources {}
    foreach output [flop_outputs $object] {
      lassign $output net flip
      lappend sources [list $net [expr {$inversion ^ $flip}]]
    }
  }
  if {$ending ne "scan_out\[$index\]"} {
    lappend problems "chain $index: reaches $ending"
    continue
  }
  lappend chains [list $index $flops $inversion]
}

set listing [open $out/chains.txt w]
foreach chain $chains {
  lassign $chain index flops inversion
  puts $listing "chain $index [llength $flops] $inversion"
}
foreach problem $problems { puts $listing "broken $problem" }
close $listing

# PLANTED DEFECTS
# skip_flop and crossed_chains must fail the shift simulation, whose expectations the trace above has
# already fixed, and open_ready must fail the reset simulation.
proc chain_flops {index} {
  foreach chain $::chains {
    if {[lindex $chain 0] == $index} { return [lindex $chain 1] }
  }
  error "chain $index was not traced"
}
switch -- $fault {
  "" {}
  skip_flop {
    # The stitch bypasses one flop in the middle of chain 3.
    set flops [chain_flops 3]
    set skipped [lindex $flops 100]
    set after [lindex $flops 101]
    set net [[$skipped findITerm $data_pin] getNet]
    set iterm [$after findITerm $data_pin]
    $iterm disconnect
    $iterm connect $net
  }
  crossed_chains {
    # The first flops of chains 1 and 2 take each other's scan input.
    set first [[lindex [chain_flops 1] 0] findITerm $data_pin]
    set second [[lindex [chain_flops 2] 0] findITerm $data_pin]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  open_ready {
    # The register behind hop_ready loses its D input, as if its reset logic were missing.
    set net [[$block findBTerm hop_ready] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "hop_ready has no driving register" }
      if {[dict get $kind [[$driver getMaster] getName]] in {scan_flop flop}} break
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    [$driver findITerm D] disconnect
  }
  default { error "unknown fault $fault" }
}

# NETLIST
# Cells without signal pins (taps, fill, decaps) have no model, so they are left out.
write_verilog -remove_cells $physical $out/netlist.v
puts "netlist: [llength [$block getInsts]] instances, physical masters left out: $physical"
puts "chains traced: [llength $chains], broken: [llength $problems]"
