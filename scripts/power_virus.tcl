# Power of the final netlist at the typical corner with the activity of a workload run
set out $::env(POWER_OUT)
file mkdir $out

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design gyulor_pdm
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Activity of the run window. The scope is the design instance in the testbench.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

report_power -digits 6 > $out/power_total.txt
report_power -digits 9 -instances [get_cells *] > $out/power_instances.txt
puts "power report written to $out"
