# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

proc port_budget {direction clock share ports} {
  upvar #0 ${clock}_period period
  set outside [at_mean_arrival $clock]
  set_${direction}_delay {*}$outside -max [expr {$share * $period}] [get_ports $ports]
  set_${direction}_delay {*}$outside -min 0 [get_ports $ports]
}
