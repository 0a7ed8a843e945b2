# PROBE: THE CLOSING ROUND'S REPAIR IN A BARE SESSION
# Reads a database and its extracted SPEF as a closing round does (flow/eco_close.tcl), repairs the design and
# runs the round's repair_timing, then prints PROBE DONE. It does not route or write anything.
# Environment: LEVEL, BUILD (a copy of the level's build folder), THREADS, SDC, STAGE (route or final: the
# database STAGE.odb and STAGE_slow.spef, STAGE_fast.spef in BUILD), VARIANT:
#   base       as the round does
#   nocount    without the violation counts that the round reads before its repair
#   resrc      with the parasitics source set to placement again just before repair_timing
#   noguides   with every global-route guide removed from the database first
#   skipunbuf  with -skip_buffer_removal
source [file dirname [info script]]/../../flow/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
read_constraints
source $rc_script
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/eco_steps.tcl
set variant $::env(VARIANT)
if {$variant ni {base nocount resrc noguides skipunbuf}} { error "unknown VARIANT $variant" }
if {$variant eq "noguides"} {
  set removed 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
  puts "guides removed: $removed, have_routes [grt::have_routes]"
}
read_extracted $::env(STAGE)
if {$variant ne "nocount"} {
  puts "slews [sta::max_slew_violation_count] caps [sta::max_capacitance_violation_count]"
}
remove_fillers
set_dont_use $::eco_clock_gate_cells
repair_design
if {$variant eq "resrc"} { est::set_parasitics_src placement }
set options {}
if {$variant eq "skipunbuf"} { lappend options -skip_buffer_removal }
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_pin_swap {*}$options
puts "PROBE DONE $variant"
