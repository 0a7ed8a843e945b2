set port_driver BUFx4_ASAP7_75t_R
set port_driver_pin Y
set port_load 4.0
set setup_uncertainty 30
set hold_uncertainty 10
set shift_period 10000
