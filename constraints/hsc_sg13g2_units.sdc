set port_driver sg13g2_buf_4
set port_driver_pin X
set port_load 0.020
set setup_uncertainty 0.180
set hold_uncertainty 0.050
set shift_period 40.0
