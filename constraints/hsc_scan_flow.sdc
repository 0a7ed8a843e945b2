# SCAN PORTS
# The flow times scan_en and test_mode at the functional clocks, so that shift and capture paths are repaired too.
port_budget input clk 0.40 {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
port_budget output clk 0.40 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget input ring_clk 0.40 {scan_in[7]}
port_budget output ring_clk 0.40 {scan_out[7]}
set shift_cycles [expr {int($shift_period / $clk_period)}]
# scan_en and test_mode change only at the shift clock, so their paths into clk get the shift period
set_multicycle_path -setup $shift_cycles -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# and hold stays at the launching edge
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# scan_en and test_mode are static outside test, so into the ring domain they get one ring period
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
# and no hold relation to ring_clk
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
