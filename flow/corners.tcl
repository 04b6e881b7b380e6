# Slow and fast corners for the stages from the clock tree on. The fast corner's views are the slow
# ones with SS turned to FF, and the macro's one typical view serves both.
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The common setup then reads no library again
set ::env(FLOW_LIBS) {}
source [file join [file dirname [info script]] setup.tcl]

# Steps that the router runs with commands of its own
source $::env(FLOW_TOOL_PROCS)

# The clock gates stay the kit cell that the RTL instantiates, which the netlist simulations model
set_dont_use {ICG*}

# Routing markers of a checker report: those that count, and those between a port's pin and a
# notch of the L. The router takes the notch for an obstruction, so every pin on the notch's edges
# touches it. Sign-off's routing check does not count these, and no wire can mend them.
proc routing_markers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [[$block getDieAreaPolygon] getPoints]
  set box [$block getDieArea]
  set notch_edges {}
  set count [llength $die]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die $i] x0 y0
    lassign [lindex $die [expr {($i + 1) % $count}]] x1 y1
    set outer [expr {($x0 == $x1 && ($x0 == [$box xMin] || $x0 == [$box xMax])) ||
                     ($y0 == $y1 && ($y0 == [$box yMin] || $y0 == [$box yMax]))}]
    if {!$outer} {
      lappend notch_edges [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
    }
  }

  set channel [open $file]
  set text [read $channel]
  close $channel
  set counted 0
  set excused 0
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set port_and_notch 0
    if {[regexp {^net:(\S+) obstruction:\s*$} $sources -> net] && [$block findBTerm $net] ne "NULL"} {
      foreach edge $notch_edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && abs($x0 - $ex0) < 0.002 && abs($x1 - $ex0) < 0.002 && min($y0, $y1) >= min($ey0, $ey1) && max($y0, $y1) <= max($ey0, $ey1)} {
          set port_and_notch 1
        }
        if {$ey0 == $ey1 && abs($y0 - $ey0) < 0.002 && abs($y1 - $ey0) < 0.002 && min($x0, $x1) >= min($ex0, $ex1) && max($x0, $x1) <= max($ex0, $ex1)} {
          set port_and_notch 1
        }
      }
    }
    if {$port_and_notch} {
      incr excused
    } else {
      incr counted
    }
  }
  if {$counted + $excused != [regexp -all {violation type} $text]} {
    error "$file holds markers that could not be read"
  }
  list $counted $excused
}

# Insertion delay, skew and slack at each corner, a line each, into a report. The clock figures
# are those of the registers' clock pins, without the macros and clock gates.
proc timing_summary {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    foreach clock {core_clk lite_clk} {
      set latencies [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      puts $summary [format "%s %s insertion_ps %.1f to %.1f mean %.1f skew_ps %.1f" $corner $clock \
        $low $high [mean_clock_arrival $clock $corner] [expr {$high - $low}]]
    }
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $summary
}
