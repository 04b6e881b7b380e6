# Start nets on the worst scan shift paths of a grade's hand-off database, which the frame-counter
# ECO keeps its new wires away from
set ::clock_tree_built 1
set mode_sdc $::env(FLOW_SDC)
set ::env(FLOW_SDC) /dev/null
source $::env(FLOW_SCRIPTS)/corners.tcl
set block [ord::get_db_block]

# The port delays of scan shift count from the mean clock arrival, so the constraints are read
# once the wires are extracted
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# The ECO's own goal lets the worst shift slack fall by 2 ps. Coupling from new wires slowed the
# worst shift path by up to 14 ps, so every path within 30 ps of the worst is kept clear.
set window 30.0
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set nets {}
set ends 0
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max [expr {$worst + $window}] \
                    -group_path_count 1000 -endpoint_path_count 4] {
  incr ends
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "shift path pin $name is neither a cell pin nor a port"
      }
      set net [$bterm getNet]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
if {$ends == 0 || [dict size $nets] == 0} {
  error "no scan shift path found within $window ps of the worst slack ($worst ps)"
}

set channel [open $::env(ECO_GUARDED_NETS) w]
puts $channel "# Written by eco/shift_paths.tcl: worst shift slack [format %.1f $worst] ps, $ends paths within $window ps"
puts $channel "set ::eco_guarded_nets {"
foreach name [lsort [dict keys $nets]] {
  puts $channel "  [list $name]"
}
puts $channel "}"
close $channel
puts [format "shift paths: worst slack %.1f ps, %d paths, %d nets kept clear" $worst $ends [dict size $nets]]
