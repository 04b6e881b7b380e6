# Steps of the 1.25 GHz grade's layout that the router runs with commands or options of its own.
# They are those of tools/layout.tcl, with the router's extraction calibrated to the sign-off's.
source [file join [file dirname [info script]] layout.tcl]

# Extraction rules for the repair and timing steps on routed wires, and for the estimates that
# the router foretells from them. With the kit's rules the router's extraction reads more
# capacitance than the sign-off's. Fitted net by net over each layer's share of the wire, the
# excess is a factor of 1.25 on M2, 1.05 to 1.12 on M3 to M6 and 0.95 on M7 (run r18), so the
# rules are copied with the coupling and fringe capacitance of these layers scaled back, and the
# copy is named in their place.
proc use_extraction_rules {file} {
  set scale {2 0.80 3 0.89 4 0.935 5 0.945 6 0.95 7 1.05}
  set number {[-+0-9.eE]+}
  set rules [file join $::env(FLOW_RESULTS) extraction_1250.rules]
  set source [open $file]
  set copy [open $rules w]
  set layer 0
  set table {}
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal (\d+) (\w+)} $line -> layer table]} {
      puts $copy $line
      continue
    }
    if {$table ne "RESOVER" && [dict exists $scale $layer] &&
        [regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s*$" $line -> distance coupling fringe resistance]} {
      set factor [dict get $scale $layer]
      set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$scaled == 0} {
    error "no capacitance table of M2 to M7 found in $file"
  }
  set_extraction_rules_file $rules
}
