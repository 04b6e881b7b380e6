# Hand-off constraints of one mode at one corner, 1.25 GHz grade
set ::clock_tree_built 1

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

# The port delays count from the register nearest this corner's mean clock arrival, which is
# chosen as the constraints are read, so the parasitics come first
read_spef $::env(FLOW_SPEF)
file mkdir $::env(FLOW_REPORTS)
tee -file $::env(FLOW_REPORTS)/read_sdc.txt [list read_sdc $::env(FLOW_SDC)]

# Driving cells stay out of the view, as in the 1.1 GHz grade's constraints. The chip's timing
# model of the block would otherwise count the clock port's driver into every arc.
set target $::env(FLOW_VIEW_SDC)
write_sdc -digits 6 $target.written
set channel [open $target.written]
set written [split [read $channel] "\n"]
close $channel
file delete $target.written

set view [lsearch -all -inline -not -regexp $written {^\s*set_driving_cell\M}]
if {[llength $view] == [llength $written]} {
  error "no driving cell in the written constraints"
}
if {![llength [lsearch -all -regexp $view {-reference_pin}]]} {
  error "no port delay in the written constraints counts from a register"
}
set channel [open $target w]
puts $channel [join $view "\n"]
close $channel
