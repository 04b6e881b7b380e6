# Core clock, 1.25 GHz grade
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register port clock
# lite_clk is core_clk divided by two outside the block. Its rising edges meet
# every other rising edge of core_clk at the pins, so both clocks start at 0 and
# the paths between them are timed as ordinary single-cycle paths.
create_clock -name lite_clk -period 1600 [get_ports lite_clk]
set_clock_uncertainty -setup 27 [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks lite_clk]

# Transfers between core_clk and lite_clk
# The integration notes keep the two clock pins within 20 ps of each other,
# and those 20 ps are added to both uncertainties on these transfers only.
set_clock_uncertainty -setup 47 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 47 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 28 -from [get_clocks lite_clk] -to [get_clocks core_clk]
