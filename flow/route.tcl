# Global and detailed routing, repair on routed wires, antenna check and fill
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules

proc elapsed {start} { expr {([clock milliseconds] - $start) / 1000.0} }
set times [open $reports/times.txt w]

# Global route. Without -allow_congestion it stops the flow on any overflow that it leaves.
# Over the macros M6 is the one horizontal layer left, and the macros' west edges carry 400 pins
# each, so the upper layers keep most of their capacity and M2 gives up the most to the cell pins.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.05
set start [clock milliseconds]
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts $times "global_route_s [elapsed $start]"
report_wire_length -summary -global_route > $reports/global_route_wire_length.txt

# Repair on the global routes at both corners
estimate_parasitics -global_routing
set start [clock milliseconds]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
puts $times "global_route_repair_s [elapsed $start]"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_slack.txt
report_worst_slack -min -digits 1 >> $reports/global_route_slack.txt

# Detailed route
set start [clock milliseconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts $times "detailed_route_s [elapsed $start]"

# Repair on extracted wires, routed again each round
set start [clock milliseconds]
repair_on_routed_wires 0 5 $reports/route_drc.rpt
puts $times "repair_routed_timing_s [elapsed $start]"

# Antennas: the kit states no rules, so this must find nothing
set antenna_count [check_antennas -report_file $reports/antenna.txt]
puts $times "antenna_violations $antenna_count"

# Fill every row, with fillers of both thresholds. The kit's filler cells hold only the supply
# rails, so they go in after routing.
filler_placement $::env(FLOW_FILLERS)
global_connect
check_placement -verbose -report_file_name $reports/check_placement_filled.txt

# Routing faults, counted afresh on the filled design
count_routing_faults $reports/drc.rpt
lassign [routing_markers $reports/drc.rpt] violations notch_markers
puts $times "drc_violations $violations"
puts $times "notch_pin_markers $notch_markers"
close $times
report_wire_length -summary -detailed_route > $reports/wire_length.txt

# The routed design is written before any extraction, which would drop the router's patches
write_db $::env(FLOW_RESULTS)/route.odb
write_def $::env(FLOW_RESULTS)/route.def

# Timing on extracted wires
extract_for_timing
timing_summary $reports/timing.txt
if {$violations > 0} {
  error "$violations routing violations remain, see drc.rpt"
}
