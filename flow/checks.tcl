# Checks that stop the flow: unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supply pins. Each writes its findings to the reports folder.
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set failures {}

proc report_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  lsearch -all -inline -not $lines {}
}

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.txt
if {[llength [report_lines $reports/check_setup.txt]] > 0} {
  lappend failures "unconstrained endpoints, see check_setup.txt"
}

# Constraints that match nothing, or objects of the wrong kind, as the timer warned on reading
set sdc_warnings [lsearch -all -inline [report_lines $reports/read_sdc.txt] {*WARNING STA-*}]
if {[llength $sdc_warnings] > 0} {
  lappend failures "[llength $sdc_warnings] constraint warnings, see read_sdc.txt"
}

# Macros inside the die, on the manufacturing grid and apart from each other
proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set die [[$block getDieAreaPolygon] getPoints]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults [open $reports/macro_check.txt w]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $macro_faults "$name is not fixed"
  }
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside_polygon $x $y $die]} {
      puts $macro_faults "$name corner ($x, $y) lies outside the die"
    }
  }
  foreach point $die {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      puts $macro_faults "$name covers the die corner ($x, $y)"
    }
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    puts $macro_faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      puts $macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list $x0 $y0 $x1 $y1]
}
close $macro_faults
if {[llength [report_lines $reports/macro_check.txt]] > 0} {
  lappend failures "illegal macros, see macro_check.txt"
}

# Every supply pin of every cell and macro on its supply net, and both grids whole
set supply_faults [open $reports/supply_check.txt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts $supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
close $supply_faults
if {[llength [report_lines $reports/supply_check.txt]] > 0} {
  lappend failures "unconnected supply pins, see supply_check.txt"
}
# Cells are not yet on their rows, so the grid is checked as it stands, shapes alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.txt} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  error "checks failed: [join $failures {; }]"
}
puts "Checks: constraints, endpoints, macros and supply pins are clean"
