# Repair, timing repair and detailed placement, with ideal clocks ahead of the clock tree
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# Slew, load and fanout, which also gives test_scan_en its buffer tree
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The scan enable reaches every flop, so it must not stay one net
set scan_enable [[$block findBTerm test_scan_en] getNet]
set scan_loads [llength [$scan_enable getITerms]]
puts "Placement: test_scan_en drives $scan_loads pins after repair"
if {$scan_loads > 64} {
  error "test_scan_en still drives $scan_loads pins: no buffer tree"
}

# Setup at the slow corner
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/check_placement.txt

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -digits 1 > $reports/tns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/setup_ends.txt
# Setup misses by start point. The flow constraints time the test pins at the core clock, though
# they change only in scan shift, so their paths are counted apart from the functional ones.
set misses [dict create functional {0 0 0} test_pins {0 0 0}]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set kind [expr {[string match test_* [get_full_name [$path startpoint]]] ? "test_pins" : "functional"}]
  set slack [sta::time_sta_ui [$path slack]]
  lassign [dict get $misses $kind] count total worst
  dict set misses $kind [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}
set summary [open $reports/setup_misses.txt w]
dict for {kind figures} $misses {
  lassign $figures count total worst
  puts $summary [format "%-10s endpoints %6d  tns %10.1f  worst %7.1f" $kind $count $total $worst]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cell_usage.txt

write_db $::env(FLOW_RESULTS)/place.odb
write_def $::env(FLOW_RESULTS)/place.def
write_verilog $::env(FLOW_RESULTS)/place.v
