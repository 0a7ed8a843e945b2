source flow/$::env(LEVEL).tcl
# OpenSTA alone knows the kit's quiet messages by number only
foreach message $quiet_messages {
  if {[info commands suppress_message] ne ""} { suppress_message {*}$message } else { suppress_msg [lindex $message 1] }
}

proc corner_libs {name} {
  global kit platform slow_libs fast_libs
  if {$kit eq "asap7"} { return [asap7_libs [dict get {slow SS typical TT fast FF} $name] {RVT LVT SLVT}] }
  dict get [list slow $slow_libs typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] fast $fast_libs] $name
}

proc ui {seconds} { format %.6g [sta::time_sta_ui $seconds] }

# Setup of each input port against its register, (data delay from the port) - (clock latency) + (setup), the
# clock-to-output delay of each output port, and with SHORTEST also the output's shortest path.
proc write_port_figures {file {shortest 0}} {
  set stream [open $file w]
  foreach port [all_inputs -no_clocks] {
    foreach end [sta::find_timing_paths -from $port -path_delay max] {
      if {![$end is_check] || [$end is_path_delay]} continue
      set start [[[$end path] start_path] arrival]
      set figure [expr {[$end data_arrival_time] - $start - [$end target_clk_delay] + [$end margin]}]
      puts $stream "setup [get_full_name $port] [get_name [$end target_clk]] [ui $figure]"
    }
  }
  set sides {max}
  if {$shortest} { lappend sides min }
  foreach side $sides {
    set kind [dict get {max output min output_min} $side]
    foreach end [sta::find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} continue
      puts $stream "$kind [get_full_name [$end pin]] [get_name [sta::get_property $end startpoint_clock]] [ui [$end data_arrival_time]]"
    }
  }
  close $stream
}

# The block at one corner from the database and that corner's SPEF, with an SDC read as the timing models were
# written: set_driving_cell is disabled, and the clocks are propagated. The SDC's derates stay in force.
proc read_block_session {corner db spef sdc level} {
  define_corners $corner
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  read_db $db
  read_spef -corner $corner $spef
  uplevel #0 [list source constraints/${level}_units.sdc]
  set ::clock_tree_built 1
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $sdc
  rename ::set_driving_cell ""
  rename ::sdc_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
}
