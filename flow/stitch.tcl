set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
lassign $scan_pins data_pin enable_pin

proc driver_of {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# The port that clocks a flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match *dbBTerm $driver]} { return [$driver getName] }
    set gate [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set iterm [$gate findITerm $pin]
      if {$iterm ne "NULL"} { set net [$iterm getNet]; break }
    }
  }
  error "no clock port found for [$inst getName]"
}

proc output_net {inst} {
  foreach pin $::scan_outputs {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] drives nothing"
}

# The only scan flop fed by this one's output, directly or through one inverter or buffer.
proc single_follower {inst} {
  set net [output_net $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$next getMaster] getName] in $::scan_masters} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
    }
    if {[llength [$next getITerms]] > 4} { return "" }
    set net ""
    foreach iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
  return ""
}

# FLOPS BY DOMAIN
set domains {}
set follower {}
set followed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend domains [clock_port $inst] $inst
}
dict for {domain insts} $domains {
  foreach inst $insts {
    set next [single_follower $inst]
    if {$next ne "" && $next ne $inst && [clock_port $next] eq $domain && ![dict exists $followed $next]} {
      dict set follower $inst $next
      dict set followed $next $inst
    }
  }
}

# Flops whose output feeds only the next flop stay together, so no synchronizer's first stage ends a chain
# or feeds a second load.
proc units {insts} {
  global follower followed
  set result {}
  set done {}
  foreach inst $insts {
    if {[dict exists $followed $inst] || [dict exists $done $inst]} continue
    set unit {}
    while {$inst ne "" && ![dict exists $done $inst]} {
      lappend unit $inst
      dict set done $inst 1
      set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
    }
    lappend result $unit
  }
  foreach inst $insts {
    if {![dict exists $done $inst]} {
      lappend result [list $inst]
      dict set done $inst 1
    }
  }
  return $result
}

proc centre {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Each chain takes a vertical stripe of the core, running up its left half and down its right half.
set chains {}
set port_index 0
set empty {}
dict for {domain count} $scan_chains {
  if {![dict exists $domains $domain]} {
    # Left unstitched and listed in the chain report; its scan_out keeps the RTL's constant.
    lappend empty [list $domain $port_index $count]
    incr port_index $count
    continue
  }
  set placed {}
  foreach unit [units [dict get $domains $domain]] { lappend placed [list {*}[centre $unit] $unit] }
  set placed [lsort -integer -index 0 $placed]
  set total [llength [dict get $domains $domain]]
  set stripes {}
  set stripe {}
  set filled 0
  foreach item $placed {
    lappend stripe $item
    incr filled [llength [lindex $item 2]]
    if {$filled >= $total * ([llength $stripes] + 1) / $count && [llength $stripes] < $count - 1} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set chain {}
    foreach item [concat $up $down] { lappend chain {*}[lindex $item 2] }
    lappend chains [list $domain $port_index $chain]
    incr port_index
  }
}
dict for {domain insts} $domains {
  if {![dict exists $scan_chains $domain]} { error "scan flops in domain $domain have no chain" }
}

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set listing [open $build/reports/scan_chains.txt w]
foreach entry $empty {
  lassign $entry domain index count
  puts $listing "chain $index $domain: no scan flops, not stitched"
  utl::warn FLW 1 "scan domain $domain has no scan flops; scan_in\[$index\] and scan_out\[$index\] are left unstitched"
}
foreach entry $chains {
  lassign $entry domain index chain
  set source [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm $data_pin] connect $source
    set source [output_net $inst]
  }
  set out_port [$block findBTerm scan_out\[$index\]]
  if {[llength [$source getBTerms]]} {
    # The last flop also drives a functional port, so scan_out gets a buffer of its own.
    lassign $scan_out_buffer cell input output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_out_buffer_$index]
    [$buffer findITerm $input] connect $source
    set source [odb::dbNet_create $block scan_out_chain_$index]
    [$buffer findITerm $output] connect $source
    set box [[lindex $chain end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  $out_port disconnect
  $out_port connect $source
  puts $listing "chain $index $domain [llength $chain] flops"
  foreach inst $chain { puts $listing "  [$inst getName]" }
  puts "scan chain $index ($domain): [llength $chain] flops"
}
close $listing
