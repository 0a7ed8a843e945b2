source [file dirname [info script]]/open.tcl
source $flow_dir/$::env(LEVEL)_back.tcl
read_db $build/route.odb

# EXTRACTION
# The kit's rules are nominal, so the slow and fast corners scale their capacitance as sign-off does.
# Each adjust_rc scales the extracted values, not the last adjustment.
set corner_scale [dict get {asap7 {slow 1.0 fast 1.0} sg13g2 {slow 1.12 fast 0.88}} $kit]
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
dict for {corner scale} $corner_scale {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/route_$corner.spef
}
