set kit sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
set synth_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set flop_lib [lindex $synth_libs 0]
set slow_libs $synth_libs
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set rc_script $platform/setRC.tcl
set quiet_messages {}

# SYNTHESIS
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set synth_period_ps 6024
set abc_driver sg13g2_buf_4
set abc_load 6.0
# ABC's buffer cells (name pattern, input, output), taken out after mapping
set abc_buffer {sg13g2_buf_* A X}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# Loads that one tie cell serves, within a square of this size (um); the cells' fanout limit is 8
set tie_loads 8
set tie_reach 40
set clock_gate_map clock_gate_sg13g2.v

# FLOORPLAN
# The outline follows from the routed cell area: 718,392 um2 after the clock tree, repair and the ECO of the
# second routed run (runs, First sign-off on hsc_sg13g2), which read 58.7% in a core sized for 710,000.
# The estimate adds 2.3% for the repair that placement changes bring, so the routed block lands near 57%.
set cell_area_estimate 735000
set target_utilization 0.58
set aspect_width 1.2
set core_margin {10.08 11.34}
set site CoreSite
set track_file [file dirname [info script]]/tracks_sg13g2.tcl
set tap_cell ""
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# POWER GRID
set supply_volts 1.2
set grid_rails {Metal1}
set rail_width 0.44
set grid_straps {{TopMetal1 2.2 37.8 9.45} {Metal5 2.2 37.8 9.45}}
set grid_pin_layer TopMetal1
set grid_connects {{Metal1 TopMetal1} {Metal5 TopMetal1}}
set grid_layer_rc {}

# PLACEMENT
# Global placement's target density. At 0.64 the cells before repair (47% of the core) took about three
# quarters of it in two clusters, the repairs, the tree and the ECO then filled those to about 0.79 while the
# rim stayed empty (fifth run, runs/pictures/hsc_sg13g2_routed.png), and the detailed route lost 1.06 ns of
# setup against the global route (runs, Closure of hsc_sg13g2). At 0.56 the same cells take about 85% of it.
set place_density 0.56
# Timing-driven placement's repairs stay virtual: they weight the nets but are not kept. Kept, its second
# repair replaced 3,562 buffers by 10,181 at an overflow of 0.19 (+65,457 um2), and the placed block came to
# 10,577 repair buffers (94,904 um2) with a worst slack of -0.141 ns after placement (release run at
# 3fcb080, logs/place.log and reports/place_summary.txt); the routed block then filled 59.1% of the core
# against the specification's 58%. Unkept, repair_design and repair_timing after placement add what the
# fanout limit and the timing need.
set place_options {-keep_resize_below_overflow 0}
set setup_margin 0
# Placement estimates read long nets short of the slow corner's extraction: 1.09 below 0.005 pF, 1.16 to
# 0.02 pF, 1.24 to 0.05 pF and 1.28 above (scripts/probes/wire_caps.tcl, ECO of the sixth run). The repairs
# before routing and in the ECO scale the slow corner's estimates to match.
set slow_wire_scale 1.25
# The cells' slew limit of 2.51 ns lets a single-strength gate drive a long net. After run A's ECO the worst
# paths ended in such gates (sg13g2_nand3_1 into 0.171 pF at 2.34 ns, sg13g2_o21ai_1 into 0.104 pF at
# 1.57 ns), so every repair_design holds slews to half the limit.
set repair_design_options {-slew_margin 50}
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_pins {SCD SCE}
set scan_outputs {Q Q_N}
set scan_chains {clk 7 ring_clk 1}
set scan_out_buffer {sg13g2_buf_2 A X}
