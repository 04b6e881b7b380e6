# Checks, database, DEF, netlists, parasitics and timing reports of a routed design, written
# under the name in $stem. The final stage and the ECO stage both end with these steps.
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set_propagated_clock [all_clocks]
set failures {}

# Placement, routing, antennas and the supply grid
check_placement -verbose -report_file_name $reports/check_placement.txt
if {[file exists $reports/check_placement.txt] && [file size $reports/check_placement.txt] > 0} {
  lappend failures "placement, see check_placement.txt"
}
drt::check_drc -output_file $reports/drc.rpt
lassign [routing_markers $reports/drc.rpt] markers notch_markers
if {$markers > 0} {
  lappend failures "$markers routing markers, see drc.rpt"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  lappend failures "$wiring_faults wiring faults"
}
set antenna_count [check_antennas -report_file $reports/antenna.txt]
if {$antenna_count > 0} {
  lappend failures "$antenna_count antenna violations"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} message]} {
    lappend failures "grid $net: $message"
  }
}

# The database and the DEF come before extraction, which would drop the router's patches
write_db $results/$stem.odb
write_def $results/$stem.def

# Netlists: one for simulation and equivalence without taps and fillers, one with every cell and
# the supply pins
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $::env(FLOW_FILLERS)] \
  $results/$stem.v
write_verilog -include_pwr_gnd $results/${stem}_physical.v

# Parasitics. The kit has one set of extraction rules, so one SPEF serves every corner.
# A grade with fitted extraction rules extracts with the rules that its stages named.
if {[info exists ::env(FLOW_PARASITICS)]} {
  extract_parasitics
} else {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}
write_spef $results/$stem.spef
read_spef $results/$stem.spef

# Timing at both corners
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_paths_$corner.txt
}
timing_summary $reports/timing.txt
set summary [open $reports/checks.txt w]
puts $summary "routing_markers $markers"
puts $summary "notch_pin_markers $notch_markers"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_violations $antenna_count"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_wire_length -summary -detailed_route > $reports/wire_length.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cell_usage.txt

if {[llength $failures] > 0} {
  error "final checks failed: [join $failures {; }]"
}
