# Memory BIST at speed, 1.25 GHz grade
set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints clocks.sdc]

# The BIST controller owns the macros and the pixel engine is held.
set_case_analysis 1 [get_ports test_mbist_en]
# The March run uses functional clocking, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Nothing shifts during the March run, so every scan flop takes its functional
# input, the clock gates follow their enables and the macros are enabled.
set_case_analysis 0 [get_ports test_scan_en]

source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
