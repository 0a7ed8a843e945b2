# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7 (M5 has 19).
set clock_wire_layer M5
set cts_options {-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable}
set hold_margin 8

# ROUTING
set route_layer_adjustments {{M2 0.25} {M3 0.25} {M4 0.25} {M5 0.25} {M6 0.25} {M7 0.25}}
set route_bottom_layer M2
set route_top_layer M7
set antenna_diode ""
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set rcx_rules $platform/rcx_patterns.rules

