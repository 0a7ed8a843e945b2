set flow_dir [file dirname [info script]]
source $flow_dir/$::env(LEVEL).tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# TECHNOLOGY AND CELLS
foreach message $quiet_messages { suppress_message {*}$message }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "site $name not found"
}

proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*STA-\d+.*not found.*$} $messages line]} {
    error "constraints name an object that does not exist: $line"
  }
}

proc write_report {name script} {
  utl::teeStringBegin
  uplevel 1 $script
  set text [utl::teeStringEnd]
  set file [open $::build/reports/$name w]
  puts -nonewline $file $text
  close $file
  return $text
}

proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} { error "[llength $floating] supply pins are not connected: [lrange $floating 0 4]" }
}

proc save {stage} {
  write_db $::build/$stage.odb.tmp
  file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

# Slow-corner wire estimates scaled to extraction
proc scale_slow_wires {scale} {
  set corner [sta::find_scene slow]
  set_wire_rc -corner slow -signal \
    -resistance [expr {$scale * [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $corner] * 1e-6}]]}] \
    -capacitance [expr {$scale * [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $corner] * 1e-6}]]}]
}
