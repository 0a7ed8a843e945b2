# CLOCK FANOUT
# The tree builder's H-tree of each pass-through clock spans a band about 485 um wide and 22 um high. Its
# middle levels came out shorter than a buffer distance and got no buffers, so each first-level buffer drove
# 16 leaf buffers, against Liberty's fanout limit of 8, which holds on clock nets too (runs, Closure of
# hsc_sg13g2). A clock buffer over its limit gets twins of its own cell, driven from its own input net, and
# hands each a group of its loads, grouped in x; the tree keeps its depth, so its latency changes little.
# The buffer's parent then drives one more load a twin, which must stay within the limit too. The tree stage
# splits them after building the tree; the ECO splits any that its changes leave.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set text [utl::teeStringEnd]
  set split 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    # The slack column is left blank where it is -1.
    if {![regexp {^(\S+)/(\S+)\s+(\d+)\s+(\d+)\s+(-\d+\s+)?\(VIOLATED\)$} $line -> inst_name out_pin limit fanout]} {
      error "fanout report line not read: $line"
    }
    # The report prints names without the escapes that the database keeps, such as stage_band[1]$_DFFE_PP_
    # for stage_band\[1\]$_DFFE_PP_ (a data net over its limit, on which the sixth IHP run's ECO stopped).
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "fanout report names $inst_name, which is not found" }
    set out [$inst findITerm $out_pin]
    set net [$out getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getBTerms]]} { error "clock net [$net getName] over its fanout limit reaches a port" }
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {[llength $inputs] != 1} { error "clock cell $inst_name over its fanout limit is not a buffer" }
    set in_pin [[[lindex $inputs 0] getMTerm] getName]
    set parent_net [[lindex $inputs 0] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $out} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set parent_loads [expr {[llength [$parent_net getITerms]] - 1 + $groups - 1}]
    if {$parent_loads > $limit} {
      error "splitting $inst_name would give the driver of [$parent_net getName] $parent_loads loads, over $limit"
    }
    # Groups of nearly equal size along x; the buffer keeps the group whose centre lies nearest to it.
    set loads [lsort -integer -index 0 $loads]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set centres {}
    set nearest 0
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      lappend centres [list $cx $cy $group]
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$g == 0 || $distance < $best} { set best $distance; set nearest $g }
    }
    set twin 0
    for {set g 0} {$g < $groups} {incr g} {
      if {$g == $nearest} continue
      lassign [lindex $centres $g] cx cy group
      set name ${inst_name}_twin$twin
      set new_inst [odb::dbInst_create $block [$inst getMaster] $name]
      if {$new_inst eq "NULL"} { error "clock buffer $name could not be made" }
      set new_net [odb::dbNet_create $block [$net getName]_twin$twin]
      if {$new_net eq "NULL"} { error "clock net [$net getName]_twin$twin could not be made" }
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
      $new_inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]
      $new_inst setPlacementStatus PLACED
      [$new_inst findITerm $in_pin] connect $parent_net
      [$new_inst findITerm $out_pin] connect $new_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr twin
    }
    # The net kept its old wires to loads that it no longer drives.
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "clock buffer $inst_name drove $fanout loads (limit $limit), now [expr {[llength [$net getITerms]] - 1}] with $twin twins"
    incr split
  }
  return $split
}

# LEAF DEPTH
# Where sinks do not divide into whole clusters, the tree builder hangs the leftover registers straight on a
# branch buffer beside that buffer's leaf buffers, one level above their neighbours. Under the IHP generator's
# loop gate, 13 of 386 registers sat at level 6 and the rest at 7, and were clocked up to 0.30 ns early
# against their own group (release run at 3fcb080). Each such group of registers gets a leaf buffer of its
# own, of the same cell as its neighbours' leaf buffers, so every leaf of a branch lies at the same depth.
proc is_clock_gate {inst} {
  set master [$inst getMaster]
  if {![$master isSequential]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {GCLK GCK ENA GATE}} { return 1 }
  }
  return 0
}

proc balance_leaf_depth {} {
  set block [ord::get_db_block]
  set limit 8
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {![is_clock_gate $inst]} { lappend registers $iterm }
      } elseif {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    set master [[lindex $buffers 0] getMaster]
    set in_pin ""
    set out_pin ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { set in_pin [$mterm getName] } else { set out_pin [$mterm getName] }
    }
    set loads {}
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set name [$net getName]_leaf$g
      set inst [odb::dbInst_create $block $master clkbuf_leaf_$name]
      if {$inst eq "NULL"} { error "leaf buffer for [$net getName] could not be made" }
      set leaf_net [odb::dbNet_create $block $name]
      if {$leaf_net eq "NULL"} { error "leaf net $name could not be made" }
      $leaf_net setSigType CLOCK
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $in_pin] connect $net
      [$inst findITerm $out_pin] connect $leaf_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr added
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "leaf depth: $added leaf buffers added"
  return $added
}
