# PASS-THROUGH BANDS
# Stage 1 of the pass-through sits in a band just inside the north edge and stage 2 in a band just
# inside the south edge, in the x range of pt_in and pt_out (specification, Floorplan). Each band is a
# fence: its stage's registers and clock gate are placed inside it and every other cell outside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Half of a band's area is left free, so that the registers spread along it and keep the pins' order.
set band_fill 0.5

# The sequential cell behind a port, through at most two buffers or inverters.
proc port_register {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "port $name has no driver" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set inputs {}
    foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
    if {[llength $inputs] != 1} { error "port $name is driven through [$driver getName], not a register" }
    set net [[lindex $inputs 0] getNet]
  }
  error "no register found behind port $name"
}

proc band_members {stage} {
  set block [ord::get_db_block]
  set members {}
  if {$stage eq "north"} {
    foreach inst [$block getInsts] {
      if {[string match u_pass_through.stage_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend members $inst
      }
    }
    set expected 130
  } else {
    foreach bterm [$block getBTerms] {
      if {[string match pt_out_* [$bterm getName]]} { lappend members [port_register [$bterm getName]] }
    }
    foreach inst [$block getInsts] {
      if {[string match u_pass_through.out_gate* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend members $inst
      }
    }
    set expected 130
  }
  # Sorted by name: a handle's text holds its memory address, so a sort on handles gave the group a different
  # order in each run, and detailed placement then legalized the band differently (two builds of 3fcb080
  # differed first in place.odb, at the band registers).
  set named {}
  foreach inst $members { dict set named [$inst getName] $inst }
  set members [lmap name [lsort [dict keys $named]] { dict get $named $name }]
  # 128 data registers, one valid register and one clock gate in each stage.
  if {[llength $members] != $expected} {
    error "pass-through $stage band: [llength $members] members found, $expected expected"
  }
  return $members
}

set band_left [expr {max([$core xMin], [$die xMin] + int(0.25 * [$die dx]))}]
set band_right [expr {min([$core xMax], [$die xMin] + int(0.75 * [$die dx]))}]
foreach stage {north south} {
  set members [band_members $stage]
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {int(ceil($area / ($band_right - $band_left) / $band_fill / $row_height))}]
  set height [expr {$rows * $row_height}]
  if {$stage eq "north"} {
    set y0 [expr {[$core yMax] - $height}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {[$core yMin] + $height}]
  }
  set region [odb::dbRegion_create $block pass_through_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $band_left $y0 $band_right $y1
  set group [odb::dbGroup_create $region pass_through_$stage]
  foreach inst $members { $group addInst $inst }
  puts [format "pass-through %s band: %d cells, %d rows, x %.2f to %.2f um, y %.2f to %.2f um" $stage \
    [llength $members] $rows [expr {$band_left / double($dbu)}] [expr {$band_right / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
