# Final checks, the final database, netlists, parasitics and timing of the routed design
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set stem final
source [file join [file dirname [info script]] finish_steps.tcl]
