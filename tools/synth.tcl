# Synthesis of the block with gatesyn. Inputs come from the make include (tools/tools.mk):
#   SYNTH_OUT (folder), SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS (macros' views last), SYNTH_LEFS,
#   SYNTH_DONT_USE, SYNTH_THREADS, SYNTH_ARGS (options of synthesize), SYNTH_FIGURES (layout estimate).
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as the RTL names them, with the stored value and not its complement, so that
# equivalence and the register checks of sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# Units keep their names on all their cells, so the floorplan can place each in its region. Logic
# is still optimised across the units' borders.
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages {*}$::env(SYNTH_ARGS)
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v

# Counts for the run table: logic cells are all but buffers, ties and macros
set total 0
set buffers 0
set ties 0
set flops 0
set clock_gates 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[string match TIE* $master]} { incr ties }
  if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr clock_gates }
}
set counts [open $out/synth_counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties - $macros}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "clock_gates $clock_gates"
puts $counts "macros $macros"
puts $counts "cell_area_um2 [format %.1f $area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
close $counts
