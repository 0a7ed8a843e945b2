# SCAN CONTROL
# The flow times scan_en and test_mode too, so that shift and capture paths are repaired.
port_budget input clk 0.40 {scan_en test_mode}
set shift_cycles [expr {int($shift_period / $clk_period)}]
# scan_en and test_mode change only at the shift clock, so their paths into clk get the shift period
set_multicycle_path -setup $shift_cycles -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# and hold stays at the launching edge
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# scan_en and test_mode are static outside test, so into the ring domain they get one ring period
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
# and no hold relation to ring_clk
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
