set db_file $::env(DB)
set power_mw $::env(POWER_MW)
set out $::env(OUT)
set pitch [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 50.0}]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 5.0}]
set density [expr {[info exists ::env(DENSITY)] ? $::env(DENSITY) : 1.6}]
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]
file mkdir $out
source [file dirname [info script]]/../flow/hsc_asap7.tcl

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCES
# No Liberty is read, since the solver would add the timer's own cell power to the power set here.
source [file dirname [info script]]/kit_ohms.tcl
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# M9 STRAPS
set die [$block getDieArea]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$db_file has no net $name" }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] > [$box getDX]} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {[llength $straps] == 0} { error "$name has no vertical M9 strap in $db_file" }
  dict set strap_sets $name [lsort -integer -index 0 $straps]
}

# CELL POWER
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
set weights {}
set weight_sum 0.0
if {[info exists ::env(POWER_FILE)]} {
  set stream [open $::env(POWER_FILE)]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    lassign [regexp -all -inline {\S+} $line] name value
    if {![string is double -strict $value]} {
      if {$line_number == 1} continue
      error "$::env(POWER_FILE) line $line_number: no power in \"$line\""
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "$::env(POWER_FILE) names $name, which is not in $db_file" }
    lappend weights $inst $value
    set weight_sum [expr {$weight_sum + $value}]
  }
  close $stream
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    lappend weights $inst [expr {double([$master getWidth]) * [$master getHeight]}]
    set weight_sum [expr {$weight_sum + [lindex $weights end]}]
  }
}
if {$weight_sum <= 0} { error "no cell power to spread in $db_file" }
foreach {inst weight} $weights {
  psm::set_inst_power $inst $scene [expr {1e-3 * $power_mw * $weight / $weight_sum}]
}
set core [$block getCoreArea]
set core_mm2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu * 1e-6}]
set scale [expr {$density * $core_mm2 * 1e3 / $power_mw}]

# Each array point moves sideways onto the net's nearest M9 strap, and into its ends.
proc feed_points {name phase_x phase_y} {
  global strap_sets die pitch dbu
  set points {}
  for {set y $phase_y} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
    for {set x $phase_x} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
      set best {}
      foreach strap [dict get $strap_sets $name] {
        lassign $strap x_low y_low x_high y_high
        set distance [expr {abs(($x_low + $x_high) / 2.0 - $x * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $strap] }
      }
      lassign [lindex $best 1] x_low y_low x_high y_high
      set half [expr {($x_high - $x_low) / 2.0}]
      set point_y [expr {min(max($y * $dbu, $y_low + $half), $y_high - $half)}]
      lappend points [list [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {$point_y / $dbu}] [expr {2 * $half / $dbu}]]
    }
  }
  return $points
}

# Worst cell drop in volts from the solver's voltage file
proc worst_drop {name file} {
  global supply_volts
  if {![file exists $file]} { error "analyze_power_grid wrote no $file" }
  set stream [open $file]
  gets $stream
  set worst ""
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} { error "unreadable voltage in $file: $line" }
    set drop [expr {$name eq "VSS" ? $volts : $supply_volts - $volts}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  close $stream
  if {$worst eq ""} { error "$file holds no cell voltages" }
  return $worst
}

proc report_drop {label name drop} {
  global supply_volts scale
  set share [expr {100.0 * $drop / $supply_volts}]
  puts [format "%s %s %.3f mV %.3f%% scaled %.3f%%" $label $name [expr {1e3 * $drop}] $share [expr {$share * $scale}]]
  return $share
}

puts [format "core %.1f um2, %.3f mW, scale to %.2f W/mm2 x%.3f" [expr {$core_mm2 * 1e6}] $power_mw $density $scale]

# EVERY STRAP FED
if {[info exists ::env(EVERY)] && $::env(EVERY)} {
  foreach name $nets {
    analyze_power_grid -net $name -voltage_file $out/$name.every.csv
    report_drop "every strap" $name [worst_drop $name $out/$name.every.csv]
  }
}

# PHASE SWEEP
# The sweep feeds each phase from a source file, on the nodes that the solver finds under each square, so
# that it keeps its network between phases. The worst CONFIRM phases are then solved again as sign-off
# feeds a net, at pin squares as wide as the strap, and the worst of those is the figure.
if {[info exists ::env(PHASES)]} {
  set phases $::env(PHASES)
} else {
  set phases {}
  for {set phase_y 0.0} {$phase_y < $pitch} {set phase_y [expr {$phase_y + $step}]} {
    for {set phase_x 0.0} {$phase_x < $pitch} {set phase_x [expr {$phase_x + $step}]} {
      lappend phases [list $phase_x $phase_y]
    }
  }
}
set confirm [expr {[info exists ::env(CONFIRM)] ? $::env(CONFIRM) : 3}]

proc solve_at_pins {name points} {
  global block tech dbu out
  set net [$block findNet $name]
  set layer [$tech findLayer M9]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${name}_feed] }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point x y width
    set half [expr {round($width * $dbu / 2)}]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  file delete $out/$name.pins.csv
  analyze_power_grid -net $name -voltage_file $out/$name.pins.csv
  return [worst_drop $name $out/$name.pins.csv]
}

foreach name $nets {
  set results {}
  foreach phase $phases {
    lassign $phase phase_x phase_y
    set points [feed_points $name $phase_x $phase_y]
    set source_file $out/$name.vsrc
    set stream [open $source_file w]
    foreach point $points {
      puts $stream [format "%.4f, %.4f, %.4f, %s" {*}$point [expr {$name eq "VSS" ? 0 : $supply_volts}]]
    }
    close $stream
    file delete $out/$name.phase.csv
    analyze_power_grid -net $name -vsrc $source_file -voltage_file $out/$name.phase.csv
    set drop [worst_drop $name $out/$name.phase.csv]
    report_drop [format "phase %g %g points %d" $phase_x $phase_y [llength $points]] $name $drop
    lappend results [list $drop $phase $points]
  }
  set worst {}
  foreach result [lrange [lsort -real -decreasing -index 0 $results] 0 [expr {$confirm - 1}]] {
    lassign $result - phase points
    set drop [solve_at_pins $name $points]
    report_drop "pins phase [join $phase { }]" $name $drop
    if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $phase $points] }
  }
  lassign $worst drop phase points
  report_drop "worst phase [join $phase { }]" $name $drop
  set entries {}
  foreach point $points { lappend entries [format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]] }
  puts "sources.$name = \[[join $entries {, }]\]"
}
