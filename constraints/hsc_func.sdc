# FUNCTIONAL MODE
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test-only muxing is off in functional operation
set_case_analysis 0 [get_ports test_mode]
