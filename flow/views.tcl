# Hand-off views of the routed block: the constraints of one mode, or the Liberty timing model of
# one corner and, with the slow one, the LEF abstract
set ::clock_tree_built 1
set step $::env(FLOW_VIEW_STEP)
set flow [file dirname [info script]]
set views $::env(FLOW_VIEWS)
set top $::env(FLOW_TOP)

# The port delays count from the register nearest the mean clock arrival, which is chosen when
# the constraints are read. The common setup reads them before the parasitics, when every clock
# wire is still ideal, so they are read here after the SPEF instead. Both corners are loaded, so
# that one register serves the slow and the fast corner alike.
# A model takes one corner alone. With several loaded, the fast model would take the slow
# corner's clock-to-output, which hides hold misses in the chip.
if {$step eq "constraints"} {
  set mode_sdc $::env(FLOW_SDC)
  set ::env(FLOW_SDC) /dev/null
  source [file join $flow corners.tcl]
} else {
  source [file join $flow setup.tcl]
  set corner $::env(FLOW_VIEW_CORNER)
}
read_spef $::env(FLOW_SPEF)

# Constraints without the driving cells
# The model would count the clock port's driving cell into every arc, so the chip would read
# hold from the block some 25 ps better than flat timing does. The driving cells are left out of
# the written constraints, and the model comes from a second session that reads them.
if {$step eq "constraints"} {
  tee -file $::env(FLOW_REPORTS)/read_sdc.txt [list read_sdc $mode_sdc]
  set target $::env(FLOW_VIEW_SDC)
  write_sdc -digits 6 $target.written
  set written [open $target.written]
  set lines [split [read $written] "\n"]
  close $written
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  if {[llength $kept] == [llength $lines]} {
    error "the written constraints hold no driving cell to leave out"
  }
  if {[lsearch -regexp $kept {^\s*set_propagated_clock\M}] < 0} {
    error "the written constraints have no propagated clock"
  }
  set sdc [open $target w]
  puts $sdc [join $kept "\n"]
  close $sdc
  file delete $target.written
} else {
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

# LEF abstract
# The abstract blocks every layer over the die's bounding box, notch included. That would keep
# the sensor receiver out of the notch and the chip's wires off the input pins on its edges, so
# each such obstruction is cut back to the rectangles of the L.
if {$step eq "model" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef.written

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [[$block getDieAreaPolygon] getPoints]
  set edges [lmap from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] { concat $from $to }]
  set rows [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
  set pieces {}
  foreach bottom [lrange $rows 0 end-1] top_y [lrange $rows 1 end] {
    set middle [expr {($bottom + $top_y) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x0 y0 x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top_y / double($dbu)}]]
    }
  }

  set box [$block getDieArea]
  set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  set written [open $views/$top.lef.written]
  set lines [split [read $written] "\n"]
  close $written
  set cut 0
  set in_obstruction 0
  set abstract {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set off [tcl::mathfunc::max {*}[lmap value [list $x0 $y0 $x1 $y1] reference $die { expr {abs($value - $reference)} }]]
      if {$off < 0.0005} {
        lappend abstract {*}$pieces
        incr cut
        continue
      }
    }
    lappend abstract $line
  }
  if {$cut == 0} {
    error "the abstract holds no obstruction over the die to cut back to the outline"
  }
  set lef [open $views/$top.lef w]
  puts -nonewline $lef [join $abstract "\n"]
  close $lef
  file delete $views/$top.lef.written
  puts "abstract: $cut obstructions cut back to [llength $pieces] rectangles of the outline"
}
