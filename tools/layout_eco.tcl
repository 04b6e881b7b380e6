# Repair of an ECO's new paths on routed wires, with the router's own command. The router prices
# area against period, and at its default it stopped short on the few new nets of the frame
# counters, so period is priced higher: the new cells are few and the rows have room. Synthesis
# built the new counters' carry terms as chains, so the repair may also write their logic anew.
# Setup repair of the new paths on the global routes, where the repair may still write logic anew
proc repair_new_logic {setup_margin} {
  set_opt_config -area_per_period 30 -effort high -keep_cones 0
  repair_timing -setup -setup_margin $setup_margin
}

proc repair_new_paths {setup_margin hold_margin drc_report} {
  set_opt_config -area_per_period 30 -effort high -keep_cones 0
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -output_drc $drc_report]
}

# Wiring faults (loops) that a route left, by net, from the router's own check
proc wiring_fault_nets {report} {
  tee -file $report {check_wiring}
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Loop (\S+) } $line -> net]} {
      lappend nets $net
    }
  }
  close $channel
  lsort -unique $nets
}
