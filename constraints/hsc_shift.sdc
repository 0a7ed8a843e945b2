# SHIFT MODE
# every scan flop loads from its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# test-only muxing is on for the whole test session
set_case_analysis 1 [get_ports test_mode]
