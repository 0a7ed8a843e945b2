# PROBE: THE DERATES' SHARE AT HOLD
# The timing models are written without the SDC's derates (OpenSTA's write_timing_model sets them aside), so
# the chip must add the on-chip variation that the block's own sign-off carries. The read-back of the views
# gives that share for input setup and clock to output. This probe gives it for hold: the hold requirement of
# each input port against its register, and the shortest clock to output of each output port, timed from the
# database at one corner with the functional SDC, once with the derates and once without.
# Environment: LEVEL, CORNER, THREADS, DB (signed-off database), SPEF (that corner's SPEF), SDC (functional
# SDC). It prints one line per kind, the port whose figure the derates move most, and fails where no port
# was timed.
source [file dirname [info script]]/../read_views_common.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_block_session $corner $::env(DB) $::env(SPEF) $::env(SDC) $::env(LEVEL)

# Hold requirement of an input: how long after the clock edge at the port's own clock the input must stay,
# (clock latency to the register) + (hold time) - (shortest data delay from the port). The largest over the
# port's registers is kept.
proc hold_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set worst ""
    foreach end [sta::find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_path_delay]} continue
      set start [[[$end path] start_path] arrival]
      set figure [expr {[$end target_clk_delay] + [$end margin] - ([$end data_arrival_time] - $start)}]
      if {$worst eq "" || $figure > $worst} { set worst $figure }
    }
    if {$worst ne ""} { dict set figures "input_hold [get_full_name $port]" $worst }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_output_delay]} continue
    dict set figures "output_min [get_full_name [$end pin]]" [$end data_arrival_time]
  }
  return $figures
}

set derated [hold_figures]
unset_timing_derate
set plain [hold_figures]

set status 0
foreach {kind label sign} {input_hold "input hold requirement" 1 output_min "shortest clock to output" -1} {
  set worst ""
  set count 0
  dict for {key value} $derated {
    if {[lindex $key 0] ne $kind || ![dict exists $plain $key]} continue
    incr count
    # The derates lengthen a hold requirement and shorten a clock to output; the share is the move that
    # the chip must allow for, positive where the derates make the port harder to meet.
    set share [expr {$sign * ($value - [dict get $plain $key])}]
    if {$worst eq "" || $share > [lindex $worst 0]} {
      set worst [list $share [lindex $key 1] [dict get $plain $key] $value]
    }
  }
  if {$count == 0} {
    puts "FAIL $corner $label: no port timed with and without the derates"
    set status 1
    continue
  }
  lassign $worst share port without with
  puts "figure $corner $label: $count ports, the derates move it by up to [ui $share] [sta::unit_scale_abbreviation time]s at $port (without [ui $without], with [ui $with])"
}
exit $status
