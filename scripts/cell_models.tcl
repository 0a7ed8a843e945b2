# Writes zero-delay Verilog models of a level's cells from the functions in its slow Liberty views.
# Run in yosys -c with LEVEL and OUT set. Clock gates have no function there and come from clock_gate_models.v.
source [file dirname [info script]]/../flow/$::env(LEVEL).tcl
foreach lib $slow_libs { yosys read_liberty -ignore_miss_func $lib }
yosys write_verilog -noattr $::env(OUT)/cells.v
