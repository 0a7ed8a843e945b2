source flow/$::env(LEVEL).tcl

# ABSTRACT
read_lef $tech_lef
read_lef $::env(LEF)
set master NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster braintree_hsc]] ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "FAIL LEF: no MACRO braintree_hsc in $::env(LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "figure LEF outline %.3f x %.3f um, class %s" $width $height [$master getType]]

# PINS
# A signal pin sits on the edge that its shape touches, at the shape's centre along that edge.
set pins {}
set supplies {}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set names [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    dict set supplies $name "[llength $boxes] shapes on [join $names {, }]"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
  if {$x0 <= 0.001} {
    set edge west; set position [expr {($y0 + $y1) / 2}]
  } elseif {$x1 >= $width - 0.001} {
    set edge east; set position [expr {($y0 + $y1) / 2}]
  } elseif {$y0 <= 0.001} {
    set edge south; set position [expr {($x0 + $x1) / 2}]
  } elseif {$y1 >= $height - 0.001} {
    set edge north; set position [expr {($x0 + $x1) / 2}]
  } else {
    set edge inside; set position [expr {($x0 + $x1) / 2}]
  }
  dict set pins $name [list $edge $layer $position [llength $boxes]]
  dict incr layers $layer
}
puts "figure LEF pins: [dict size $pins] signal pins ([join [lmap {layer count} $layers { list $count on $layer }] {, }]), supplies [join [lmap {name text} $supplies { string cat $name " (" $text ")" }] {, }]"
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "figure LEF obstructions on [join $obstructions {, }]"

# AGAINST THE NETLIST
set stream [open $::env(PORTS)]
set ports [lmap line [split [string trim [read $stream]] \n] { lindex $line 0 }]
close $stream
set missing [lmap port $ports { if {[dict exists $pins $port]} continue; set port }]
set extra [lmap pin [dict keys $pins] { if {$pin in $ports} continue; set pin }]
if {[llength $missing] || [llength $extra]} {
  puts "FAIL LEF pins: [llength $missing] netlist ports without a pin (first [lindex $missing 0]), [llength $extra] pins without a port"
} else {
  puts "pass LEF pins: one pin for each of the [llength $ports] netlist ports"
}
if {[lsort [dict keys $supplies]] eq {VDD VSS}} {
  puts "pass LEF supplies: VDD and VSS"
} else {
  puts "FAIL LEF supplies: [lsort [dict keys $supplies]] instead of VDD and VSS"
}
set inside [lmap {name pin} $pins { if {[lindex $pin 0] ne "inside"} continue; set name }]
if {[llength $inside]} {
  puts "FAIL LEF pins: [llength $inside] pins off the outline, first [lindex $inside 0]"
} else {
  puts "pass LEF pins: every signal pin on the outline"
}

# PIN TABLE
# Bits of a bus are one row, with the span of their positions.
set groups {}
foreach {name pin} $pins {
  regsub {\[\d+\]$} $name {} base
  dict lappend groups $base $pin
}
set stream [open $::env(PIN_TABLE) w]
puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Pin\n     - Bits\n     - Edge\n     - Layer\n     - Position (um)"
foreach base [lsort [dict keys $groups]] {
  set members [dict get $groups $base]
  set edges [lsort -unique [lmap pin $members { lindex $pin 0 }]]
  set names [lsort -unique [lmap pin $members { lindex $pin 1 }]]
  set positions [lsort -real [lmap pin $members { lindex $pin 2 }]]
  set span [format %.3f [lindex $positions 0]]
  if {[llength $positions] > 1} { append span [format " to %.3f" [lindex $positions end]] }
  puts $stream "   * - ``$base``\n     - [llength $members]\n     - [join $edges {, }]\n     - [join $names {, }]\n     - $span"
  puts "figure LEF pin $base: [llength $members] on [join $edges {, }], [join $names {, }], $span um"
}
close $stream
