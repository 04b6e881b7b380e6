# Estimated and extracted parasitics of a routed DEF, as SPEF files for scripts/compare_parasitics.py
set_thread_count $::env(FLOW_THREADS)
set out $::env(PARASITICS_OUT)
file mkdir $out

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(PARASITICS_DEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wire values as the flow's stages set them, then those of a grade
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PARASITICS_SETTINGS)]} {
  source $::env(PARASITICS_SETTINGS)
}
source $::env(FLOW_TOOL_PROCS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Placement estimates without the extraction rules
estimate_parasitics -placement -spef_file $out/placement.spef

# Extraction of the routed wires
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/extracted.spef

# The routed wires are removed before the placement estimate that foretells extraction from the
# rules. With them in place that estimate read about a third more capacitance than on the placed
# database of the same run.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  $net clearGuides
}
puts "measure parasitics: wires of $stripped nets removed"
estimate_parasitics -placement -spef_file $out/placement_rules.spef

# Global routes on the same placement, with the routing stage's layer adjustments
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.05
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $out/global_route.spef
