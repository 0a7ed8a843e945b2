set clk_period 1000
set ring_clk_period 10000
source constraints/hsc_asap7_units.sdc
source constraints/hsc_clocks.sdc
source constraints/hsc_ports.sdc
source constraints/hsc_scan_ports.sdc
source constraints/hsc_scan_flow.sdc
source constraints/hsc_crossings.sdc
