# DRIVERS AND LOADS
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
set_load $port_load [all_outputs]

# SAMPLE STREAM
port_budget input clk 0.40 {s_axis_tdata* s_axis_tvalid}
port_budget output clk 0.40 {s_axis_tready}
port_budget output clk 0.40 {m_axis_tdata* m_axis_tvalid}

# HOP CONTROL
port_budget input clk 0.55 {hop_valid hop_band* hop_start*}
port_budget output clk 0.55 {hop_ready}

# PASS-THROUGH
port_budget input clk 0.45 {pt_in_valid pt_in_data*}
port_budget output clk 0.45 {pt_out_valid pt_out_data*}

# RING INTERFACE
port_budget input ring_clk 0.50 {ring_in_valid ring_in_data*}
port_budget output ring_clk 0.50 {ring_out_valid ring_out_data*}
