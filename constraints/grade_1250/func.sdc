# Functional mode, 1.25 GHz grade
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints clocks.sdc]

# Scan shift is off, so every scan flop takes its functional input, the clock
# gates follow their enables and the macros serve the line buffer.
set_case_analysis 0 [get_ports test_scan_en]
# The reset synchronizers are in use and not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST is idle and the pixel engine runs.
set_case_analysis 0 [get_ports test_mbist_en]

source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
