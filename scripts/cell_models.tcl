source [file dirname [info script]]/../flow/$::env(LEVEL).tcl

# Cells without a Liberty function are skipped. Of those in use, only the clock gates lack one, and their
# models are in clock_gate_models.v.
foreach lib $slow_libs { yosys read_liberty -ignore_miss_func $lib }
yosys write_verilog -noattr $::env(OUT)/cells.v
