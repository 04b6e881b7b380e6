# Every late cell and wire delay three times as long, as in a tree of far too weak buffers
set_timing_derate -late -cell_delay 3.0
set_timing_derate -late -net_delay 3.0
puts "slow tree: late cell and net delays derated by 3.0"
