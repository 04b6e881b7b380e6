# Static drop of one supply net, fed at the bump points, at the typical corner with the activity
# that the timer assumes by default. It serves the drop map between sign-off runs.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_spef $::env(FLOW_SPEF)

# Macros have no characterized power: each is given the specification's 1.5 mW at full access
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(IR_NET) -vsrc $::env(IR_SOURCES) -voltage_file $::env(IR_VOLTAGES)
