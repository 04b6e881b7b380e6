# Clock insertion delay, skew and clock-pin slew of the routed layout, for one corner and one mode
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set out $::env(CLOCK_OUT)
file mkdir $out

# Limits of the specification, in ps, by the port that feeds the tree
set insertion_limits {core_clk 350 lite_clk 420}
set skew_limit 80

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Clock-path slew limits of the SDC, recorded as it sets them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_slew_limits $args
  }
  sdc_set_max_transition {*}$args
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: the extracted SPEF of the corner, or an estimate from placement before routing
if {$::env(CLOCK_SPEF) eq "placement"} {
  source $::env(CLOCK_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "from [file tail $::env(CLOCK_SPEF)]"
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

if {[info exists ::env(CLOCK_EXTRA)] && $::env(CLOCK_EXTRA) ne ""} {
  source $::env(CLOCK_EXTRA)
  set parasitics "$parasitics, with [file tail $::env(CLOCK_EXTRA)]"
}
report_worst_slack -max > $out/worst_slack.txt

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# Tree of each clock port: every pin through buffers, inverters and clock gates, down to the
# register clock pins, and the driver of every loaded net of it
proc clock_tree {port} {
  set tree {}
  set sinks {}
  set drivers {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  if {$root eq "NULL"} {
    miss "port $port drives no net"
    return [list {} {} {}]
  }
  set nets [list [list [get_nets [$root getName]] $port]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend drivers $driver
    }
    foreach pin $loads {
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree $output
          foreach next [get_nets -quiet -of_objects $output] {
            lappend nets [list $next [get_full_name $output]]
          }
        }
      } else {
        miss "$port reaches [get_full_name $pin], an input of the logic cell $master"
      }
    }
  }
  list $tree $sinks $drivers
}

# Latency of a register clock pin: the late arrival of the rising edge, with the SDC's derates.
# A pin that no rising edge reaches has none.
proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

set latency_file [open $out/latency.txt w]
set sink_latency {}
set clock_sinks {}
set tree_pins {}
set tree_drivers {}
set register_pins {}
foreach port {core_clk lite_clk} {
  lassign [clock_tree $port] tree sinks drivers
  lappend tree_pins {*}$tree
  lappend tree_drivers {*}$drivers
  lappend register_pins {*}$sinks
  if {[llength $sinks] == 0} {
    miss "$port reaches no register"
    continue
  }
  set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
  set values {}
  set unclocked {}
  foreach pin $sinks {
    set value [latency $pin]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      puts $latency_file "$clock $port [get_full_name $pin] none"
      continue
    }
    lappend values $value
    dict set sink_latency [get_full_name [get_cells -of_objects $pin]] [list $port $value]
    dict lappend clock_sinks $clock $value
    puts $latency_file [format "%s %s %s %.1f" $clock $port [get_full_name $pin] $value]
  }
  if {[llength $unclocked] > 0} {
    miss "no rising edge of $port reaches [llength $unclocked] of [llength $sinks] register clock pins, such as [lindex $unclocked 0]"
  }
  if {[llength $values] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set limit [dict get $insertion_limits $port]
  puts [format "%s %s: %s tree, %d registers, insertion delay %.1f to %.1f ps, limit %d" \
    $corner $mode $port [llength $sinks] $low $high $limit]
  if {$high > $limit} {
    miss [format "%s tree: insertion delay %.1f ps, above %d" $port $high $limit]
  }
}
close $latency_file

# Skew within each clock: the latest register clock pin less the earliest
foreach {clock values} $clock_sinks {
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "%s %s: %s skew %.1f ps over %d registers, limit %d" $corner $mode $clock $skew [llength $values] \
    $skew_limit]
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps, above %d" $clock $skew $skew_limit]
  }
}

# Skew between core_clk and lite_clk, where they are two clocks, on the register pairs that a path
# joins: every lite_clk register with each core_clk register in its fan-in and fan-out
if {[dict size $clock_sinks] == 2} {
  set worst 0.0
  set worst_pair ""
  set pairs 0
  dict for {register entry} $sink_latency {
    lassign $entry port value
    if {$port ne "lite_clk"} {
      continue
    }
    set cell [get_cells $register]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set partners [concat \
      [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
      [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    foreach partner $partners {
      set name [get_full_name $partner]
      if {![dict exists $sink_latency $name] || [lindex [dict get $sink_latency $name] 0] ne "core_clk"} {
        continue
      }
      incr pairs
      set difference [expr {abs([lindex [dict get $sink_latency $name] 1] - $value)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_pair "$register and $name"
      }
    }
  }
  if {$pairs == 0} {
    miss "no path joins a lite_clk register to a core_clk register"
  } else {
    puts [format "%s %s: skew between core_clk and lite_clk %.1f ps over %d register pairs (%s), limit %d" \
      $corner $mode $worst $pairs $worst_pair $skew_limit]
    if {$worst > $skew_limit} {
      miss [format "skew between core_clk and lite_clk %.1f ps at %s, above %d" $worst $worst_pair $skew_limit]
    }
  }
}

# Parasitics on every net of the trees, which the timer would otherwise take as ideal wires
set channel [open $out/annotation.txt]
set unannotated [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set unannotated [dict create {*}[concat {*}[lmap driver $unannotated {list [string trim $driver] 1}]]]
set bare {}
foreach driver $tree_drivers {
  if {[dict exists $unannotated $driver]} {
    lappend bare $driver
  }
}
if {[llength $bare] > 0} {
  miss "[llength $bare] clock nets have no parasitics, such as the one driven by [lindex $bare 0]"
}

# Slew at every pin of the trees
set slew_file [open $out/slew.txt w]
set highest 0.0
set highest_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    miss "no slew at [get_full_name $pin]"
    continue
  }
  puts $slew_file [format "%s %.1f" [get_full_name $pin] $slew]
  if {$slew > $highest} {
    set highest $slew
    set highest_pin [get_full_name $pin]
  }
}
close $slew_file
set register_slew [tcl::mathfunc::max 0.0 {*}[lmap pin $register_pins {get_property $pin slew_max}]]
puts [format "%s %s: clock slew at most %.1f ps over %d tree pins, at %s, and at most %.1f ps at the %d register clock pins" \
  $corner $mode $highest [llength $tree_pins] $highest_pin $register_slew [llength $register_pins]]
if {[llength $clock_slew_limits] == 0} {
  puts "$corner $mode: the SDC sets no clock-path slew limit, so the slew is measured and not judged here"
}
foreach arguments $clock_slew_limits {
  set limit [lsearch -inline -regexp $arguments {^[0-9.]+$}]
  if {$limit eq ""} {
    miss "unparsed clock-path slew limit: set_max_transition $arguments"
  } elseif {$highest > $limit} {
    miss [format "clock slew %.1f ps at %s, above the SDC's clock-path limit of %s" $highest $highest_pin $limit]
  } else {
    puts "$corner $mode: clock slew within the SDC's clock-path limit of $limit"
  }
}

if {[llength $misses] > 0} {
  puts "clock tree $corner $mode: FAIL, [llength $misses] misses, parasitics $parasitics"
  exit 1
}
puts "clock tree $corner $mode: PASS, parasitics $parasitics"
