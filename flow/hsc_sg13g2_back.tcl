# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
set clock_wire_layer ""
set cts_options {-buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_enable
                 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100}
set hold_margin 0.04

# ROUTING
# Metal2 carries the pin access and crowds first, so it gets the largest reduction.
set route_layer_adjustments {{Metal2 0.65} {Metal3 0.5} {Metal4 0.15} {Metal5 0.15}}
set antenna_diode sg13g2_antennanp
# Decap cells break M1.b beside some cells, so only plain fill is used.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set rcx_rules $platform/rcx_patterns.rules

