# Hand-off constraints of one mode read back on the hand-off netlist and parasitics, at one corner
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set out $::env(READBACK_OUT)
file mkdir $out

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# The kit's Liberty warns about its own tables above. Every warning below this line is about
# the views, and the comparison counts each one against them.
puts "views of $corner $mode read from here"
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_sdc $::env(READBACK_SDC)

# The views leave the port drivers to the chip. The sign-off drives every input, clock ports
# included, with the driver of the block's own constraints, and this session adds the same
# driver to compare its slack with the sign-off's.
set_driving_cell {*}$::env(READBACK_DRIVER) [all_inputs]

read_spef $::env(READBACK_SPEF)
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# Ports without a delay: inputs that are not a clock source, and outputs
check_setup -verbose -no_input_delay -no_output_delay > $out/port_delays.txt
set channel [open $out/port_delays.txt]
set direction ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {missing set_(input|output)_delay\.$} $line -> direction]} {
    continue
  }
  if {$direction ne "" && [regexp {^\s+(\S+)$} $line -> port]} {
    puts "port without delay: $direction $port"
  } elseif {[string trim $line] ne ""} {
    puts "unparsed port check line: $line"
  }
}
close $channel

# Worst slack, in ps whatever the Liberty's unit
set_cmd_units -time ps
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3 > $out/setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $out/hold.txt
puts "views of $corner $mode timed"
