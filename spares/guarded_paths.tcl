# Nets, clock nets and registers of one mode's worst paths at one corner on a grade's release 2.1
# database, which the spare cells keep away from
set ::clock_tree_built 1
set mode_sdc $::env(FLOW_SDC)
set ::env(FLOW_SDC) /dev/null
set mode $::env(SPARE_MODE)
set corner $::env(SPARE_CORNER)

# One corner a session, as the sign-off times them. With both loaded, the fast corner took the
# slow corner's latency of the divided clock and showed hold misses that the sign-off does not.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_TOOL_PROCS)
set block [ord::get_db_block]

# The port delays count from the mean clock arrival, so the constraints are read once the wires
# are extracted
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Net of a cell pin or a port
proc pin_net {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "path pin $name is neither a cell pin nor a port"
  }
  return [$bterm getNet]
}

# The clock nets from a register's clock pin up to the clock port, through buffers and gates
proc clock_nets_above {inst} {
  set nets {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] 1
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set above NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set above [$input getNet]
      }
    }
    set net $above
  }
  return [dict keys $nets]
}

# The register that ends or starts a path, or nothing for a port or a macro. A path's pins run back
# from its end through the data path to the launching register's clock pin and on up its clock tree.
proc path_register {path_end side} {
  set block [ord::get_db_block]
  set pins [[$path_end path] pins]
  if {$side eq "end"} {
    set pins [list [$path_end pin]]
  }
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
    if {$iterm ne "NULL" && $side eq "end" && [[$iterm getInst] findITerm CLK] ne "NULL" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Setup at the slow corner within 20 ps of the mode's worst, hold at either corner within 5 ps of
# its worst. Hold is also taken up to 15 ps, the flow's 10 ps margin and the window, because the
# router's fast timing reads one 1.25 GHz path 9 ps under the sign-off's and would leave every
# other path that the sign-off finds near the worst outside the window.
set windows [expr {$corner eq "slow" ? {max 20.0 min 5.0} : {min 5.0}}]
set nets {}
set clock_nets {}
set registers {}
set counts {}
foreach {delay window} $windows {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set limit [expr {$delay eq "min" ? max($worst + $window, 15.0) : $worst + $window}]
  set ends 0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
    incr ends
    foreach pin [[$path_end path] pins] {
      set net [pin_net [get_full_name $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        set inst [$iterm getInst]
        dict set registers [$inst getName] 1
        foreach name [clock_nets_above $inst] {
          dict set clock_nets $name 1
        }
      }
    }
  }
  lappend counts [format "%s worst %.1f ps, %d endpoints under %.1f ps" $delay $worst $ends $limit]
}
if {[dict size $nets] == 0} {
  error "no $mode path found within the windows"
}

# Slack of each register that a later clock on its leaf would take: hold of the paths that it
# ends and setup of the paths that it starts, for paths up to 40 ps beyond the window's limit,
# with the mode's worst. A later clock gives the other ends of those paths slack, and a register
# that no such path meets has more. The spare stage gives a leaf to a distant group only where its
# registers keep their goals with the longer clock wire.
set slacks {}
set worsts {}
foreach {delay window} $windows {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  dict set worsts $delay $worst
  set limit [expr {$delay eq "min" ? max($worst + $window, 15.0) : $worst + $window}]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$limit + 40.0}] \
                      -group_path_count 200000 -endpoint_path_count [expr {$delay eq "min" ? 1 : 3}]] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set register [path_register $path_end [expr {$delay eq "min" ? "end" : "start"}]]
    if {$register eq ""} {
      continue
    }
    set key [list $register $delay]
    if {![dict exists $slacks $key] || [dict get $slacks $key] > $slack} {
      dict set slacks $key $slack
    }
  }
}

# Registers that start or end a path at a port in the function, whose clock sets the block's timing
# model at that port
set port_registers {}
if {$mode eq "func"} {
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set register [path_register $path_end end]
    if {$register ne ""} {
      dict set port_registers $register 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set register [path_register $path_end start]
    if {$register ne ""} {
      dict set port_registers $register 1
    }
  }
}

set channel [open $::env(SPARE_GUARDED) w]
puts $channel "# Written by spares/guarded_paths.tcl for mode $mode at the $corner corner: [join $counts {; }]"
foreach {variable names} [list nets $nets clock_nets $clock_nets registers $registers] {
  puts $channel "set ::spare_guarded_$variable {"
  foreach name [lsort [dict keys $names]] {
    puts $channel "  [list $name]"
  }
  puts $channel "}"
}
puts $channel "set ::spare_port_registers {"
foreach name [lsort [dict keys $port_registers]] {
  puts $channel "  [list $name]"
}
puts $channel "}"
puts $channel "set ::spare_corner $corner"
puts $channel "set ::spare_worst_slacks [list $worsts]"
puts $channel "set ::spare_register_slacks {"
foreach key [lsort [dict keys $slacks]] {
  puts $channel "  [list {*}$key [format %.1f [dict get $slacks $key]]]"
}
puts $channel "}"
close $channel
puts "guarded paths of $mode, $corner corner: [join $counts {; }]; [dict size $nets] nets, [dict size $clock_nets] clock nets,\
  [dict size $registers] registers, [dict size $slacks] register slacks,\
  [dict size $port_registers] port registers"
