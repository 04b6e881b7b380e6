# Fix ECO on a grade's release 2.1 database: the cells that eco/fixes_changes.py found dead are
# removed, the new cone cells are added in free sites with every start cell locked, the changed
# nets are routed, the new paths are repaired and the rows filled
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
source $::env(ECO_GUARDED_NETS)
set summary [open $reports/eco.txt w]

# Guarded nets
# The worst scan shift paths run through the register file's channel, and in release 2.1 a new
# wire on a track beside one of their nets slowed it by up to 14 ps by coupling. Their wiring is
# held fixed, new cells keep off them, and a new wire within two tracks of one is routed again
# with its old place on that stretch blocked, until none is left there. The routing blockages go
# once the ECO is routed.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

proc in_guard_box {box boxes} {
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Stretches of other nets' wires beside a guarded net's wire on the same layer, each as
# {net layer x0 y0 x1 y1 segment}, the stretch clipped to the length that the two wires share. A
# wire that lay there in the start design stands in the start list, by its segment, and is left out.
proc wires_beside_guarded {tracks min_length start} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set guarded {}
  set areas {}
  set widest 0
  foreach name $::eco_guarded_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "guarded net $name is not in the database, or has no wire"
    }
    foreach segment [wire_segments $net] {
      set layer_name [lindex $segment 0]
      dict lappend guarded $layer_name [lrange $segment 1 end]
      set widest [expr {max($widest, ($tracks + 0.5) * [[$tech findLayer $layer_name] getPitch])}]
    }
  }
  foreach name $::eco_guarded_nets {
    set box [[[$block findNet $name] getWire] getBBox]
    lappend areas [list [expr {[$box xMin] - $widest}] [expr {[$box yMin] - $widest}] \
      [expr {[$box xMax] + $widest}] [expr {[$box yMax] + $widest}]]
  }
  set found {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL" || $name in $::eco_guarded_nets || ![in_guard_box [$wire getBBox] $areas]} {
      continue
    }
    foreach segment [wire_segments $net] {
      if {[dict exists $start "$name $segment"]} {
        continue
      }
      lassign $segment layer_name ax0 ay0 ax1 ay1
      if {![dict exists $guarded $layer_name]} {
        continue
      }
      set reach [expr {($tracks + 0.5) * [[$tech findLayer $layer_name] getPitch]}]
      set across [expr {$ax1 - $ax0 >= $ay1 - $ay0}]
      foreach box [dict get $guarded $layer_name] {
        lassign $box gx0 gy0 gx1 gy1
        if {$across != ($gx1 - $gx0 >= $gy1 - $gy0)} {
          continue
        }
        if {$across} {
          set distance [expr {abs($ay0 + $ay1 - $gy0 - $gy1) / 2.0}]
          set low [expr {max($ax0, $gx0)}]
          set high [expr {min($ax1, $gx1)}]
          set stretch [list $low $ay0 $high $ay1]
        } else {
          set distance [expr {abs($ax0 + $ax1 - $gx0 - $gx1) / 2.0}]
          set low [expr {max($ay0, $gy0)}]
          set high [expr {min($ay1, $gy1)}]
          set stretch [list $ax0 $low $ax1 $high]
        }
        if {$distance < $reach && $high - $low >= $min_length} {
          lappend found [list $name $layer_name {*}$stretch $segment]
        }
      }
    }
  }
  return $found
}

proc keep_off_guarded_nets {label summary drc_report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set min_length [expr {[$block getDbUnitsPerMicron] / 2}]
  for {set round 1} {$round <= 6} {incr round} {
    set found [wires_beside_guarded 2 $min_length $::guard_start_neighbours]
    set nets [lsort -unique [lmap entry $found { lindex $entry 0 }]]
    puts $summary "guard_${label}_round_${round}_nets [llength $nets] stretches [llength $found]"
    if {[llength $found] == 0} {
      return
    }
    foreach entry $found {
      lassign $entry - layer_name x0 y0 x1 y1
      lappend ::guard_blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
    }
    foreach name $nets {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
  puts $summary "guard_${label}_left [llength [wires_beside_guarded 2 $min_length $::guard_start_neighbours]]"
}

# Start state. The wires that lay beside the guarded nets in the start design may stay there.
set guard_start_neighbours {}
foreach entry [wires_beside_guarded 2 [expr {[$block getDbUnitsPerMicron] / 2}] {}] {
  dict set guard_start_neighbours "[lindex $entry 0] [lindex $entry end]" 1
}
puts $summary "guarded_nets [llength $::eco_guarded_nets] start_wires_beside_them [dict size $guard_start_neighbours]"
# Release 2.1's ECO left its start cells and nets marked untouchable. The marks go, and the repair
# below sets them again on this ECO's start design.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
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

# Guard boxes: the rows under the guarded nets' M2 wires, with a margin of two M2 tracks, and
# 0.5 um on each side of their cells. Their wiring is held fixed through the ECO, so a new cell
# under one of their wires, or beside one of their cells, could find no free track for its pins.
set guard_boxes {}
set margin [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
foreach name $::eco_guarded_nets {
  set net [$block findNet $name]
  foreach segment [wire_segments $net] {
    lassign $segment layer_name x0 y0 x1 y1
    if {$layer_name eq "M2"} {
      lappend guard_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend guard_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + 1}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]]
  }
}

# The fillers give way to the new cells and come back once they are placed, but those in the guard
# boxes stay, locked with the start cells, so that no new cell goes there
set kept_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    if {[in_guard_box [$inst getBBox] $guard_boxes]} {
      incr kept_fillers
    } else {
      odb::dbInst_destroy $inst
    }
  }
}
puts $summary "guard_boxes [llength $guard_boxes] fillers_kept $kept_fillers"
global_route -start_incremental

# Names of the netlist, with the brackets escaped as the database keeps them
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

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
  set inst [odb::dbInst_create $block $master $name]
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
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
}

# Removed cells: their nets lose a pin, and a net left with no pin at all goes
set removed_cells 0
foreach name $::eco_remove_cells {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}
puts $summary "cells_removed_by_the_ECO $removed_cells"

foreach entry $::eco_connect {
  lassign $entry name pin net_name
  set net [find_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}
set empty_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr empty_nets
  }
}
puts $summary "nets_left_empty_and_removed $empty_nets"
global_connect

# The router rips up and routes again a start net that a new wire crowds, as it did to two guarded
# nets of the 1.25 GHz grade. It leaves a net with fixed wiring as it is.
set guard_wire_types {}
foreach name $::eco_guarded_nets {
  set net [$block findNet $name]
  dict set guard_wire_types $name [$net getWireType]
  $net setWireType FIXED
}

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
set in_guard 0
foreach inst $new_cells {
  incr in_guard [in_guard_box [$inst getBBox] $guard_boxes]
}
puts $summary "new_cells_in_guard_boxes $in_guard"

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

# New wires kept off the guarded nets
set guard_blockages {}
set start_obstructions [llength [$block getObstructions]]
keep_off_guarded_nets route $summary $reports/eco_route_drc.rpt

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

# The repair rounds routed buffers and start nets anew, so the guarded nets are looked at again
# before their blockages go
keep_off_guarded_nets repair $summary $reports/eco_route_drc.rpt
puts $summary "guard_blockages [llength $guard_blockages]"
foreach blockage $guard_blockages {
  odb::dbObstruction_destroy $blockage
}
dict for {name type} $guard_wire_types {
  [$block findNet $name] setWireType $type
}
if {[llength [$block getObstructions]] != $start_obstructions} {
  error "the guard blockages were not all removed"
}

# Fill
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FLOW_FILLERS)
global_connect

# Reused flops take the names of the registers that they now hold
set renamed_cells 0
foreach entry $::eco_rename {
  lassign $entry old_name new_name
  set inst [find_inst $old_name]
  set start_name [$inst getName]
  $inst rename [string map {[ \\[ ] \\]} $new_name]
  dict set start_cells [$inst getName] [dict get $start_cells $start_name]
  dict unset start_cells $start_name
  incr renamed_cells
}
puts $summary "cells_renamed $renamed_cells"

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
