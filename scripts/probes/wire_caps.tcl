# PROBE: GLOBAL-ROUTE ESTIMATES AGAINST EXTRACTION
# Reads a routed database and compares, for every 20th signal net, the wire capacitance that
# estimate_parasitics gives (-global_routing, or -placement with ESTIMATE=placement) with the one in an
# extracted SPEF, at the slow corner.
# Environment: LEVEL, BUILD (scratch folder), THREADS, SDC, DB (routed database), SPEF (that corner's SPEF),
# OUT (one line per net: name, estimate, extraction, in pF), ESTIMATE (optional). Its summary is printed by
# length class.
source [file dirname [info script]]/../../flow/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set nets {}
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[incr index] % 20 == 0} { lappend nets [$net getName] }
}

# report_net gives a range where the corners differ; the larger value is taken.
proc wire_caps {} {
  set caps {}
  foreach name $::nets {
    utl::teeStringBegin
    report_net -digits 5 -corner slow $name
    set text [utl::teeStringEnd]
    if {![regexp {Wire capacitance: ([0-9.e-]+?)(?:-([0-9.e-]+))?\s} $text -> low high]} {
      error "no wire capacitance reported for $name"
    }
    lappend caps [expr {$high eq "" ? $low : $high}]
  }
  return $caps
}

set estimate global_routing
if {[info exists ::env(ESTIMATE)]} { set estimate $::env(ESTIMATE) }
estimate_parasitics -$estimate
set estimates [wire_caps]
read_spef -corner slow $::env(SPEF)
set extracted [wire_caps]

set out [open $::env(OUT) w]
# Classes in the kit's capacitance unit: pF on IHP, fF on ASAP7
set classes [dict get {sg13g2 {{0 0.005} {0.005 0.02} {0.02 0.05} {0.05 10}} asap7 {{0 1} {1 5} {5 20} {20 10000}}} $kit]
foreach class $classes { dict set sums $class {0 0.0 0.0} }
foreach name $nets estimate $estimates extraction $extracted {
  puts $out "$name $estimate $extraction"
  foreach class $classes {
    lassign $class low high
    if {$estimate >= $low && $estimate < $high} {
      lassign [dict get $sums $class] count sum_estimate sum_extraction
      dict set sums $class [list [incr count] [expr {$sum_estimate + $estimate}] [expr {$sum_extraction + $extraction}]]
    }
  }
}
close $out
puts "estimate class        nets   extraction / estimate (sums)"
dict for {class sum} $sums {
  lassign $sum count sum_estimate sum_extraction
  if {$count == 0} { error "no net in the class $class" }
  puts [format "%-20s %6d   %.2f" $class $count [expr {$sum_extraction / $sum_estimate}]]
}
