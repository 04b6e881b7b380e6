# Timing of test_mbist_en at core_clk on the hand-off netlist and parasitics, at one corner
set corner $::env(REQUEST_CORNER)
set out $::env(REQUEST_OUT)
file mkdir $out

foreach lef $::env(REQUEST_LEFS) {
  read_lef $lef
}
foreach lib $::env(REQUEST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REQUEST_NETLIST)
link_design $::env(REQUEST_TOP)
read_sdc $::env(REQUEST_SDC)
set_driving_cell {*}$::env(REQUEST_DRIVER) [all_inputs]
read_spef $::env(REQUEST_SPEF)
set_cmd_units -time ps

# Setup at the slow corner, hold at the fast one, from each edge of the pin
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set misses 0
foreach edge {rise fall} {
  set ends [find_timing_paths -${edge}_from [get_ports test_mbist_en] \
              -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    puts "bist request $corner $delay $edge: MISS no timed path starts at test_mbist_en"
    incr misses
    continue
  }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  foreach path_end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  set clocks [lsort -unique [lmap path_end $ends { get_name [[$path_end target_clk_edge] clock] }]]
  puts [format "bist request %s %s %s: %d endpoints at %s, worst slack %.3f ps" $corner $delay $edge \
          [llength $ends] [join $clocks ,] $worst]
  if {$clocks ne "core_clk"} {
    puts "bist request $corner $delay $edge: MISS an endpoint is captured by [join $clocks ,], not core_clk alone"
    incr misses
  }
  if {$worst < 0} {
    puts "bist request $corner $delay $edge: MISS negative slack"
    incr misses
  }
  report_checks -${edge}_from [get_ports test_mbist_en] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${delay}_${edge}.txt
}

# The hand-off timing model of this corner must carry the pin's check against core_clk
set model $::env(REQUEST_MODEL)
set channel [open $model]
set text [read $channel]
close $channel
set start -1
if {[regexp -indices {pin\s*\(\s*"?test_mbist_en"?\s*\)} $text found]} {
  set start [lindex $found 0]
}
set check [expr {$corner eq "FF" ? "hold_rising" : "setup_rising"}]
set block [string range $text $start [expr {$start + 20000}]]
if {[regexp -indices -start 10 {\n\s*pin\s*\(} $block next]} {
  set block [string range $block 0 [lindex $next 0]]
}
if {$start < 0 || ![regexp "timing_type\\s*:\\s*\"?$check\"?" $block] || ![regexp {related_pin\s*:\s*"?core_clk"?} $block]} {
  puts "bist request $corner: MISS [file tail $model] has no $check check of test_mbist_en against core_clk"
  incr misses
} else {
  puts "bist request $corner: [file tail $model] holds the $check check of test_mbist_en against core_clk"
}

if {$misses > 0} {
  puts "bist request $corner: FAIL"
  exit 1
}
puts "bist request $corner: PASS"
