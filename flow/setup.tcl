# Libraries, design and constraints for every stage of the layout
set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(FLOW_DB_IN)]} {
  read_db $::env(FLOW_DB_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}
file mkdir $::env(FLOW_REPORTS)
tee -file $::env(FLOW_REPORTS)/read_sdc.txt [list read_sdc $::env(FLOW_SDC)]

# Wire parasitics
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
# The kit gives the two top layers no resistance, which stops the grid analysis. These are the
# sheet values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A grade may fit the wire values and extraction rules to the sign-off's extraction
if {[info exists ::env(FLOW_PARASITICS)]} {
  source $::env(FLOW_PARASITICS)
}

# Cells that the layout must not add. DFFHQx4 has no scan twin, and the x1p and xp cells crowd
# the lower layers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}

# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh alone
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(FLOW_DB_IN)]} {
  set_layers
}
