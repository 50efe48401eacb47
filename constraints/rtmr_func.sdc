# Functional mode holds scan shift off, so every clock gate follows its
# enable and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode releases each domain through its reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
