# Spare cells on a grade's release 2.1 ECO database: groups of spare gates, flops and ties on a
# staggered grid over every region that holds logic, placed in free sites with every start cell
# locked and every start wire fixed, tied low on M2 and M3, and the flops hung on clock leaves
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set_propagated_clock [all_clocks]
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set summary [open $reports/spares.txt w]

# Guarded paths of every mode
set guarded_nets {}
set guarded_clock_nets {}
set guarded_registers {}
set port_registers {}
# The distance of clock wire that each register allows, from its slacks. In the trials a group's
# wire slowed its leaf by up to 0.23 ps a micron at FF, so 0.25 ps a micron is taken at FF and 0.35
# at SS, and the register keeps the hold goal of 9 ps and the setup goal of 2 ps under the mode's
# worst, each with 2 ps to spare.
set ps_per_um {fast 0.25 slow 0.35}
set register_reach {}
set register_stub_reach {}
foreach file $::env(SPARE_GUARDED) {
  source $file
  set rate [dict get $ps_per_um $::spare_corner]
  foreach {name delay slack} $::spare_register_slacks {
    if {$delay eq "min"} {
      set reach [expr {($slack - 11.0) / $rate}]
      set stub_reach [expr {($slack - 10.0) / $rate}]
    } else {
      set reach [expr {($slack - [dict get $::spare_worst_slacks max]) / $rate}]
      set stub_reach [expr {($slack - [dict get $::spare_worst_slacks max] + 1.0) / $rate}]
    }
    if {![dict exists $register_reach $name] || [dict get $register_reach $name] > $reach} {
      dict set register_reach $name $reach
    }
    if {![dict exists $register_stub_reach $name] || [dict get $register_stub_reach $name] > $stub_reach} {
      dict set register_stub_reach $name $stub_reach
    }
  }
  foreach name $::spare_guarded_nets {
    dict set guarded_nets $name 1
  }
  foreach name $::spare_guarded_clock_nets {
    dict set guarded_clock_nets $name 1
  }
  foreach name $::spare_guarded_registers {
    dict set guarded_registers $name 1
  }
  foreach name $::spare_port_registers {
    dict set port_registers $name 1
  }
}
set ::eco_guarded_nets [lsort [concat [dict keys $guarded_nets] [dict keys $guarded_clock_nets]]]
puts $summary "guarded_nets [dict size $guarded_nets] guarded_clock_nets [dict size $guarded_clock_nets]\
  guarded_registers [dict size $guarded_registers]"

# Wire shapes of a net, as {layer x0 y0 x1 y1}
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

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Boxes in buckets of 4 um, and the test of a box against them
proc box_index {boxes} {
  set size [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {int(floor($x0 / double($size)))}]} {$bx <= $x1 / $size} {incr bx} {
      for {set by [expr {int(floor($y0 / double($size)))}]} {$by <= $y1 / $size} {incr by} {
        dict lappend index "$bx $by" $box
      }
    }
  }
  return [list $size $index]
}

proc overlaps_indexed {x0 y0 x1 y1 indexed} {
  lassign $indexed size index
  for {set bx [expr {int(floor($x0 / double($size)))}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {int(floor($y0 / double($size)))}]} {$by <= $y1 / $size} {incr by} {
      if {[dict exists $index "$bx $by"] && [overlaps_any $x0 $y0 $x1 $y1 [dict get $index "$bx $by"]]} {
        return 1
      }
    }
  }
  return 0
}

# The guarded nets' wire segments by layer, in buckets of 4 um, so that a wire is compared only with
# the guarded wires near it. Their wiring is fixed through the stage, so the index is made once.
proc guard_index {} {
  set block [ord::get_db_block]
  set size [expr {4 * [$block getDbUnitsPerMicron]}]
  set index {}
  foreach name $::eco_guarded_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "guarded net $name is not in the database, or has no wire"
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer_name x0 y0 x1 y1
      for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
        for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
          dict lappend index "$layer_name $bx $by" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return [list $size $index]
}

# Stretches of other nets' wires within a number of tracks of a guarded net's wire on the same
# layer and in the same direction, each as {net layer x0 y0 x1 y1 segment}, for the nets in
# ::guard_candidates. A wire that lay there in the start design stands in the start list, by its
# segment, and is left out.
proc wires_beside_guarded {tracks min_length start} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $::guard_index size index
  set found {}
  foreach net $::guard_candidates {
    set name [$net getName]
    if {$name in $::eco_guarded_nets} {
      continue
    }
    foreach segment [wire_segments $net] {
      if {[dict exists $start "$name $segment"]} {
        continue
      }
      lassign $segment layer_name ax0 ay0 ax1 ay1
      set reach [expr {($tracks + 0.5) * [[$tech findLayer $layer_name] getPitch]}]
      set across [expr {$ax1 - $ax0 >= $ay1 - $ay0}]
      set near {}
      for {set bx [expr {int(($ax0 - $reach) / $size)}]} {$bx <= ($ax1 + $reach) / $size} {incr bx} {
        for {set by [expr {int(($ay0 - $reach) / $size)}]} {$by <= ($ay1 + $reach) / $size} {incr by} {
          if {[dict exists $index "$layer_name $bx $by"]} {
            foreach box [dict get $index "$layer_name $bx $by"] {
              dict set near $box 1
            }
          }
        }
      }
      foreach box [dict keys $near] {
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

# A new wire within two tracks of a guarded net is routed again with that stretch blocked, until
# none is left there
proc keep_off_guarded_nets {summary drc_report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set min_length [expr {[$block getDbUnitsPerMicron] / 2}]
  for {set round 1} {$round <= 10} {incr round} {
    set found [wires_beside_guarded 2 $min_length $::guard_start_neighbours]
    set nets [lsort -unique [lmap entry $found { lindex $entry 0 }]]
    puts $summary "guard_round_${round}_nets [llength $nets] stretches [llength $found]"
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
  set left [wires_beside_guarded 2 $min_length $::guard_start_neighbours]
  puts $summary "guard_left [llength $left] [lsort -unique [lmap entry $left { lindex $entry 0 }]]"
  if {[llength $left] > 0} {
    error "[llength $left] new wires stay beside guarded nets after ten rounds: [lrange $left 0 3]"
  }
}

# Spare cells that a routing report names, or that lie at one of its markers on a spare net, and
# the chosen leaves that it names, as net:NAME
proc spares_in_violations {report with_leaves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    foreach source $sources {
      if {[regexp {^inst:(spare_\S+)$} $source -> name]} {
        dict set found $name 1
      } elseif {$with_leaves && [regexp {^net:(\S+)$} $source -> net_name] && [dict exists $::chosen_leaves $net_name]} {
        dict set found net:$net_name 1
      } elseif {[regexp {^net:(spare_g(\d+)_(low\d|clock))$} $source -> net_name group]} {
        set net [$block findNet $net_name]
        foreach iterm [$net getITerms] {
          set box [[$iterm getInst] getBBox]
          if {[$box xMin] < $x1 * $dbu + $dbu / 2 && [$box xMax] > $x0 * $dbu - $dbu / 2 &&
              [$box yMin] < $y1 * $dbu + $dbu / 2 && [$box yMax] > $y0 * $dbu - $dbu / 2} {
            dict set found [[$iterm getInst] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# A spare whose pins the router could not reach goes to the next free site of its group's window,
# and its nets are routed again, as is a leaf that the report names. Its old site stays taken, and
# the cell is made anew at the new site with its connections.
proc move_spares {names} {
  upvar group_rows group_rows spares spares site_width site_width row_height row_height window window
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    if {[string match net:* $name]} {
      dict set nets [string range $name 4 end] 1
      continue
    }
    set inst [$block findInst $name]
    regexp {^spare_g(\d+)_(\S+)$} $name -> group mnemonic
    # A clock buffer stands beside its leaf, away from its group's window, so only its nets are
    # routed again
    if {$mnemonic eq "clock0"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
      continue
    }
    lassign [dict get $spares $group point] - px py
    lassign [dict get $group_rows $group] rows clear_rows
    set master [$inst getMaster]
    set width [$master getWidth]

    # The site is checked against every cell in place, and a site that one takes is left out
    set placed 0
    for {set attempt 0} {$attempt < 40 && !$placed} {incr attempt} {
      set site [nearest_free_site $px $py $width $clear_rows]
      if {$site eq ""} {
        set site [nearest_free_site $px $py $width $rows]
      }
      if {$site eq ""} {
        error "$name: no other free site within the window"
      }
      lassign $site x y orient
      set taker [list $x [expr {$x + $width}]]
      set placed 1
      foreach other [$block getInsts] {
        set box [$other getBBox]
        if {$other ne $inst && [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $row_height &&
            [$box yMax] > $y} {
          set taker [list [$box xMin] [$box xMax]]
          set placed 0
          break
        }
      }
      foreach table {rows clear_rows} {
        set row [dict get [set $table] $y]
        lset row 2 end+1 $taker
        dict set $table $y $row
      }
    }
    if {!$placed} {
      error "$name: every free site of the window that was tried is taken"
    }
    dict set group_rows $group [list $rows $clear_rows]

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
        if {[$net getWire] ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
    }
    set kept {}
    foreach {pin net} $connections {
      dict set kept [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
      $net setDoNotTouch [dict get $kept [$net getName]]
    }
    dict set spares $group $mnemonic $inst
  }
  global_connect
  foreach name [dict keys $nets] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  return [dict size $nets]
}

# Rounds of moves and routes until no routing marker names a spare, a tie net or a chosen leaf
proc mend_spare_violations {label report summary with_leaves} {
  upvar group_rows group_rows spares spares site_width site_width row_height row_height window window
  for {set round 1} {$round <= 4} {incr round} {
    set moved [spares_in_violations $report $with_leaves]
    puts $summary "${label}_round_${round}_moved [llength $moved] [lrange $moved 0 5]"
    if {[llength $moved] == 0} {
      return
    }
    global_route -start_incremental
    move_spares $moved
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  set left [spares_in_violations $report $with_leaves]
  if {[llength $left] > 0} {
    error "routing markers still name [llength $left] spares or leaves after four rounds: [lrange $left 0 5]"
  }
}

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

# Flavour: the threshold voltage that most logic cells of the grade use
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts $summary "flavours $flavours chosen $flavour"

# The group's mix, ties first so that they take the sites nearest the point
set mix {
  tielo TIELOx1 2
  tiehi TIEHIx1 1
  inv INVx2 4
  buf BUFx2 2
  bufs BUFx4 1
  nand NAND2x1 2
  nor NOR2x1 2
  aoi AOI22x1 1
  oai OAI22x1 1
  xor XOR2x1 1
  flop SDFHx1 2
}

# Regions, from the core, the macros and the outline. The outline's one corner inside its bounding
# box is the notch's inner corner, where the upper leg begins.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_x0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set macro_y0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set macro_x1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set macro_y1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
set die [$block getDieArea]
set notch {}
foreach corner [[$block getDieAreaPolygon] getPoints] {
  lassign $corner x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch $corner
  }
}
if {$notch eq ""} {
  error "the outline has no corner inside its bounding box"
}
set leg_x0 [expr {[lindex $notch 0] + [$core xMin] - [$die xMin]}]
set leg_y0 [lindex $notch 1]
set regions [list \
  upper_leg [list $leg_x0 $leg_y0 [$core xMax] [$core yMax]] \
  line_buffer [list [$core xMin] $macro_y1 [$core xMax] $leg_y0] \
  south [list [$core xMin] [$core yMin] [$core xMax] $macro_y0] \
  east [list $macro_x1 $macro_y0 [$core xMax] $macro_y1]]
foreach {name box} $regions {
  puts $summary "region $name [lmap value $box { format %.2f [expr {$value / double($dbu)}] }]"
}

# Grid points: rows at most 20 um apart from one edge of the region to the other, points 40 um
# apart in a row, alternate rows offset by 20 um, and a point at a row's east end where the last
# one stands more than 20 um short of it. Every place of the region is then within 20 um Manhattan
# of a point, its edges too. A region narrower than 20 um takes a point in the middle of each row,
# and a point within 10 um of one already taken is left out, where two regions share an edge.
set row_pitch [expr {20 * $dbu}]
set point_pitch [expr {40 * $dbu}]
set points {}
proc add_point {region x y} {
  upvar points points
  foreach point $points {
    lassign $point - px py
    if {abs($px - $x) + abs($py - $y) < 10 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      return
    }
  }
  lappend points [list $region $x $y]
}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set intervals [expr {max(1, int(ceil(($y1 - $y0) / double($row_pitch))))}]
  for {set row 0} {$row <= $intervals} {incr row} {
    set y [expr {round($y0 + ($y1 - $y0) * $row / double($intervals))}]
    if {$x1 - $x0 < $row_pitch} {
      add_point $name [expr {($x0 + $x1) / 2}] $y
      continue
    }
    set x [expr {$x0 + ($row % 2 ? $row_pitch : 0)}]
    set last $x
    for {} {$x <= $x1} {incr x $point_pitch} {
      add_point $name $x $y
      set last $x
    }
    if {$x1 - $last > $row_pitch} {
      add_point $name $x1 $y
    }
  }
}

# Each macro's pin channel, between the macro's west edge and the next macro or the core's edge to
# its west, takes two points. The channels of a macro column run together from the south strip to
# the line buffer strip, whose edge rows stand at the column's two ends and serve the places near
# them, so the column's points stand evenly between 30 um from each end. With two macros a column
# they are 36 um apart, and a place in the channel is at most 18 um along it from a point.
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [$core xMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
      set west [expr {max($west, [$other_box xMax])}]
    }
  }
  dict lappend columns [expr {($west + [$box xMin]) / 2}] [list [$box yMin] [$box yMax]]
}
set end_gap [expr {30 * $dbu}]
foreach x [lsort -integer [dict keys $columns]] {
  set spans [dict get $columns $x]
  set y0 [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
  set y1 [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
  set count [expr {2 * [llength $spans]}]
  set gap [expr {($y1 - $y0 - 2 * $end_gap) / double($count - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list channel $x [expr {round($y0 + $end_gap + $index * $gap)}]]
  }
}
puts $summary "grid_points [llength $points]"

# The grid's points on the regions' edges overlap where regions meet. A grid point is left out where
# every logic cell nearest to it has another point within 20 um, or no farther than this one, so
# that every logic cell keeps its reach. The points that serve the fewest cells are looked at first,
# and the channels keep both their points.
set logic {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc nearest_point {x y points alive skip} {
  set best -1
  set best_distance inf
  foreach index $alive {
    if {$index == $skip} {
      continue
    }
    lassign [lindex $points $index] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set alive [lsearch -all $points *]
set served {}
set cell_reach {}
foreach cell $logic {
  lassign $cell x y
  lassign [nearest_point $x $y $points $alive -1] index distance
  dict lappend served $index [llength $cell_reach]
  lappend cell_reach $distance
}
set reach_limit [expr {20 * $dbu}]
set order [lsort -command {apply {{a b} {
    upvar #0 served served
    set count_a [expr {[dict exists $served $a] ? [llength [dict get $served $a]] : 0}]
    set count_b [expr {[dict exists $served $b] ? [llength [dict get $served $b]] : 0}]
    expr {$count_a - $count_b}
  }}} $alive]
foreach index $order {
  if {[lindex $points $index 0] eq "channel"} {
    continue
  }
  set moves {}
  set kept 0
  foreach cell [expr {[dict exists $served $index] ? [dict get $served $index] : {}}] {
    lassign [lindex $logic $cell] x y
    lassign [nearest_point $x $y $points $alive $index] other distance
    if {$distance > max($reach_limit, [lindex $cell_reach $cell])} {
      set kept 1
      break
    }
    lappend moves $cell $other $distance
  }
  if {$kept} {
    continue
  }
  set alive [lsearch -all -inline -not -exact $alive $index]
  foreach {cell other distance} $moves {
    dict lappend served $other $cell
    lset cell_reach $cell $distance
  }
  dict unset served $index
}
set points [lmap index $alive { lindex $points $index }]
puts $summary [format "logic_cells %d reach_to_a_point_um_max %.1f" [llength $logic] \
  [expr {[tcl::mathfunc::max {*}$cell_reach] / double($dbu)}]]

set per_region {}
foreach point $points {
  dict incr per_region [lindex $point 0]
}
puts $summary "groups [llength $points] $per_region"

# Guard boxes: the rows under the guarded nets' M2 wires, with a margin of three M2 tracks, and
# 0.5 um on each side of their cells
set guard_boxes {}
set margin [expr {3 * [[$tech findLayer M2] getPitch]}]
set reach [expr {$dbu / 2}]
foreach name [dict keys $guarded_nets] {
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
puts $summary "guard_boxes [llength $guard_boxes]"
set guard_index_boxes [box_index $guard_boxes]

# Free sites near the points. The window around each point is 12 um each way. A site is taken by a
# start cell, a filler in a guard box or a guard box, and fillers elsewhere give way.
set window [expr {12 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach point $points {
  lassign $point - x y
  lappend windows [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set window_index [box_index $windows]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps_indexed [$box xMin] [$box yMin] [$box xMax] [$box yMax] $window_index]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER" &&
      ![overlaps_indexed [$box xMin] [$box yMin] [$box xMax] [$box yMax] $guard_index_boxes]} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
# Start wires on M2 near the points. The flop and the XOR gate have pins and obstructions on M2, so
# they go where no start wire on M2 crosses them, and so do the other cells, whose pins are reached
# from M2, where the window has room. Where it has none, a cell takes the nearest free site, and
# the router's markers move it on if its pins cannot be reached there.
set m2_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$wire getBBox]
  if {![overlaps_indexed [$box xMin] [$box yMin] [$box xMax] [$box yMax] $window_index]} {
    continue
  }
  foreach segment [wire_segments $net] {
    lassign $segment layer_name x0 y0 x1 y1
    if {$layer_name eq "M2"} {
      lappend m2_wires [list $x0 $y0 $x1 $y1]
    }
  }
}
set m2_index [box_index $m2_wires]
puts $summary "start_m2_wires_near_points [llength $m2_wires]"

set row_orients {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $windows]} {
    dict set row_orients [$box yMin] [$row getOrient]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Boxes of an index that meet a box
proc boxes_near {x0 y0 x1 y1 indexed} {
  lassign $indexed size index
  set near {}
  for {set bx [expr {int(floor($x0 / double($size)))}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {int(floor($y0 / double($size)))}]} {$by <= $y1 / $size} {incr by} {
      if {[dict exists $index "$bx $by"]} {
        foreach box [dict get $index "$bx $by"] {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            dict set near $box 1
          }
        }
      }
    }
  }
  return [dict keys $near]
}

# The free site nearest a point for a cell of a width: {x y orient}. The rows of the point's window
# are given as a dict of row y to {orient spans blocked}, blocked holding the x ranges that start
# cells, kept fillers, guard boxes and spares already placed take.
proc nearest_free_site {px py width rows} {
  upvar site_width site_width row_height row_height window window
  set best {}
  set best_distance inf
  dict for {y row} $rows {
    lassign $row orient spans blocked
    set dy [expr {abs($y + $row_height / 2 - $py)}]
    if {$dy >= $best_distance} {
      continue
    }
    set blocked [lsort -integer -index 0 $blocked]
    foreach span $spans {
      lassign $span row_x0 row_x1
      set low [expr {max($row_x0, $px - $window)}]
      set high [expr {min($row_x1, $px + $window)}]
      set cursor $low
      foreach range [concat $blocked [list [list $high $high]]] {
        lassign $range blocked_x0 blocked_x1
        set free_end [expr {min($blocked_x0, $high)}]
        if {$free_end - $cursor >= $width} {
          set ideal [expr {max($cursor, min($px - $width / 2, $free_end - $width))}]
          set x [expr {$row_x0 + (($ideal - $row_x0) / $site_width) * $site_width}]
          if {$x < $cursor} {
            incr x $site_width
          }
          set distance [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$x + $width <= $free_end && $distance < $best_distance} {
            set best [list $x $y $orient]
            set best_distance $distance
          }
        }
        set cursor [expr {max($cursor, $blocked_x1)}]
        if {$cursor >= $high} {
          break
        }
      }
    }
  }
  return $best
}

# Fillers give way, except those in guard boxes, which stay locked with the start cells so that
# no spare goes there
set kept_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    if {[overlaps_indexed [$box xMin] [$box yMin] [$box xMax] [$box yMax] $guard_index_boxes]} {
      incr kept_fillers
    } else {
      odb::dbInst_destroy $inst
    }
  }
}
puts $summary "fillers_kept $kept_fillers"
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# The spare cells and their ties are routed in an incremental session on M2 and M3 alone, since
# M1 is no routing layer here and the ties stay within their group
set_routing_layers -signal M2-M3 -clock M4-M7
global_route -start_incremental

# The free site nearest a place for one cell, within 12 um, as nearest_free_site gives it. The rows
# and the cells in place there are read afresh, since the place can lie outside every group's window.
proc single_site {px py master} {
  upvar guard_index_boxes guard_index_boxes row_height row_height site_width site_width
  set block [ord::get_db_block]
  set window [expr {12 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {$px - $window}]
  set y0 [expr {$py - $window}]
  set x1 [expr {$px + $window}]
  set y1 [expr {$py + $window}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set y [$box yMin]
      if {![dict exists $rows $y]} {
        dict set rows $y [list [$row getOrient] {} {}]
      }
      set entry [dict get $rows $y]
      lset entry 1 end+1 [list [$box xMin] [$box xMax]]
      dict set rows $y $entry
    }
  }
  set blockers [boxes_near $x0 $y0 $x1 $y1 $guard_index_boxes]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {y entry} $rows {
    foreach box $blockers {
      lassign $box bx0 by0 bx1 by1
      if {$y < $by1 && $y + $row_height > $by0} {
        lset entry 2 end+1 [list $bx0 $bx1]
      }
    }
    dict set rows $y $entry
  }
  return [nearest_free_site $px $py [$master getWidth] $rows]
}

# Sites for a group's cells around a point: {rows clear_rows sites}, with sites as {mnemonic master x
# y orient} in the mix's order, or an empty list where a cell finds no free site in the window
proc plan_group {px py} {
  upvar taken taken guard_index_boxes guard_index_boxes m2_index m2_index row_spans row_spans \
    row_orients row_orients window window row_height row_height site_width site_width mix mix db db flavour flavour
  set rows {}
  set clear_rows {}
  set guards [boxes_near [expr {$px - $window}] [expr {$py - $window}] [expr {$px + $window}] [expr {$py + $window}] \
    $guard_index_boxes]
  set wires [boxes_near [expr {$px - $window}] [expr {$py - $window}] [expr {$px + $window}] [expr {$py + $window}] \
    $m2_index]
  dict for {y spans} $row_spans {
    if {abs($y + $row_height / 2 - $py) > $window} {
      continue
    }
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach box $guards {
      lassign $box x0 y0 x1 y1
      if {$y < $y1 && $y + $row_height > $y0} {
        lappend blocked [list $x0 $x1]
      }
    }
    dict set rows $y [list [dict get $row_orients $y] $spans $blocked]
    set covered $blocked
    foreach box $wires {
      lassign $box x0 y0 x1 y1
      if {$y < $y1 && $y + $row_height > $y0} {
        lappend covered [list $x0 $x1]
      }
    }
    dict set clear_rows $y [list [dict get $row_orients $y] $spans $covered]
  }
  set sites {}
  foreach {mnemonic type count} $mix {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${type}_ASAP7_75t_$flavour"
    }
    for {set n 0} {$n < $count} {incr n} {
      set site [nearest_free_site $px $py [$master getWidth] $clear_rows]
      if {$site eq ""} {
        set site [nearest_free_site $px $py [$master getWidth] $rows]
      }
      if {$site eq ""} {
        return {}
      }
      lassign $site x y orient
      foreach table {rows clear_rows} {
        set row [dict get [set $table] $y]
        lset row 2 end+1 [list $x [expr {$x + [$master getWidth]}]]
        dict set $table $y $row
      }
      lappend sites [list $mnemonic$n $master $x $y $orient]
    }
  }
  return [list $rows $clear_rows $sites]
}

# Spare cells, each in the free site nearest its group's point. Where the window has no room for a
# cell, the group's place moves by 4 um steps, along a channel in a channel and in any direction
# elsewhere, up to 12 um.
set spares {}
set group_rows {}
set group 0
set farthest 0.0
set step [expr {4 * $dbu}]
foreach point $points {
  lassign $point region px py
  set offsets [list {0 0}]
  foreach distance {1 2 3} {
    set d [expr {$distance * $step}]
    if {$region eq "channel"} {
      lappend offsets [list 0 $d] [list 0 -$d]
    } else {
      lappend offsets [list $d 0] [list -$d 0] [list 0 $d] [list 0 -$d]
    }
  }
  # Where the group does not fit at its point, every move is tried, and the one whose farthest cell
  # stays nearest the point is taken
  set plan [plan_group $px $py]
  set dx 0
  set dy 0
  if {[llength $plan] == 0} {
    set best_spread inf
    foreach offset [lrange $offsets 1 end] {
      lassign $offset ox oy
      set trial [plan_group [expr {$px + $ox}] [expr {$py + $oy}]]
      if {[llength $trial] == 0} {
        continue
      }
      set spread 0
      foreach site [lindex $trial 2] {
        lassign $site - master x y
        set spread [expr {max($spread, abs($x + [$master getWidth] / 2 - $px) + abs($y + $row_height / 2 - $py))}]
      }
      if {$spread < $best_spread} {
        set best_spread $spread
        set plan $trial
        set dx $ox
        set dy $oy
      }
    }
  }
  if {[llength $plan] == 0} {
    error "group $group at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um: no room for its cells within 12 um of it"
  }
  if {$dx != 0 || $dy != 0} {
    puts $summary [format "group %d moved by %.0f %.0f um for room" $group [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  }
  set px [expr {$px + $dx}]
  set py [expr {$py + $dy}]
  lassign $plan rows clear_rows sites
  foreach site $sites {
    lassign $site name master x y orient
    set inst [odb::dbInst_create $block $master spare_g${group}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    set distance [expr {(abs($x + [$master getWidth] / 2 - $px) + abs($y + $row_height / 2 - $py)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    dict set spares $group $name $inst
  }
  dict set spares $group point [list $region $px $py]
  dict set group_rows $group [list $rows $clear_rows]
  incr group
}
puts $summary [format "spare_cell_distance_um_max %.2f" $farthest]

# Clock leaves: nets that reach register clock pins. The clock gate that a leaf follows is the
# first clock gate above it, and its clock the port at the top.
proc clock_source {net} {
  set gate none
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}] $gate]
    }
    set inst [$driver getInst]
    if {$gate eq "none" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set above NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set above [$input getNet]
      }
    }
    set net $above
  }
  return [list none $gate]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set registers {}
  set guarded 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] && [$iterm isInputSignal] &&
        [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getLocation]
      lappend registers [$inst getName]
      if {[dict exists $guarded_registers [$inst getName]]} {
        set guarded 1
      }
    }
  }
  if {[llength $sinks] > 0} {
    dict set leaves [$net getName] [list $guarded $sinks $registers]
  }
}
set eligible 0
dict for {name entry} $leaves {
  if {![lindex $entry 0] && ![dict exists $guarded_clock_nets $name]} {
    incr eligible
  }
}
puts $summary "clock_leaves [dict size $leaves] eligible $eligible"

# Each group's flops join a leaf whose registers lie on no guarded path, a leaf a group. A leaf's distance is that from the group's point to its nearest
# register or wire. In the first trial of the 1.25 GHz grade a group 120 um from its leaf made the
# leaf's clock 11.3 ps later at FF, so a leaf serves a group directly only within the distance that
# each of its registers allows, and only within 3 um.
# The router joins the flops to the leaf's fixed wire where it comes nearest, so a leaf's distance
# is taken to its registers and to points along its wire, a micron apart
set leaf_wires {}
dict for {name entry} $leaves {
  set along {}
  foreach segment [wire_segments [$block findNet $name]] {
    lassign $segment - x0 y0 x1 y1
    set steps [expr {max(1, (max($x1 - $x0, $y1 - $y0)) / $dbu)}]
    for {set step 0} {$step <= $steps} {incr step} {
      lappend along [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
  }
  dict set leaf_wires $name $along
}

set leaf_reach {}
dict for {name entry} $leaves {
  lassign $entry guarded sinks registers
  set reach 1e9
  foreach register $registers {
    if {[dict exists $register_reach $register]} {
      set reach [expr {min($reach, [dict get $register_reach $register])}]
    }
  }
  dict set leaf_reach $name $reach
}

# The leaves that a group may join, nearest first, as {leaf distance place over}, where over is the
# distance beyond what the leaf's registers allow. With all set, a leaf beyond that distance is
# listed too.
proc leaf_distances {px py all} {
  upvar leaves leaves guarded_clock_nets guarded_clock_nets leaf_reach leaf_reach dbu dbu leaf_wires leaf_wires
  set distances {}
  dict for {name entry} $leaves {
    lassign $entry guarded sinks
    if {$guarded || [dict exists $guarded_clock_nets $name]} {
      continue
    }
    set nearest inf
    set place {}
    foreach sink [concat $sinks [dict get $leaf_wires $name]] {
      lassign $sink x y
      if {abs($x - $px) + abs($y - $py) < $nearest} {
        set nearest [expr {abs($x - $px) + abs($y - $py)}]
        set place $sink
      }
    }
    set over [expr {max(0.0, $nearest / double($dbu) - [dict get $leaf_reach $name])}]
    if {$all || $over == 0.0} {
      lappend distances [list $name $nearest $place $over]
    }
  }
  return [lsort -real -index 1 $distances]
}

# Assignment of groups to leaves at the least sum of squared distances, by the Hungarian method
# with potentials. A pair that the margin rule refuses costs far more than any distance, so it is
# taken only where no group could be served otherwise, which the stage then refuses.
proc assign_leaves {groups leaf_names cost} {
  set refused 1e12
  set n [llength $groups]
  set m [llength $leaf_names]
  set u [lrepeat [expr {$n + 1}] 0.0]
  set v [lrepeat [expr {$m + 1}] 0.0]
  set owner [lrepeat [expr {$m + 1}] 0]
  set way [lrepeat [expr {$m + 1}] 0]
  for {set i 1} {$i <= $n} {incr i} {
    lset owner 0 $i
    set j0 0
    set low [lrepeat [expr {$m + 1}] inf]
    set used [lrepeat [expr {$m + 1}] 0]
    while {1} {
      lset used $j0 1
      set i0 [lindex $owner $j0]
      set delta inf
      set j1 0
      set row [dict get $cost [lindex $groups [expr {$i0 - 1}]]]
      for {set j 1} {$j <= $m} {incr j} {
        if {[lindex $used $j]} {
          continue
        }
        set leaf [lindex $leaf_names [expr {$j - 1}]]
        set c [expr {[dict exists $row $leaf] ? [dict get $row $leaf] : $refused}]
        set reduced [expr {$c - [lindex $u $i0] - [lindex $v $j]}]
        if {$reduced < [lindex $low $j]} {
          lset low $j $reduced
          lset way $j $j0
        }
        if {[lindex $low $j] < $delta} {
          set delta [lindex $low $j]
          set j1 $j
        }
      }
      for {set j 0} {$j <= $m} {incr j} {
        if {[lindex $used $j]} {
          set k [lindex $owner $j]
          lset u $k [expr {[lindex $u $k] + $delta}]
          lset v $j [expr {[lindex $v $j] - $delta}]
        } else {
          lset low $j [expr {[lindex $low $j] - $delta}]
        }
      }
      set j0 $j1
      if {[lindex $owner $j0] == 0} {
        break
      }
    }
    while {$j0 != 0} {
      set j1 [lindex $way $j0]
      lset owner $j0 [lindex $owner $j1]
      set j0 $j1
    }
  }
  set result {}
  for {set j 1} {$j <= $m} {incr j} {
    set i [lindex $owner $j]
    if {$i > 0} {
      dict set result [lindex $leaf_names [expr {$j - 1}]] [lindex $groups [expr {$i - 1}]]
    }
  }
  return $result
}

# A group's flops join a leaf directly only where the leaf comes within 3 um of the group's point
# and its registers allow that wire. Elsewhere they hang on a net of their own, driven by a clock
# buffer, spare_g<group>_clock0, that stands where the leaf comes nearest the group and takes its
# input from the leaf, so that the leaf sees one more input pin and a stub of a few microns and
# the flops still follow the leaf's gate. A wire from a leaf to a distant group would make the
# whole leaf later and move the block's timing model. Such a leaf is taken only where each of its
# registers keeps the hold goal of 9 ps and the setup goal with 1 ps to spare for a load worth
# 3 um of wire, and it costs more than a direct join.
set direct_um 3.0
set stub_um 3.0
set leaf_stub_reach {}
dict for {name entry} $leaves {
  set reach 1e9
  foreach register [lindex $entry 2] {
    if {[dict exists $register_stub_reach $register]} {
      set reach [expr {min($reach, [dict get $register_stub_reach $register])}]
    }
  }
  dict set leaf_stub_reach $name $reach
}

# The block's timing model holds the clock of the registers at its ports and the whole lite_clk
# tree, which is short and padded to balance the core tree. A load on such a leaf moved the
# model's port arcs by up to 6 ps in a trial, so those leaves cost as much as some 30 um more wire
# to another leaf. A buffered group farther than 95 um from its leaf costs more than any other,
# since the buffer's wire then comes near the clock slew limit and its flops arrive late.
set model_price 5000.0
set far_um 95.0
set model_leaves {}
dict for {name entry} $leaves {
  set in_model [expr {[lindex [clock_source [$block findNet $name]] 0] eq "lite_clk"}]
  foreach register [lindex $entry 2] {
    if {[dict exists $port_registers $register]} {
      set in_model 1
    }
  }
  dict set model_leaves $name $in_model
}

set leaf_candidates {}
set cost {}
set slots {}
set buffer_price 2000.0
dict for {group cells} $spares {
  lassign [dict get $cells point] - px py
  set row {}
  set options {}
  foreach entry [leaf_distances $px $py 1] {
    lassign $entry leaf distance place over
    set um [expr {$distance / double($dbu)}]
    set price [expr {([dict get $model_leaves $leaf] ? $model_price : 0.0) + ($um > $far_um ? 1e6 : 0.0)}]
    if {$um <= $direct_um && $over == 0} {
      dict set row $leaf [expr {$um ** 2 + $price}]
      dict set options $leaf [list direct $leaf $distance $place]
    } elseif {[dict get $leaf_stub_reach $leaf] >= $stub_um} {
      dict set row $leaf [expr {$um ** 2 + $buffer_price + $price}]
      dict set options $leaf [list buffered $leaf $distance $place]
    } else {
      continue
    }
    lappend slots $leaf
  }
  if {[dict size $row] == 0} {
    error "group $group: no clock leaf can take its flops"
  }
  dict set cost $group $row
  dict set leaf_candidates $group $options
}
set slots [lsort -unique $slots]
if {[llength $slots] < [dict size $spares]} {
  error "[llength $slots] clock leaves and nets for [dict size $spares] groups"
}
set leaf_owner [assign_leaves [dict keys $spares] $slots $cost]
dict for {slot group} $leaf_owner {
  if {![dict exists [dict get $cost $group] $slot]} {
    error "group $group: no clock leaf or net above one is left for its flops"
  }
}
set chosen {}
set changed {}
set leaf_distance_max 0.0
set joins {}
dict for {slot group} [lsort -stride 2 -index 1 -integer $leaf_owner] {
  lassign [dict get $leaf_candidates $group $slot] joined leaf distance place
  set net_name [lindex [split $slot #] 0]
  lassign [clock_source [$block findNet $net_name]] clock gate
  dict set chosen $group [list $net_name $clock $gate [expr {$distance / double($dbu)}] $place $joined $leaf]
  dict set changed $net_name 1
  dict incr joins $joined
  if {[dict get $model_leaves $leaf]} {
    dict incr joins model_leaf
  }
  set leaf_distance_max [expr {max($leaf_distance_max, $distance / double($dbu))}]
  puts $summary [format "leaf group %d net %s leaf %s clock %s gate %s distance_um %.1f %s" $group $net_name $leaf \
    $clock $gate [expr {$distance / double($dbu)}] $joined]
}
puts $summary [format "leaf_distance_um_max %.1f joins %s" $leaf_distance_max $joins]
set ::chosen_leaves $changed

# Clock buffers of the buffered groups, placed now so that the blockages laid ahead of routing
# leave them clear. A BUFx6f drives 90 um of wire to its two flops within the clock slew
# limit, and its input adds about 1 fF to the leaf.
set buffer_distance_max 0.0
dict for {group entry} $chosen {
  lassign $entry - - - - place joined
  if {$joined ne "buffered"} {
    continue
  }
  set master [$db findMaster BUFx6f_ASAP7_75t_$flavour]
  lassign $place lx ly
  set site [single_site $lx $ly $master]
  if {$site eq ""} {
    error "group $group: no free site for its clock buffer beside its leaf at $place"
  }
  lassign $site x y orient
  set buffer [odb::dbInst_create $block $master spare_g${group}_clock0]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus LOCKED
  dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
  dict set spares $group clock0 $buffer
  set buffer_distance_max [expr {max($buffer_distance_max, (abs($x - $lx) + abs($y - $ly)) / double($dbu))}]
}

# Ties. Each input but a flop's clock goes to one of the group's two low ties, at most 16 inputs
# a tie, and the outputs stay open.
set tie_nets {}
dict for {group cells} $spares {
  set inputs {}
  dict for {mnemonic inst} $cells {
    if {$mnemonic in {point clock0} || [string match tie* $mnemonic]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
  }
  set half [expr {([llength $inputs] + 1) / 2}]
  foreach tie {0 1} {
    set members [lrange $inputs [expr {$tie * $half}] [expr {$tie * $half + $half - 1}]]
    if {[llength $members] > 16} {
      error "group $group: [llength $members] inputs on one tie"
    }
    set net [odb::dbNet_create $block spare_g${group}_low$tie]
    set source [dict get $cells tielo$tie]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $members {
      $iterm connect $net
    }
    lappend tie_nets $net
  }
}
global_connect
puts $summary "tie_nets [llength $tie_nets]"

# Start wiring stays as it is: every start net is fixed while the ties are routed, on M2 and M3
# alone within each group
set wire_types {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getWire] ne "NULL"} {
    dict set wire_types [$net getName] [$net getWireType]
    $net setWireType FIXED
  }
}
# The leaves' start wires that lay beside guarded nets may stay there
set ::guard_index [guard_index]
set ::guard_candidates [lmap name [dict keys $changed] { $block findNet $name }]
set guard_start_neighbours {}
foreach entry [wires_beside_guarded 2 [expr {$dbu / 2}] {}] {
  dict set guard_start_neighbours "[lindex $entry 0] [lindex $entry end]" 1
}
puts $summary "start_wires_beside_guarded_nets [dict size $guard_start_neighbours]"

# Guard blockages laid ahead of routing: two tracks each side of every guarded wire, on its own
# layer, within each group's window and within the box from each group to its leaf's nearest
# register or to its clock buffer, where the new wires run. They go once the new wires are routed, and the check after
# each route below then finds what still came beside a guarded net.
set guard_areas {}
set leaf_reach_box [expr {3 * $dbu}]
dict for {group entry} $chosen {
  lassign $entry - - - - place
  lassign [dict get $spares $group point] - px py
  lappend guard_areas [list [expr {$px - $window}] [expr {$py - $window}] [expr {$px + $window}] [expr {$py + $window}]]
  lassign $place sx sy
  lappend guard_areas [list [expr {min($px, $sx) - $leaf_reach_box}] [expr {min($py, $sy) - $leaf_reach_box}] \
    [expr {max($px, $sx) + $leaf_reach_box}] [expr {max($py, $sy) + $leaf_reach_box}]]
}
set area_index [box_index $guard_areas]

# No blockage covers a cell that a new wire must reach: the spares and every cell of a chosen leaf
set reached {}
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
}
foreach inst [concat $spare_insts [concat {*}[lmap name [dict keys $changed] {
    lmap iterm [[$block findNet $name] getITerms] { $iterm getInst } }]]] {
  set box [$inst getBBox]
  lappend reached [list [expr {[$box xMin] - $dbu / 5}] [expr {[$box yMin] - $dbu / 5}] \
    [expr {[$box xMax] + $dbu / 5}] [expr {[$box yMax] + $dbu / 5}]]
}
set reached_index [box_index $reached]
set guard_blockages {}
set start_obstructions [llength [$block getObstructions]]
foreach name $::eco_guarded_nets {
  foreach segment [wire_segments [$block findNet $name]] {
    lassign $segment layer_name x0 y0 x1 y1
    set reach [expr {round(2.5 * [[$tech findLayer $layer_name] getPitch])}]
    set zone [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach area [boxes_near {*}$zone $area_index] {
      lassign $area ax0 ay0 ax1 ay1
      set bx0 [expr {max([lindex $zone 0], $ax0)}]
      set by0 [expr {max([lindex $zone 1], $ay0)}]
      set bx1 [expr {min([lindex $zone 2], $ax1)}]
      set by1 [expr {min([lindex $zone 3], $ay1)}]
      if {$bx0 < $bx1 && $by0 < $by1 && ![overlaps_indexed $bx0 $by0 $bx1 $by1 $reached_index]} {
        lappend guard_blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $bx0 $by0 $bx1 $by1]
      }
    }
  }
}
puts $summary "guard_blockages_ahead [llength $guard_blockages]"

global_route -end_incremental -congestion_report_file $reports/congestion_ties.rpt
detailed_route -output_drc $reports/ties_route_drc.rpt -verbose 1
mend_spare_violations ties $reports/ties_route_drc.rpt $summary 0
set_layers

# Tie wires by layer
set tie_layers {}
foreach net $tie_nets {
  foreach segment [wire_segments $net] {
    dict incr tie_layers [lindex $segment 0]
  }
}
puts $summary "tie_wire_segments_by_layer $tie_layers"

# Flop clocks on the chosen leaves. The router routes a leaf that gains a pin again, its start
# wiring too. The release 2.1 ECO left its start nets marked do-not-touch, so each leaf is opened
# for the connection and marked again after it.
# A buffered group's flops hang on a net of their own, driven by its clock buffer beside the leaf.
global_route -start_incremental
set clock_nets {}
dict for {group entry} $chosen {
  lassign $entry net_name - - - place joined
  set net [$block findNet $net_name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {$joined eq "direct"} {
    set flop_net $net
  } else {
    set buffer [dict get $spares $group clock0]
    set flop_net [odb::dbNet_create $block spare_g${group}_clock]
    $flop_net setSigType CLOCK
    lappend clock_nets $flop_net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $flop_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach mnemonic {flop0 flop1} {
    [[dict get $spares $group $mnemonic] findITerm CLK] connect $flop_net
  }
  $net setDoNotTouch $kept
}
global_connect
puts $summary [format "clock_buffers %d buffer_to_leaf_um_max %.1f" [llength $clock_nets] $buffer_distance_max]
global_route -end_incremental -congestion_report_file $reports/congestion_leaves.rpt
detailed_route -output_drc $reports/spares_route_drc.rpt -verbose 1

# A clock buffer's wire of more than 40 um is routed again on M4 to M7, whose lower resistance keeps
# the flops' clock slew under the limit and their clock near the registers'. On M2 and M3 a wire
# of 105 um gave 103 ps of slew at TT, and the flops behind such wires made the tree's skew 80 ps.
set long_clock_nets {}
foreach net $clock_nets {
  regexp {^spare_g(\d+)_clock$} [$net getName] -> group
  if {[lindex [dict get $chosen $group] 3] > 40.0} {
    lappend long_clock_nets $net
  }
}
puts $summary "clock_nets_on_M4_to_M7 [llength $long_clock_nets]"
if {[llength $long_clock_nets] > 0} {
  set_routing_layers -signal M4-M7 -clock M4-M7
  global_route -start_incremental
  foreach net $long_clock_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/spares_route_drc.rpt -verbose 1
  set_layers
}
mend_spare_violations leaves $reports/spares_route_drc.rpt $summary 1

# New wires kept off the guarded nets. Only the new nets and the leaves can have moved.
set ::guard_candidates [concat $tie_nets $clock_nets [lmap name [dict keys $changed] { $block findNet $name }]]
keep_off_guarded_nets $summary $reports/spares_route_drc.rpt
mend_spare_violations guard $reports/spares_route_drc.rpt $summary 1

# Tie wires that the later rounds took above M3 are routed again on M2 and M3 alone
set high_ties {}
foreach net $tie_nets {
  foreach segment [wire_segments $net] {
    if {[lindex $segment 0] ni {M2 M3}} {
      lappend high_ties $net
      break
    }
  }
}
puts $summary "tie_nets_above_M3 [llength $high_ties]"
if {[llength $high_ties] > 0} {
  set_routing_layers -signal M2-M3 -clock M4-M7
  global_route -start_incremental
  foreach net $high_ties {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/spares_route_drc.rpt -verbose 1
  set_layers
  mend_spare_violations ties_again $reports/spares_route_drc.rpt $summary 0
  keep_off_guarded_nets $summary $reports/spares_route_drc.rpt
}
puts $summary "guard_blockages [llength $guard_blockages]"
foreach blockage $guard_blockages {
  odb::dbObstruction_destroy $blockage
}
if {[llength [$block getObstructions]] != $start_obstructions} {
  error "the guard blockages were not all removed"
}

# Tie wires by layer once the leaves and the guard have been routed
set tie_layers {}
foreach net $tie_nets {
  foreach segment [wire_segments $net] {
    dict incr tie_layers [lindex $segment 0]
  }
}
puts $summary "tie_wire_segments_by_layer_final $tie_layers"

# Timing after the spares, against the start
run_and_undo {
  extract_for_timing
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts $summary [format "setup_wns_ps_after %.1f" $setup_after]
puts $summary [format "hold_wns_ps_after %.1f" $hold_after]

# Wire types back, then fill
dict for {name type} $wire_types {
  [$block findNet $name] setWireType $type
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus PLACED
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
dict for {key count} $changes {
  puts $summary "[expr {[string match fillers* $key] ? $key : "cells_$key"}] $count"
}
puts $summary "start_nets_rerouted [dict size $changed]"
puts $summary "leaves_with_spares [dict size $changed] joins $joins"
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
puts $summary [format "spare_area_um2 %.1f of %.1f share_percent %.2f" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]
close $summary

set stem final
source $::env(FLOW_SCRIPTS)/finish_steps.tcl
