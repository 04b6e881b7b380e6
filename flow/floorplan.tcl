# Floorplan: the L outline, macro array, pins, taps, power grid and scan flops
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Sizes
set utilization 0.52
set margin 2.16
set channel 6.0
# Rows stop this short of each macro, so the channel west of each macro keeps rows for the
# wrapper logic and hold buffers
set halo 1.08
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# The core is the L inset by the margin. Its area for a box width w is
# (w - 2m)(1.5w - 2m) + (w/2 - 2m) 1.5w.
proc core_area {w m} { expr {($w - 2*$m) * (1.5*$w - 2*$m) + ($w/2.0 - 2*$m) * 1.5*$w} }

# Outline
# The width was solved once, at RTL freeze, for the frozen netlist at the starting utilization
# (52%), and is held from then on, so that a change of synthesis settings cannot move the die.
set width 149.58

# Two rows of six macros, each with its pin channel on the west side (rounded up to whole sites),
# and 2 um at the east end for the halo
set width_for_macros [expr {2*$margin + 6*($channel + $site_width + $macro_width) + 2.0}]
if {$width < $width_for_macros} {
  error "the macro array needs a box width of [format %.2f $width_for_macros] um"
}
set starting_utilization [expr {($cell_area + $macro_area) / [core_area $width $margin]}]
if {$starting_utilization > 0.56} {
  error "the netlist fills [format %.1f [expr {100 * $starting_utilization}]]% of the fixed outline, against 52% at RTL freeze"
}

# W/2 must fall on the site grid and 1.5 W on the row grid
if {abs($width / 0.54 - round($width / 0.54)) > 1e-6} {
  error "box width $width um is not a multiple of 0.54 um"
}
set height [expr {3*$width}]
set half [expr {$width/2}]
set waist [expr {1.5*$width}]
puts "Floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "Floorplan: box [format %.2f $width] x [format %.2f $height] um (fixed), [format %.2f $width_for_macros] wide for macros, utilization [format %.4f $starting_utilization]"

# L outline with the northwest quarter cut out
set die [list 0 0  $width 0  $width $height  $half $height  $half $waist  0 $waist]
set core [list $margin $margin  [expr {$width-$margin}] $margin  [expr {$width-$margin}] [expr {$height-$margin}] \
              [expr {$half+$margin}] [expr {$height-$margin}]  [expr {$half+$margin}] [expr {$waist-$margin}] \
              $margin [expr {$waist-$margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Macro array
# Banks 0 and 1 take the lower row (west and east three macros), banks 2 and 3 the upper row.
# Every macro stays R0, so its pins face the channel on its west side and keep their M4 tracks.
proc macro_slot {name} {
  if {![regexp {bank\D{0,4}(\d+).*column\D{0,4}(\d+)} $name -> bank column]} {
    error "no bank and column in macro name $name"
  }
  list $bank $column
}

# Macro rows sit on multiples of 2.16 um, where the M4 tracks and the cell rows meet
set array_bottom [snap_up 15.0 2.16]
set upper_row [snap_up [expr {$array_bottom + $macro_height}] 2.16]
set array_top [expr {$upper_row + $macro_height}]
set taken {}
set slots {}
foreach inst $macros {
  lassign [macro_slot [$inst getName]] bank column
  if {$bank > 3 || $column > 2 || [dict exists $taken $bank,$column]} {
    error "macro [$inst getName] has no free slot (bank $bank, column $column)"
  }
  dict set taken $bank,$column 1
  lappend slots [list [expr {3 * ($bank % 2) + $column}] [expr {$bank / 2}] $bank $column $inst]
}

# West to east, each macro leaves its channel free beside the one before it
foreach row {0 1} {
  set x $margin
  foreach slot [lsort -integer -index 0 [lsearch -all -inline -index 1 $slots $row]] {
    lassign $slot position row bank column inst
    set x [expr {$margin + [snap_up [expr {$x + $channel - $margin}] $site_width]}]
    set y [expr {$row == 0 ? $array_bottom : $upper_row}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "Floorplan: bank $bank column $column at ([format %.3f $x], [format %.3f $y]): [$inst getName]"
    set x [expr {$x + $macro_width}]
  }
}

# Scan flops, before the regions since each one is made anew
source [file join [file dirname [info script]] scan_swap.tcl]

# Regions of the data flow
# Every cell of a unit carries the unit's instance name in front, and goes into its unit's region.
# The pattern "top" takes the cells of the top level itself. Regions are fences for global
# placement alone: the buffers of later steps join no region.
proc make_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {$pattern eq "top" ? [string first . $inst_name] < 0 : [string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no instance of $patterns"
  }
  puts "Floorplan: region $name holds $count instances"
}

# South strip: register file, memory BIST, test control and reset synchronizers
make_region south_strip [list $margin $margin [expr {$width - $margin}] [expr {$array_bottom - $halo}]] \
  {u_regfile.* u_mbist.* u_test_ctrl.* u_core_reset_sync.* u_lite_reset_sync.*}

# Each SRAM wrapper (BIST input mux and compare) in the pin channel of its macro
foreach inst $macros {
  lassign [macro_slot [$inst getName]] bank column
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set wrapper [string map {\\ {}} [$inst getName]]
  regsub {\.[^.]*$} $wrapper {} wrapper
  make_region channel_${bank}_$column [list [expr {$left - $channel}] [um [$box yMin]] $left [um [$box yMax]]] \
    [list "[string map {[ \\[ ] \\]} $wrapper].*"]
}

# Line buffer strip above the macros: input stream, sequencer, write path and bank select, and
# the top level's own logic (macro request fan-out, stall and reset gating)
make_region line_buffer_strip [list $margin [expr {$array_top + $halo}] [expr {$width - $margin}] [expr {$waist - $margin}]] \
  {u_axis_in.* u_line_buffer.* top}

# Upper long leg: the pixel pipeline from the window to the output FIFO
make_region upper_leg [list [expr {$half + $margin}] [expr {$waist - $margin}] [expr {$width - $margin}] [expr {$height - $margin}]] \
  {u_window.* u_guide.* u_gradient.* u_interpolator.* u_stokes.* u_polarization.* u_axis_out.*}

# Pins
# Ports are spread evenly between two points of one die edge, in the order given. Each pin is put
# on a track of its layer, and its centre half a pin length inside the edge, so the whole shape
# lies in the die.
proc place_pins_along {ports layer from to inward} {
  set block [ord::get_db_block]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  if {[$routing_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  lassign $from x0 y0
  lassign $to x1 y1
  lassign $inward dx dy
  set depth 0.042
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
    set x [expr {$x0 + $share * ($x1 - $x0) + $dx * $depth}]
    set y [expr {$y0 + $share * ($y1 - $y0) + $dy * $depth}]
    if {[$routing_layer getDirection] eq "HORIZONTAL"} {
      set y [um [expr {$origin + round(([dbu $y] - $origin) / double($step)) * $step}]]
    } else {
      set x [um [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y]
    incr index
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique -dictionary $names
}

# Input stream with the core clock and reset at the inner corner of the L, on the notch's west face
# of the upper leg. The clock enters lowest, so that no sink is far from it.
place_pins_along {core_clk core_rst_n} M4 [list $half [expr {$waist + 1.0}]] [list $half [expr {$waist + 2.0}]] {1 0}
place_pins_along [ports_matching {s_axis_*}] M4 [list $half [expr {$waist + 4.0}]] [list $half [expr {$waist + 40.0}]] {1 0}

# Output stream on the east edge of the upper leg, beside the output FIFO
place_pins_along [ports_matching {m_axis_*}] M4 [list $width [expr {2.0 * $width}]] [list $width [expr {2.9 * $width}]] {-1 0}

# Test, register port and its clock on the south edge
set south [concat [ports_matching {test_*}] lite_clk lite_rst_n [ports_matching {s_axil_*}]]
place_pins_along $south M5 [list [expr {$margin + 4.0}] 0] [list [expr {$width - $margin - 4.0}] 0] {0 1}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}

# Taps every 25 um along the rows (the kit allows 30), and at both ends of every row piece
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_PDN)

global_connect

# Figures of the floorplan, with the utilization of the synthesized cells and of the cells now
# placed (scan flops and taps included)
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $report "die_width_um [format %.3f $width]"
puts $report "die_height_um [format %.3f $height]"
puts $report "core_margin_um $margin"
puts $report "core_area_um2 [format %.1f [core_area $width $margin]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / [core_area $width $margin]}]]"
puts $report "utilization_target $utilization"
puts $report "placed_cell_area_um2 [format %.1f $placed_area]"
puts $report "utilization_with_scan_and_taps [format %.4f [expr {($placed_area + $macro_area) / [core_area $width $margin]}]]"
puts $report "macro_channel_um $channel"
puts $report "macro_halo_um $halo"
close $report

write_db $::env(FLOW_RESULTS)/floorplan.odb
