source [file dirname [info script]]/open.tcl
read_db $build/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
set twins {}
foreach {plain scan} $scan_twins {
  set plain_master [$db findMaster $plain]
  set scan_master [$db findMaster $scan]
  if {$plain_master eq "NULL" || $scan_master eq "NULL"} { error "missing master $plain or $scan" }
  dict set twins $plain $scan_master
}
lassign $scan_pins data_pin enable_pin
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan_en has no net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[dict exists $twins $name]} {
    # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm $enable_pin] connect $enable_net
    incr swapped
  } else {
    dict incr kept $name
  }
}

# REPORTS
set report [open $build/reports/scan.txt w]
puts $report "scan flops: $swapped"
dict for {name count} $kept { puts $report "kept $name: $count" }
close $report
puts "swapped $swapped flops, kept $kept"
save scan
