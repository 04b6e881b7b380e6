# Frame-counter ECO on a grade's release 2.0 hand-off database: the cells, nets and connections
# that eco/frame_changes.py found are added, the new cells are placed in free sites with every
# start cell locked, the changed nets are routed, the new paths are repaired and the rows filled
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_ECO_PROCS)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set_propagated_clock [all_clocks]
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_CHANGES)
set summary [open $reports/eco.txt w]

# Start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

run_and_undo {
  extract_for_timing
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts $summary [format "setup_wns_ps_before %.1f" $setup_before]
puts $summary [format "hold_wns_ps_before %.1f" $hold_before]

# The fillers give way to the new cells and come back once they are placed
remove_fillers
global_route -start_incremental

# New nets and cells
set dbu [$block getDbUnitsPerMicron]
foreach name $::eco_new_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $::eco_new_cells {
  lassign $entry name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  # The database keeps the brackets of the netlist's names escaped, as the start cells have them
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# Connections. Every net that gains or loses a pin is routed again.
set touched {}
foreach entry $::eco_disconnect {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
}
foreach entry $::eco_connect {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO connection $name/$pin to $net_name: no such cell or net"
  }
  [$inst findITerm $pin] connect $net
  dict set touched $net_name 1
}
global_connect

# Placement of the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set displacement 0.0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [lsearch -exact -inline -index 0 $::eco_new_cells [string map {\\[ [ \\] ]} [$inst getName]]] - - x0 y0
  set distance [expr {hypot($x / double($dbu) - $x0, $y / double($dbu) - $y0)}]
  set displacement [expr {max($displacement, $distance)}]
}
puts $summary [format "new_cell_displacement_um_max %.1f" $displacement]

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Repair. Start cells and start nets are kept as they are, so only new cells change size and only
# new nets gain buffers. The new nets are repaired for slew, load and setup on the global routes,
# where their logic may still be written anew, and for setup and hold on the routed wires, hold to
# the flow's margin of 10 ps.
set kept_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts $summary "kept_cells $kept_cells"
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_new_logic [expr {max(0.0, $setup_before)}]
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.txt
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Detailed routing of what has no wires
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# The own goal holds every mode's worst setup slack within 2 ps of the start design's, so the new
# paths are repaired to the start design's worst setup slack, not to 0
set setup_margin [expr {max(0.0, $setup_before)}]
puts $summary [format "setup_margin_ps %.1f" $setup_margin]

# Rerouted clock nets move the clock of some start registers by a few picoseconds. A start
# register whose hold slack falls under the flow's margin has its data net opened to repair, and
# buffers then go on that net alone. Each round of repair reroutes, so the search is repeated.
set hold_margin 10.0
set opened {}
for {set round 1} {$round <= 3} {incr round} {
  set found {}
  run_and_undo {
    extract_for_timing
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000] {
      set iterm [$block findITerm [get_full_name [$path_end pin]]]
      if {$iterm ne "NULL" && [dict exists $start_cells [[$iterm getInst] getName]] && [$iterm getNet] ne "NULL"} {
        lappend found [[$iterm getNet] getName]
      }
    }
  }
  set found [lsort -unique $found]
  puts $summary "round_${round}_start_nets_opened_for_hold [llength $found]"
  if {$round > 1 && [llength $found] == 0} {
    break
  }
  foreach name $found {
    [$block findNet $name] setDoNotTouch 0
  }
  lappend opened {*}$found
  repair_new_paths $setup_margin $hold_margin $reports/eco_route_drc.rpt
}
puts $summary "start_nets_opened_for_hold [llength [lsort -unique $opened]]"

# A net that the rounds left with a loop in its wire is routed again
set looped [wiring_fault_nets $reports/wiring_eco.txt]
puts $summary "nets_routed_again_for_loops [llength $looped]"
if {[llength $looped] > 0} {
  foreach name $looped {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}

# Fill
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FLOW_FILLERS)
global_connect

# What changed. Fillers are counted apart: they give way and are placed again by position.
set changes {added 0 removed 0 resized 0 moved 0 fillers_removed 0 fillers_added 0 fillers_changed 0}
set end_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set filler [string match FILLER* [lindex $state 0]]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    dict incr changes [expr {$filler ? "fillers_added" : "added"}]
  } elseif {[dict get $start_cells $name] ne $state} {
    if {$filler} {
      dict incr changes fillers_changed
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
      dict incr changes resized
    } else {
      dict incr changes moved
    }
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict incr changes [expr {[string match FILLER* [lindex $state 0]] ? "fillers_removed" : "removed"}]
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || ![dict exists $start_nets [$net getName]]} {
    incr rerouted
  }
}
dict for {key count} $changes {
  puts $summary "[expr {[string match fillers* $key] ? $key : "cells_$key"}] $count"
}
puts $summary "nets_touched_or_new $rerouted"
close $summary

set stem final
source $::env(FLOW_SCRIPTS)/finish_steps.tcl
