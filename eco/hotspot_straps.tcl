# Hot-spot straps over the upper leg
# The upper leg draws the most current per area and has the fewest bumps, and the drop there is
# mostly in the M5 straps and the sparse M6 and M7 straps above them (run r06). This edit adds an
# M6 and an M7 strap pair between each two pairs of the base grid, with their vias to M5 and M8.
# The new straps share M6 and M7 with the signal wires, and may cost no timing, so no signal wire
# is moved and the nets that set the worst slack get no new neighbour (run r14). Each strap is cut
# into the parts that keep clear of them, and each pair stands where the most of it is kept.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::eco_repair 0

proc to_dbu {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {$value / double($::dbu)} }

# Region: the upper leg's core, and one base pitch below the waist
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set margin 2.16
set base_pitch 21.6
set region [list [expr {$die_width / 2 + $margin}] [expr {1.5 * $die_width - $base_pitch}] \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
lassign [lmap value $region { to_dbu $value }] region_x0 region_y0 region_x1 region_y1
puts "ECO straps: region ([join [lmap value $region { format %.2f $value }] {, }]) um"

# Supply shapes of the base grid: stripes by net and layer, and the vias by layer pair
set stripes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict lappend stripes $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc block_via {bottom top} {
  foreach via [[ord::get_db_block] getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      return $via
    }
  }
  error "the base grid has no via from $bottom to $top"
}
set via_5_6 [block_via M5 M6]
set via_6_7 [block_via M6 M7]
set via_7_8 [block_via M7 M8]

# Centre lines of a net's straps on a layer: y for horizontal layers, x for vertical ones
proc strap_centres {stripes net layer horizontal} {
  set centres {}
  foreach box [dict get $stripes $net,$layer] {
    lassign $box x0 y0 x1 y1
    lappend centres [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  }
  lsort -integer -unique $centres
}

# Signal wires and vias on a layer in and around the region, as boxes with their nets. A pair may
# stand just outside the region, so the search reaches 4 um beyond it.
proc signal_boxes {layer_name} {
  set reach [to_dbu 4.0]
  set boxes {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {$layer_name ni $layers} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $box x0 y0 x1 y1
      if {$x1 > $::region_x0 - $reach && $x0 < $::region_x1 + $reach && $y1 > $::region_y0 - $reach && $y0 < $::region_y1 + $reach} {
        lappend boxes [list {*}$box $net]
      }
    }
  }
  return $boxes
}

# Nets that set the worst slack
# The frozen layout is timed at both corners. Every net on the data path of an endpoint within 5 ps
# of the worst setup slack or 1 ps of the worst hold slack, and every net of the clock tree from
# the port to its launching and capturing registers, is a critical net. No strap comes near a
# critical net's wires on any layer, so that the paths that set the worst slack keep their delays.
set setup_margin 5
set hold_margin 1
set spef_file $::env(FLOW_RESULTS)/frozen_eco.spef
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

proc clock_tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getName] ni $nets} {
    lappend nets [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    set clock_inputs [lmap pin $inputs { expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]} }]
    set next [lindex [expr {[llength $clock_inputs] > 0 ? $clock_inputs : $inputs}] 0]
    set net [expr {$next eq "" ? "NULL" : [$next getNet]}]
  }
  return $nets
}

proc register_clock_nets {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set nets {}
  foreach other [[$iterm getInst] getITerms] {
    if {[[$other getMTerm] getSigType] eq "CLOCK"} {
      lappend nets {*}[clock_tree_nets $other]
    }
  }
  return $nets
}

set critical [dict create]
foreach side {max min} margin [list $setup_margin $hold_margin] {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$worst + $margin}]]
  foreach end $ends {
    foreach point [get_property $end points] {
      set net [[get_property $point pin] net]
      if {$net ne "NULL"} {
        dict set critical [[sta::sta_to_db_net $net] getName] 1
      }
    }
    foreach name [concat [register_clock_nets [get_property $end startpoint]] [register_clock_nets [get_property $end endpoint]]] {
      dict set critical $name 1
    }
  }
  puts [format "ECO straps: %d endpoints within %d ps of the worst %s slack of %.2f ps" [llength $ends] $margin \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
puts "ECO straps: [dict size $critical] critical nets"

# Keep-outs of the new straps on their own layer. No signal wire is moved: a strap keeps 0.1 um,
# more than the wide metal spacing, from every signal wire and via. A strap keeps 1 um from clock
# wires, since one that ran beside a clock trunk added up to 0.9 fF to it (run r11).
set signal_clearance [to_dbu 0.1]
set clock_clearance [to_dbu 1.0]
set layer_boxes [dict create M6 [signal_boxes M6] M7 [signal_boxes M7]]
set keepouts [dict create M6 {} M7 {}]
foreach layer {M6 M7} horizontal {1 0} {
  foreach box [dict get $layer_boxes $layer] {
    lassign $box x0 y0 x1 y1 net
    set clearance [expr {[$net getSigType] eq "CLOCK" ? $clock_clearance : $signal_clearance}]
    if {$horizontal} {
      dict lappend keepouts $layer [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}] \
        [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    } else {
      dict lappend keepouts $layer [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}] \
        [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
    }
  }
}

# Critical nets keep 0.5 um from the straps in plan view, on every layer
set critical_clearance [to_dbu 0.5]
set shape [odb::dbShape]
foreach name [dict keys $critical] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set x0 [expr {[$shape xMin] - $critical_clearance}]
    set y0 [expr {[$shape yMin] - $critical_clearance}]
    set x1 [expr {[$shape xMax] + $critical_clearance}]
    set y1 [expr {[$shape yMax] + $critical_clearance}]
    if {$x1 < $region_x0 - [to_dbu 4.0] || $x0 > $region_x1 + [to_dbu 4.0] || $y1 < $region_y0 - [to_dbu 4.0] || $y0 > $region_y1 + [to_dbu 4.0]} {
      continue
    }
    dict lappend keepouts M6 [list $y0 $y1 $x0 $x1]
    dict lappend keepouts M7 [list $x0 $x1 $y0 $y1]
  }
}

# Keep-outs by bins of 1 um across the strap direction, so that a band looks only at its own
set bin [to_dbu 1.0]
set binned [dict create]
foreach layer {M6 M7} {
  foreach keepout [dict get $keepouts $layer] {
    lassign $keepout low high
    for {set index [expr {$low / $bin}]} {$index <= $high / $bin} {incr index} {
      dict lappend binned $layer,$index $keepout
    }
  }
}

# Parts of a strap between start and end, across from low to high, that are clear of keep-outs
proc clear_parts {layer low high start end} {
  set blocked {}
  for {set index [expr {$low / $::bin}]} {$index <= $high / $::bin} {incr index} {
    if {![dict exists $::binned $layer,$index]} {
      continue
    }
    foreach keepout [dict get $::binned $layer,$index] {
      lassign $keepout across_low across_high along_low along_high
      if {$across_high > $low && $across_low < $high && $along_high > $start && $along_low < $end} {
        lappend blocked [list $along_low $along_high]
      }
    }
  }
  set parts {}
  set from $start
  foreach interval [lsort -integer -index 0 -unique $blocked] {
    lassign $interval along_low along_high
    if {$along_low > $from} {
      lappend parts [list $from $along_low]
    }
    set from [expr {max($from, $along_high)}]
  }
  if {$from < $end} {
    lappend parts [list $from $end]
  }
  return $parts
}

# Vias sit where a new strap crosses a strap of its own net on the layer next to it
proc crossing {horizontal_box vertical_box} {
  lassign $horizontal_box hx0 hy0 hx1 hy1
  lassign $vertical_box vx0 vy0 vx1 vy1
  if {$vx0 < $hx0 || $vx1 > $hx1 || $hy0 < $vy0 || $hy1 > $vy1} {
    return {}
  }
  list [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}]
}

# A part is kept only where it crosses a strap of its own net on the layer that feeds it (M5 under
# M6, M8 over M7), so that no part is left without a via
proc fed_parts {net_name layer horizontal centre width start end} {
  set low [expr {$centre - $width / 2}]
  set high [expr {$centre + $width / 2}]
  set feeders [dict get $::stripes $net_name,[expr {$layer eq "M6" ? "M5" : "M8"}]]
  set kept {}
  foreach part [clear_parts $layer $low $high $start $end] {
    lassign $part from to
    set box [expr {$horizontal ? [list $from $low $to $high] : [list $low $from $high $to]}]
    foreach feeder $feeders {
      if {[expr {$horizontal ? [crossing $box $feeder] : [crossing $feeder $box]}] ne ""} {
        lappend kept $box
        break
      }
    }
  }
  return $kept
}

proc along_length {boxes horizontal} {
  set length 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    incr length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
  }
  return $length
}

# Extent of the new straps: that of the base straps of the same net and layer at the region
proc base_extent {stripes net layer horizontal} {
  set low {}
  set high {}
  foreach box [dict get $stripes $net,$layer] {
    lassign $box x0 y0 x1 y1
    set across [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set bound_low [expr {$horizontal ? $::region_y0 : $::region_x0}]
    set bound_high [expr {$horizontal ? $::region_y1 : $::region_x1}]
    if {$across < $bound_low || $across > $bound_high} {
      continue
    }
    lappend low [expr {$horizontal ? $x0 : max($y0, $::region_y0)}]
    lappend high [expr {$horizontal ? $x1 : $y1}]
  }
  list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]
}

# New strap pairs on a layer. Each base pair is a VSS strap and a VDD strap side by side; a new
# pair keeps their widths and spacing, and is moved by whole tracks from the half pitch, at least
# 2 um from the base pairs, to where the most of it stays clear of the keep-outs, and then to the
# nearest place to the half pitch.
proc new_pairs {layer horizontal} {
  set track [[[ord::get_db_tech] findLayer $layer] getPitch]
  set vss [strap_centres $::stripes VSS $layer $horizontal]
  set vdd [strap_centres $::stripes VDD $layer $horizontal]
  lassign [lindex [dict get $::stripes VDD,$layer] 0] x0 y0 x1 y1
  set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
  set offset [expr {[lindex $vdd 0] - [lindex $vss 0]}]
  lassign [base_extent $::stripes VSS $layer $horizontal] vss_start vss_end
  lassign [base_extent $::stripes VDD $layer $horizontal] vdd_start vdd_end
  set low_bound [expr {$horizontal ? $::region_y0 : $::region_x0}]
  set high_bound [expr {$horizontal ? $::region_y1 : $::region_x1}]
  set boxes {}
  foreach first [lrange $vss 0 end-1] second [lrange $vss 1 end] {
    set middle [expr {($first + $second) / 2}]
    if {$middle - $width < $low_bound || $middle + $offset + $width > $high_bound} {
      continue
    }
    set reach [expr {int(($second - $first - $offset - 2 * $width) / 2 - [to_dbu 2.0]) / $track}]
    set best {}
    for {set step -$reach} {$step <= $reach} {incr step} {
      set centre [expr {$middle + $step * $track}]
      set vss_parts [fed_parts VSS $layer $horizontal $centre $width $vss_start $vss_end]
      set vdd_parts [fed_parts VDD $layer $horizontal [expr {$centre + $offset}] $width $vdd_start $vdd_end]
      set length [expr {[along_length $vss_parts $horizontal] + [along_length $vdd_parts $horizontal]}]
      if {$best eq "" || $length > [lindex $best 0] || ($length == [lindex $best 0] && abs($step) < abs([lindex $best 1]))} {
        set best [list $length $step $vss_parts $vdd_parts]
      }
    }
    lassign $best length step vss_parts vdd_parts
    set full [expr {($vss_end - $vss_start) + ($vdd_end - $vdd_start)}]
    puts [format "ECO straps: %s pair at %.3f um (half pitch %+d tracks), %.1f of %.1f um in %d parts" \
      $layer [to_um [expr {$middle + $step * $track}]] $step [to_um $length] [to_um $full] \
      [expr {[llength $vss_parts] + [llength $vdd_parts]}]]
    foreach part $vss_parts {
      lappend boxes [list VSS {*}$part]
    }
    foreach part $vdd_parts {
      lappend boxes [list VDD {*}$part]
    }
  }
  return $boxes
}

# Straps
set new_shapes {}
set added [dict create]
foreach layer {M6 M7} horizontal {1 0} {
  set layer_object [$tech findLayer $layer]
  foreach part [new_pairs $layer $horizontal] {
    set box [lassign $part net_name]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $layer_object {*}$box STRIPE
    dict lappend added $net_name,$layer $box
    lappend new_shapes [list $layer {*}$box]
  }
  foreach net_name {VSS VDD} {
    if {[dict exists $added $net_name,$layer]} {
      dict lappend stripes $net_name,$layer {*}[dict get $added $net_name,$layer]
    }
  }
}

# Vias
set via_count 0
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set new_m6 [expr {[dict exists $added $net_name,M6] ? [dict get $added $net_name,M6] : {}}]
  set new_m7 [expr {[dict exists $added $net_name,M7] ? [dict get $added $net_name,M7] : {}}]
  set places {}
  foreach m6 $new_m6 {
    foreach m5 [dict get $stripes $net_name,M5] {
      set at [crossing $m6 $m5]
      if {$at ne ""} {
        lappend places [list $::via_5_6 {*}$at]
      }
    }
  }
  foreach m6 [dict get $stripes $net_name,M6] {
    foreach m7 [dict get $stripes $net_name,M7] {
      if {$m6 ni $new_m6 && $m7 ni $new_m7} {
        continue
      }
      set at [crossing $m6 $m7]
      if {$at ne ""} {
        lappend places [list $::via_6_7 {*}$at]
      }
    }
  }
  foreach m7 $new_m7 {
    foreach m8 [dict get $stripes $net_name,M8] {
      set at [crossing $m8 $m7]
      if {$at ne ""} {
        lappend places [list $::via_7_8 {*}$at]
      }
    }
  }
  foreach place $places {
    lassign $place via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
    incr via_count
  }
}
puts "ECO straps: $via_count vias"

# No signal wire may come within 0.1 um of a new strap. The keep-outs see to that, and this stops
# the edit where they did not, since the ECO routes nothing again.
set touched {}
foreach shape $new_shapes {
  lassign $shape layer x0 y0 x1 y1
  foreach box [dict get $layer_boxes $layer] {
    lassign $box bx0 by0 bx1 by1 net
    if {$bx1 > $x0 - $signal_clearance && $bx0 < $x1 + $signal_clearance && $by1 > $y0 - $signal_clearance && $by0 < $y1 + $signal_clearance} {
      dict set touched [$net getName] 1
    }
  }
}
if {[dict size $touched] > 0} {
  error "the straps come within 0.1 um of the signal nets [join [dict keys $touched] {, }]"
}
puts "ECO straps: [llength $new_shapes] strap parts, no signal wire moved"
