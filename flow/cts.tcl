# Clock trees, timing repair at the slow and fast corners, and detailed placement
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# Port buffers
# Every port that switches meets a buffer of its own at its pin. buffer_ports passes over inputs
# under case analysis, which get theirs from insert_buffer.
buffer_ports -inputs -outputs
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -regexp $loads {^(BUF|INV)}]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer
  }
}

# Repair may resize a port buffer but must never remove or bypass it, so the net between each
# port and its buffer is kept as it is through every later step
set kept 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "Port buffers: $kept port nets kept"
detailed_placement

# Clock wires are estimated on M5, where the trunks run, rather than at the platform's average
set_wire_rc -clock -layer M5
# A wire value ends the estimates that come from extraction rules, so a grade with fitted rules
# names them again
if {[info exists ::env(FLOW_PARASITICS)]} {
  use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}

# Trees
# Leaves aim at 50 ps at the slow corner, so that the clock pins stay under 60 ps at the typical
# one. The skew bound leaves 30 ps of the 80 ps limit to routing and repair. It also binds the
# macros: without it the builder puts them on a short tree of their own, about 170 ps ahead of
# the registers, and their inputs then need many hold cells.
set clock_buffer BUFx12f_ASAP7_75t_L
build_clock_trees $clock_buffer 50 50
report_cts -out_file $reports/cts.txt

# Balance of the two trees
# The register file's tree is short. Buffers at its root bring its mean arrival up to the core
# tree's at the slow corner, so that the paths between the two clocks need no hold cells.
set ::clock_tree_built 1
estimate_parasitics -placement
set lite_root [[$block findBTerm lite_clk] getNet]
set pin_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set pin_location [list [expr {[$pin_box xCenter] / double([$block getDbUnitsPerMicron])}] 1.0]
set core_mean [mean_clock_arrival core_clk slow]
set lite_mean [mean_clock_arrival lite_clk slow]
puts "Clock tree: mean arrival core_clk [format %.1f $core_mean], lite_clk [format %.1f $lite_mean] at the slow corner"
set padding 0
# At most twelve buffers, some 130 ps at the slow corner
while {$lite_mean < $core_mean - 10 && $padding < 12} {
  insert_buffer -net [$lite_root getName] -buffer_cell $clock_buffer -location $pin_location \
    -buffer_name lite_clk_balance -net_name lite_clk_balance
  incr padding
  estimate_parasitics -placement
  set lite_mean [mean_clock_arrival lite_clk slow]
}
puts "Clock tree: $padding buffers at the lite_clk root, mean arrival now [format %.1f $lite_mean]"
detailed_placement

# Constraints again with the tree built, so that the port budgets count from its mean arrival
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair at both corners
# The hold margin covers the few picoseconds that flat timing of the whole chip reads worse.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.txt
  report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/skew_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_paths_$corner.txt
}
timing_summary $reports/timing.txt
set balance [open $reports/balance.txt w]
puts $balance "lite_clk_balance_buffers $padding"
close $balance
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cell_usage.txt

write_db $::env(FLOW_RESULTS)/cts.odb
write_def $::env(FLOW_RESULTS)/cts.def
