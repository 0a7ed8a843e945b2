set flow_dir [file dirname [info script]]
source $flow_dir/$::env(LEVEL).tcl
source $flow_dir/$::env(LEVEL)_back.tcl
set build $::env(BUILD)
set views $build/views
set_thread_count $::env(THREADS)
file mkdir $views
foreach message $quiet_messages { suppress_message {*}$message }

# SESSIONS
# CORNER=slow, typical or fast writes that corner's SPEF and timing model, MODE=func or shift that mode's SDC
# from the three SPEFs, and CORNER=none the corner-free views and the hand-off check.
set corners {slow typical fast}
set modes {func shift}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ne ""} {
  if {$mode ni $modes || $corner ne ""} { error "MODE must be one of $modes, without CORNER, not '$mode'" }
} elseif {$corner ni [concat $corners none]} {
  error "CORNER must be one of $corners or none, or MODE one of $modes, not '$corner'"
}

# LIBRARIES
# A timing model is written in a session with its corner alone, because with several corners loaded it takes
# the clock arrivals of the slowest. A mode's SDC is written with all three, so that each port budget refers
# to the register nearest the clock's mean arrival at every corner.
proc corner_libs {name} {
  global kit platform slow_libs fast_libs
  if {$kit eq "asap7"} { return [asap7_libs [dict get {slow SS typical TT fast FF} $name] {RVT LVT SLVT}] }
  dict get [list slow $slow_libs typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] fast $fast_libs] $name
}

if {$mode ne ""} {
  set loaded $corners
} elseif {$corner eq "none"} {
  set loaded typical
} else {
  set loaded $corner
}
define_corners {*}$loaded
foreach name $loaded {
  foreach lib [corner_libs $name] { read_liberty -corner $name $lib }
}
read_db $build/final.odb
set block [ord::get_db_block]

proc read_mode_sdc {file} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*STA-\d+.*not found.*$} $messages line]} {
    error "constraints name an object that does not exist: $line"
  }
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The kit's rules are nominal, so the slow and fast corners scale their capacitance as sign-off does.
if {$corner in $corners} {
  set scale [dict get {asap7 {slow 1.0 typical 1.0 fast 1.0} sg13g2 {slow 1.12 typical 1.0 fast 0.88}} $kit $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views/braintree_hsc_$corner.spef
  read_spef -corner $corner $views/braintree_hsc_$corner.spef
}

# TIMING MODEL
# The functional SDC is read with set_driving_cell and set_load disabled. write_timing_model would otherwise
# add the port driver's delay to every arc of the model, the clock ports' included. It sets the ports' loads
# aside while it writes, but the arrival that it takes at each output still carries the SDC's load, which
# the table's load axis then adds a second time: the outputs read up to 0.105 ns late at the IHP slow corner.
if {$corner in $corners} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  rename set_load sdc_set_load
  proc set_load {args} {}
  read_mode_sdc constraints/$::env(LEVEL)_func.sdc
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell
  rename set_load ""
  rename sdc_set_load set_load
  write_timing_model -library_name braintree_hsc_$corner -cell_name braintree_hsc $views/braintree_hsc_$corner.lib
}

# MODE SDC
# The mode's SDC and the files it sources are written back as one flat file. Its values are in the library's
# units, which write_sdc leaves unstated, so a set_units line is added for a reader with other libraries.
proc sourced_lines {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp -all -line -inline {^\s*(?:source|read_sdc|include)\M.*$} $text
}

if {$mode ne ""} {
  foreach name $corners { read_spef -corner $name $views/braintree_hsc_$name.spef }
  read_mode_sdc constraints/$::env(LEVEL)_$mode.sdc
  set sdc $views/braintree_hsc_$mode.sdc
  write_sdc -no_timestamp $sdc.tmp
  set stream [open $sdc.tmp]
  set text [read $stream]
  close $stream
  set units "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
  if {![regsub -line {^current_design .*$} $text "&\n$units" text]} { error "$sdc.tmp has no current_design line" }
  set stream [open $sdc.tmp w]
  puts -nonewline $stream $text
  close $stream
  if {[llength [sourced_lines $sdc.tmp]]} { error "$sdc still sources other files: [lindex [sourced_lines $sdc.tmp] 0]" }
  file rename -force $sdc.tmp $sdc
  puts "views: braintree_hsc_$mode.sdc written, [regexp -all -line {^create_clock } $text] clocks, sources nothing"
}

# CORNER-FREE VIEWS
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views/braintree_hsc.lef
  write_verilog $views/braintree_hsc.v
  write_verilog -include_pwr_gnd $views/braintree_hsc_power.v
  file copy -force $build/final.gds $views/braintree_hsc.gds
}

# VT MIX
# Fill, decaps and taps are left out of the counts.
if {$corner eq "none" && $kit eq "asap7"} {
  set dbu [$block getDbUnitsPerMicron]
  set counts {R 0 L 0 SL 0}
  set areas {R 0.0 L 0.0 SL 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp -nocase {fill|decap|tap} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      error "cell [$inst getName] of [$master getName] has no Vt"
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set file [open $views/braintree_hsc_vt_mix.txt w]
  puts $file [format "%-5s %8s %7s %12s" Vt cells share "area (um2)"]
  foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $file [format "%-5s %8d %6.1f%% %12.1f" $name [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt]]
  }
  puts $file [format "%-5s %8d" all $total]
  close $file
}

# HAND-OFF CHECK
# Every signal port must be a PIN of the LEF and a pin of each corner's model, and no view may be empty.
proc listed_pins {file pattern} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -line -inline $pattern $text] { dict set names $name 1 }
  return $names
}

if {$corner eq "none"} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
  }
  set files {braintree_hsc.lef braintree_hsc.v braintree_hsc_power.v braintree_hsc.gds}
  foreach name $corners { lappend files braintree_hsc_$name.lib braintree_hsc_$name.spef }
  foreach name $modes { lappend files braintree_hsc_$name.sdc }
  if {$kit eq "asap7"} { lappend files braintree_hsc_vt_mix.txt }
  set faults {}
  if {![llength $ports]} { lappend faults "the database has no signal port" }
  foreach name $files {
    if {![file exists $views/$name] || [file size $views/$name] == 0} { lappend faults "$name is missing or empty" }
  }
  foreach name $modes {
    set file $views/braintree_hsc_$name.sdc
    if {[file exists $file] && [llength [sourced_lines $file]]} { lappend faults "braintree_hsc_$name.sdc sources another file" }
  }
  set pin_patterns [list braintree_hsc.lef {^\s*PIN\s+(\S+)}]
  foreach name $corners { lappend pin_patterns braintree_hsc_$name.lib {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} }
  foreach {name pattern} $pin_patterns {
    if {![file exists $views/$name]} continue
    set names [listed_pins $views/$name $pattern]
    set missing {}
    foreach port $ports {
      if {![dict exists $names $port]} { lappend missing $port }
    }
    if {[llength $missing]} { lappend faults "$name has no pin for [llength $missing] signal ports, first [lrange $missing 0 4]" }
  }
  if {[llength $faults]} { error "views: [join $faults {; }]" }
  puts "views: [llength $ports] signal ports in the LEF and the [llength $corners] timing models, [llength $files] views written"
}
