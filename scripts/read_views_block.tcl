source scripts/read_views_common.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# BLOCK AT ONE CORNER
define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $::env(DB)
read_spef -corner $corner $::env(SPEF)
puts "figure SPEF $corner: [file tail $::env(SPEF)], [llength [get_nets *]] nets in the block"

# FUNCTIONAL TIMING
# The model was written with set_driving_cell disabled, so the block is timed that way first, then with the
# port drivers of the SDC, which the model cannot follow.
source constraints/$::env(LEVEL)_units.sdc
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_port_figures $::env(OUT) 1
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
write_port_figures $::env(OUT).driven 1
