# Hot-spot straps over the upper leg
# The upper leg draws the most current per area and has the fewest bumps, and the drop there is
# mostly in the M5 straps and the sparse M6 and M7 straps above them (run r06). This edit adds an
# M6 and an M7 strap pair between each two pairs of the base grid, each with its vias, and widens
# the M9 straps there to just under the rules' 2 um. M9 carries the supply alone, so its widening
# costs no signal track. The new M6 and M7 straps take signal tracks, so each pair is placed where
# its band holds the least clock wire, then the least other signal wire, and then nearest the half
# pitch, and the signal nets that it meets are routed again.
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

# Signal wires and vias on a layer inside the region, as boxes with their nets
proc signal_boxes {layer_name} {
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
      if {$x1 > $::region_x0 && $x0 < $::region_x1 && $y1 > $::region_y0 && $y0 < $::region_y1} {
        lappend boxes [list {*}$box $net]
      }
    }
  }
  return $boxes
}

# Wire across the region by rows of 32 nm along the layer's direction: the wire length that each
# row holds, so that a band's load is the sum over its rows. Clock wires are counted apart, since
# a strap that displaces a clock wire or runs beside one moves the tree's balance.
set row 32
proc row_loads {boxes horizontal clock} {
  set loads [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 net
    if {([$net getSigType] eq "CLOCK") != $clock} {
      continue
    }
    if {$horizontal} {
      set length [expr {min($x1, $::region_x1) - max($x0, $::region_x0)}]
      set first [expr {$y0 / $::row}]
      set last [expr {($y1 - 1) / $::row}]
    } else {
      set length [expr {min($y1, $::region_y1) - max($y0, $::region_y0)}]
      set first [expr {$x0 / $::row}]
      set last [expr {($x1 - 1) / $::row}]
    }
    for {set index $first} {$index <= $last} {incr index} {
      dict incr loads $index $length
    }
  }
  return $loads
}

proc band_load {loads low high} {
  set load 0
  for {set index [expr {$low / $::row}]} {$index <= ($high - 1) / $::row} {incr index} {
    if {[dict exists $loads $index]} {
      incr load [dict get $loads $index]
    }
  }
  return $load
}

# New strap pairs on a layer. Each base pair is a VSS strap and a VDD strap side by side; a new
# pair keeps their widths and spacing, and is moved by whole tracks from the half pitch to where
# its band, widened by the clearance, holds the least clock wire, then the least other wire.
set clearance [to_dbu 0.3]
proc new_pairs {stripes layer horizontal loads clock_loads} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set track [$layer_object getPitch]
  set spacing [$layer_object getSpacing]
  set vss [strap_centres $stripes VSS $layer $horizontal]
  set vdd [strap_centres $stripes VDD $layer $horizontal]
  lassign [lindex [dict get $stripes VDD,$layer] 0] x0 y0 x1 y1
  set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
  set offset [expr {[lindex $vdd 0] - [lindex $vss 0]}]
  set low_bound [expr {$horizontal ? $::region_y0 : $::region_x0}]
  set high_bound [expr {$horizontal ? $::region_y1 : $::region_x1}]
  set pairs {}
  foreach first [lrange $vss 0 end-1] second [lrange $vss 1 end] {
    set middle [expr {($first + $second) / 2}]
    if {$middle - $width < $low_bound || $middle + $offset + $width > $high_bound} {
      continue
    }
    # The pair may stand anywhere that leaves 2 um to the base pairs on either side
    set reach [expr {int(($second - $first - $offset - 2 * $width) / 2 - [to_dbu 2.0]) / $track}]
    set best {}
    for {set step -$reach} {$step <= $reach} {incr step} {
      set centre [expr {$middle + $step * $track}]
      set low [expr {$centre - $width / 2 - $spacing}]
      set high [expr {$centre + $offset + $width / 2 + $spacing}]
      set clock [band_load $clock_loads [expr {$low - $::clearance}] [expr {$high + $::clearance}]]
      set load [band_load $loads $low $high]
      set cost [list $clock $load [expr {abs($step)}]]
      if {$best eq "" || [cost_less $cost [lrange $best 0 2]]} {
        set best [list {*}$cost $centre $step]
      }
    }
    lassign $best clock load distance centre step
    if {$clock > 0} {
      puts "ECO straps: no band without clock wire near the $layer half pitch at [format %.3f [to_um $middle]] um"
    }
    puts [format "ECO straps: %s pair at %.3f um (half pitch %+d tracks), %.1f um2 of signal wire in its band" \
      $layer [to_um $centre] $step [expr {[to_um $load] * [to_um $::row]}]]
    lappend pairs [list $centre [expr {$centre + $offset}] $width]
  }
  return $pairs
}

# Order of two costs: clock wire first, then other signal wire, then distance from the half pitch
proc cost_less {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

set m6_boxes [signal_boxes M6]
set m7_boxes [signal_boxes M7]
set m6_pairs [new_pairs $stripes M6 1 [row_loads $m6_boxes 1 0] [row_loads $m6_boxes 1 1]]
set m7_pairs [new_pairs $stripes M7 0 [row_loads $m7_boxes 0 0] [row_loads $m7_boxes 0 1]]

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
    set start [expr {$horizontal ? $x0 : $y0}]
    set end [expr {$horizontal ? $x1 : $y1}]
    lappend low $start
    lappend high $end
  }
  list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]
}

# Straps
set new_shapes {}
set added [dict create]
foreach {layer horizontal pairs} [list M6 1 $m6_pairs M7 0 $m7_pairs] {
  set layer_object [$tech findLayer $layer]
  foreach pair $pairs {
    lassign $pair vss_centre vdd_centre width
    foreach net_name {VSS VDD} centre [list $vss_centre $vdd_centre] {
      set net [$block findNet $net_name]
      lassign [base_extent $stripes $net_name $layer $horizontal] start end
      if {$horizontal} {
        set box [list $start [expr {$centre - $width / 2}] $end [expr {$centre + $width / 2}]]
      } else {
        set box [list [expr {$centre - $width / 2}] [expr {max($start, $::region_y0)}] [expr {$centre + $width / 2}] $end]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $layer_object {*}$box STRIPE
      dict lappend stripes $net_name,$layer $box
      dict lappend added $net_name,$layer $box
      lappend new_shapes [list $layer {*}$box]
    }
  }
}

# M9 straps in the region, widened on both sides to 1.96 um. M8 keeps its width, since it lies
# right over the clock trunks on M7 and a wider M8 slows them.
foreach layer {M9} horizontal {0} {
  set layer_object [$tech findLayer $layer]
  set widened 0
  foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [dict get $stripes $net_name,$layer] {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $::region_x0 || $x0 >= $::region_x1 || $y1 <= $::region_y0 || $y0 >= $::region_y1} {
        continue
      }
      set grow [expr {([to_dbu 1.96] - ($horizontal ? $y1 - $y0 : $x1 - $x0)) / 2}]
      if {$grow <= 0} {
        continue
      }
      # A strap that ends just past the region is widened to its end, since a step of a few
      # nanometres in its edge breaks the minimum step rule
      set reach [to_dbu 1.0]
      if {$horizontal} {
        set start [expr {$x0 > $::region_x0 - $reach ? $x0 : $::region_x0}]
        set end [expr {$x1 < $::region_x1 + $reach ? $x1 : $::region_x1}]
        set box [list $start [expr {$y0 - $grow}] $end [expr {$y1 + $grow}]]
      } else {
        set start [expr {$y0 > $::region_y0 - $reach ? $y0 : $::region_y0}]
        set end [expr {$y1 < $::region_y1 + $reach ? $y1 : $::region_y1}]
        set box [list [expr {$x0 - $grow}] $start [expr {$x1 + $grow}] $end]
      }
      odb::dbSBox_create $swire $layer_object {*}$box STRIPE
      incr widened
    }
  }
  puts "ECO straps: $widened $layer straps widened"
}

# Vias where a new strap crosses a strap of its own net on the layer next to it
proc crossing {horizontal_box vertical_box} {
  lassign $horizontal_box hx0 hy0 hx1 hy1
  lassign $vertical_box vx0 vy0 vx1 vy1
  if {$vx0 < $hx0 || $vx1 > $hx1 || $hy0 < $vy0 || $hy1 > $vy1} {
    return {}
  }
  list [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}]
}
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

# Signal nets that the new M6 and M7 shapes meet, with a spacing margin, lose their wires and are
# routed again
set margin_dbu [to_dbu 0.1]
set touched {}
foreach shape $new_shapes {
  lassign $shape layer x0 y0 x1 y1
  set boxes [expr {$layer eq "M6" ? $m6_boxes : $m7_boxes}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1 net
    if {$bx1 > $x0 - $margin_dbu && $bx0 < $x1 + $margin_dbu && $by1 > $y0 - $margin_dbu && $by0 < $y1 + $margin_dbu} {
      dict set touched $net 1
    }
  }
}
set clock_nets {}
foreach net [dict keys $touched] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
  odb::dbWire_destroy [$net getWire]
  lappend ::eco_nets $net
}
puts "ECO straps: [llength $new_shapes] straps, [dict size $touched] signal nets to route again, [llength $clock_nets] of them clock nets [join $clock_nets {, }]"
