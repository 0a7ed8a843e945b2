set clk_period 6.024
set ring_clk_period 40.0
source constraints/hsc_sg13g2_units.sdc
source constraints/hsc_clocks.sdc
source constraints/hsc_ports.sdc
source constraints/hsc_scan_ports.sdc
source constraints/hsc_scan_flow.sdc
source constraints/hsc_crossings.sdc
