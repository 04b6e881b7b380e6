# Scan chains by location: fifteen chains through the core_clk flops and chain 15 through the
# lite_clk flops, from test_scan_in[i] to test_scan_out[i]. Flops are taken in a serpentine over
# bands of rows, so neighbours in a chain stand close together.
set block [ord::get_db_block]
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# Driver of a net, through buffers, inverters and clock gates, up to a port
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock, and the first stages of the reset synchronizers
set flops [dict create core_clk {} lite_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [net_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not from core_clk or lite_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$y / $band}] $x]
  if {[net_source [[$inst findITerm D] getNet]] in {core_rst_n lite_rst_n}} {
    lappend first_stages $inst
  }
}

proc serpentine {entries} {
  set ordered {}
  set row -1
  set run {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {
    if {[lindex $entry 1] != $row} {
      lappend ordered {*}[expr {$row % 2 ? [lreverse $run] : $run}]
      set row [lindex $entry 1]
      set run {}
    }
    lappend run [lindex $entry 0]
  }
  lappend ordered {*}[expr {$row % 2 ? [lreverse $run] : $run}]
}

set core_flops [serpentine [dict get $flops core_clk]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $core_count / 15}]
  set last [expr {($chain + 1) * $core_count / 15 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $flops lite_clk]]

# A chain must not end on a synchronizer's first stage, whose output would then reach a port
# untimed. Such a flop trades places with the one before it.
set chains [lmap members $chains {
  if {[lindex $members end] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set members
}]

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch, and take the scan outputs off the constant that the RTL gives them
set order [open $::env(FLOW_RESULTS)/scan_chains.tsv w]
puts $order "chain\tposition\tclock\tinstance"
set chain 0
foreach members $chains {
  set clock [expr {$chain == 15 ? "lite_clk" : "core_clk"}]
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $order "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
  incr chain
}
close $order

# Tie cells and port buffers that drove the scan outputs are left without a load, and go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
        break
      }
    }
  }
}
puts "Scan: [join [lmap members $chains {llength $members}] { }] flops in chains 0 to 15"
