source scripts/read_views_common.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# BLOCK AT ONE CORNER
read_block_session $corner $::env(DB) $::env(SPEF) $::env(SDC) $::env(LEVEL)
puts "figure SPEF $corner: [file tail $::env(SPEF)], [llength [get_nets *]] nets in the block"

# FUNCTIONAL TIMING
# The model was written with set_driving_cell disabled, and write_timing_model sets the SDC's derates aside
# while it writes (OpenSTA, MakeTimingModel::saveSdc), so its arcs are the block's timing without on-chip
# variation. The block is timed first as sign-off times it, derates included, which gives the share of on-chip
# variation that the model leaves to the chip. It is then timed without the derates, as the model was written,
# and last with the port drivers of the SDC as well, which the model cannot follow.
write_port_figures $::env(OUT).derated 1
unset_timing_derate
write_port_figures $::env(OUT) 1
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
write_port_figures $::env(OUT).driven 1
