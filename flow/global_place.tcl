# Global placement, scan stitching and the checks that stop the flow
source [file join [file dirname [info script]] setup.tcl]

# Placement within the regions of the floorplan. The regions then go, since the buffers of
# repair and of the clock tree join none and need room everywhere, and a second pass weighs the
# nets by timing from there.
global_placement -density 0.6 -pad_left 1 -pad_right 1
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density 0.6 -pad_left 1 -pad_right 1

# Scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

source [file join [file dirname [info script]] checks.tcl]

report_design_area > $::env(FLOW_REPORTS)/area.txt
write_db $::env(FLOW_RESULTS)/global_place.odb
write_verilog $::env(FLOW_RESULTS)/global_place.v
write_def $::env(FLOW_RESULTS)/global_place.def
