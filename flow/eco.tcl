# ECO on a routed design: the edits of the scripts named in FLOW_ECO_EDITS, then repair of what the
# routed design still misses, routing of what changed, and the final steps
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set_propagated_clock [all_clocks]
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set summary [open $reports/eco.txt w]

# Cells with their masters and places, to tell later what the ECO changed
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

# Edits
# An edit script may add nets whose wires it has destroyed to ::eco_nets, and may set
# ::eco_repair to 0 where the ECO must leave every cell as it is.
set ::eco_nets {}
set ::eco_repair 1
set edits [expr {[info exists ::env(FLOW_ECO_EDITS)] ? $::env(FLOW_ECO_EDITS) : {}}]
if {[llength $edits] > 0} {
  global_route -start_incremental
  foreach edit $edits {
    puts "ECO: edit [file tail $edit]"
    source $edit
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
}

# Ports without their buffer
# Every port that switches must meet a buffer of its own at its pin. The cause of a miss is mended
# in the flow; this finds what a repair still bypassed, and puts the buffer back.
set unbuffered {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] > 0 && ([llength $loads] > 1 || ![regexp {^(BUF|INV)} [lindex $loads 0]])} {
    lappend unbuffered $net
  }
}
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $drivers] > 0 && ([llength [$net getITerms]] > 1 || ![regexp {^(BUF|INV)} [lindex $drivers 0]])} {
    lappend unbuffered $net
  }
}
puts $summary "unbuffered_ports [llength $unbuffered]"
if {[llength $unbuffered] > 0 && !$::eco_repair} {
  error "ports without a buffer, which this ECO may not mend: [lmap net $unbuffered { $net getName }]"
}

# Timing on the routed wires, at both corners. The look is taken back, so that a design that needs
# nothing leaves this stage as it came.
run_and_undo {
  extract_for_timing
  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts $summary [format "setup_wns_ps_before %.1f" $setup_worst]
puts $summary [format "hold_wns_ps_before %.1f" $hold_worst]

# Repair
# The margins are those of the routed repair in the route stage, so the ECO repairs only what
# that left.
set hold_margin 5
set needs_repair [expr {[llength $unbuffered] > 0 || $setup_worst < 0 || $hold_worst < $hold_margin}]
if {$needs_repair && $::eco_repair} {
  remove_fillers
  foreach net $unbuffered {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_L -buffer_name eco_port_buffer -net_name eco_port_buffer
    $net setDoNotTouch 1
  }

  # New cells take free sites; every cell of the routed design stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  repair_on_routed_wires 0 $hold_margin $reports/eco_route_drc.rpt

  # Fill again, then route what the edits and repair left without wires
  filler_placement $::env(FLOW_FILLERS)
  global_connect
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts $summary "nets_without_wires [llength $::eco_nets] from edits, $open_nets in all"
if {$open_nets > 0} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}

# What changed
set after [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
close $summary

set stem $::env(FLOW_ECO_STEM)
source [file join [file dirname [info script]] finish_steps.tcl]
