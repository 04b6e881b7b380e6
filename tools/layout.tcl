# Steps of the layout that the router runs with commands or options of its own. The flow scripts
# call these procedures, so that another router needs only its own version of this file.

# Extraction rules for the repair and timing steps on routed wires
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Parasitics of the routed wires, handed straight to the timer
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Setup and hold repair on extracted wires, routing again after each round
proc repair_on_routed_wires {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -output_drc $drc_report]
}

# Routing faults of a routed design, counted without routing
proc count_routing_faults {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Clock trees with bounds on leaf slew and skew, in ps
proc build_clock_trees {buffer max_slew max_skew} {
  clock_tree_synthesis -buf_list $buffer -max_slew $max_slew -max_skew $max_skew
}

# Runs a script in the caller's scope and then takes back every change that it made to the design,
# wires included, and returns the script's result
proc run_and_undo {script} {
  begin_trial
  set failed [catch {uplevel 1 $script} result options]
  end_trial -undo
  return -options $options $result
}
