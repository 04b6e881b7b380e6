# core_rst_n and lite_rst_n are asynchronous. Each enters a two-flop
# synchronizer of its own clock and is given that clock at the pin only so that
# every input has one. The delay has no reference pin, since the bounds below
# count from the pin itself.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]

# A core_rst_n edge must reach its synchronizer within one core_clk period,
# counted from the pin without clock latency, so that the wire adds at most one
# cycle to the reset's latency.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock edge to hold against, and its synchronizer takes any arrival.
set_false_path -hold -from [get_ports core_rst_n]

# A lite_rst_n edge must reach its synchronizer within one lite_clk period,
# counted from the pin without clock latency, so that the wire adds at most one
# cycle to the reset's latency.
set_max_delay 1600 -ignore_clock_latency -from [get_ports lite_rst_n]
# lite_rst_n has no clock edge to hold against, and its synchronizer takes any arrival.
set_false_path -hold -from [get_ports lite_rst_n]
