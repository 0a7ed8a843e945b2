set db_file $::env(DB)
set net_name $::env(NET)
set out $::env(OUT)

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "$db_file has no net $net_name" }
proc microns {values} {
  global dbu
  set result {}
  foreach value $values { lappend result [format %.4f [expr {double($value) / $dbu}]] }
  return $result
}
source [file dirname [info script]]/../flow/hsc_asap7.tcl
source [file dirname [info script]]/kit_ohms.tcl
set stream [open $out w]
puts $stream "supply $net_name $supply_volts"
set die [$block getDieArea]
puts $stream "die [microns [list [$die dx] [$die dy]]]"
dict for {layer value} $ohms { puts $stream "ohms $layer $value" }

# GRID SHAPES
# A via line gives its layers, its outline and its number of cuts.
set wires 0
set vias 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    set outline [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {![$box isVia]} {
      puts $stream "wire [[$box getTechLayer] getName] $outline"
      incr wires
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    set cuts 0
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    if {$cuts == 0} { error "via [$via getName] of $net_name has no cut" }
    puts $stream "via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $outline $cuts"
    incr vias
  }
}

# CELL PINS
set pins 0
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  set inst [$iterm getInst]
  set placed [expr {[$inst isPlaced] ? "placed" : "unplaced"}]
  puts $stream "pin [$inst getName] [[$inst getMaster] getType] $placed [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  incr pins
}
close $stream
puts "grid_dump: $net_name, $wires wires, $vias vias, $pins cell pins"
