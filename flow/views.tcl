set flow_dir [file dirname [info script]]
source $flow_dir/$::env(LEVEL).tcl
source $flow_dir/$::env(LEVEL)_back.tcl
set build $::env(BUILD)
set views $build/views
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $views
foreach message $quiet_messages { suppress_message {*}$message }

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded a timing model takes
# the clock arrivals of the slowest. The corner-free views are written at the typical corner.
set corners {slow typical fast}
if {$corner ni [concat $corners none]} { error "CORNER must be one of $corners or none, not $corner" }
set library_corner [expr {$corner eq "none" ? "typical" : $corner}]
if {$kit eq "asap7"} {
  set libs [asap7_libs [dict get {slow SS typical TT fast FF} $library_corner] {RVT LVT SLVT}]
} else {
  set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $library_corner]
}
define_corners $library_corner
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb
set block [ord::get_db_block]

# PARASITICS
# The kit's rules are nominal, so the slow and fast corners scale their capacitance as sign-off does.
if {$corner ne "none"} {
  set scale [dict get {asap7 {slow 1.0 typical 1.0 fast 1.0} sg13g2 {slow 1.12 typical 1.0 fast 0.88}} $kit $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views/braintree_hsc_$corner.spef
}
read_spef $views/braintree_hsc_$library_corner.spef

# CONSTRAINTS
# The functional SDC is read with set_driving_cell disabled. write_timing_model would otherwise add the
# port driver's delay to every arc of the model, the clock ports' included.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/$::env(LEVEL)_func.sdc
set messages [utl::teeStringEnd]
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
if {[regexp -line {^.*STA-\d+.*not found.*$} $messages line]} {
  error "constraints name an object that does not exist: $line"
}
set_propagated_clock [all_clocks]

# TIMING MODEL
if {$corner ne "none"} {
  write_timing_model -library_name braintree_hsc_$corner -cell_name braintree_hsc $views/braintree_hsc_$corner.lib
}

# CORNER-FREE VIEWS
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views/braintree_hsc.lef
  write_verilog $views/braintree_hsc.v
  write_verilog -include_pwr_gnd $views/braintree_hsc_power.v
  write_sdc -no_timestamp $views/braintree_hsc.sdc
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
  set files {braintree_hsc.lef braintree_hsc.v braintree_hsc_power.v braintree_hsc.sdc braintree_hsc.gds}
  foreach name $corners { lappend files braintree_hsc_$name.lib braintree_hsc_$name.spef }
  if {$kit eq "asap7"} { lappend files braintree_hsc_vt_mix.txt }
  set faults {}
  if {![llength $ports]} { lappend faults "the database has no signal port" }
  foreach name $files {
    if {![file exists $views/$name] || [file size $views/$name] == 0} { lappend faults "$name is missing or empty" }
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
