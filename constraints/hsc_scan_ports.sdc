# SCAN PORTS
# The tester drives scan_in and strobes scan_out at mid-cycle of the clock of each chain.
port_budget input clk 0.50 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
port_budget output clk 0.50 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget input ring_clk 0.50 {scan_in[7]}
port_budget output ring_clk 0.50 {scan_out[7]}
