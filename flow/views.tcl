# Hand-off views of the routed block, one corner a session: the mode's constraints as written
# for that corner, the Liberty timing model and, once, the LEF abstract.
# With several corners loaded, the fast model would take the slow corner's clock-to-output, which
# hides hold misses in the chip, so each corner has a session of its own.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEWS)
set top $::env(FLOW_TOP)
read_spef $::env(FLOW_SPEF)

# Constraints without the driving cells
# The model would count the clock port's driving cell into every arc, so the chip would read
# hold from the block some 25 ps better than flat timing does. The driving cells are left out of
# the written constraints, and the model comes from a second session that reads them.
if {$::env(FLOW_VIEW_STEP) eq "constraints"} {
  write_sdc -digits 6 $views/${top}_$corner.written.sdc
  set written [open $views/${top}_$corner.written.sdc]
  set lines [split [read $written] "\n"]
  close $written
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  if {[llength $kept] == [llength $lines]} {
    error "the written constraints hold no driving cell to leave out"
  }
  set sdc [open $views/${top}_$corner.sdc w]
  puts $sdc [join $kept "\n"]
  close $sdc
  file delete $views/${top}_$corner.written.sdc
} else {
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
  }
}
