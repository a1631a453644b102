# CLK AND PCLK
# The clocks are asynchronous. Configuration and status cross by a four-phase handshake behind
# synchronizers, so the data paths only need a bound on their skew and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound ;# configuration into the core
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound ;# status back to APB
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks, no hold relation
