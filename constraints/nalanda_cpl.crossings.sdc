# the ring's request and the status acknowledge reach the core through two-stage
# synchronizers, with handshake data held stable around them: bound every such
# path to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold does not apply across the asynchronous handshake into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# the core's acknowledge, status request and status data reach the ring the same
# way: bound every such path to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold does not apply across the asynchronous handshake into the ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# core_rst_n is asserted asynchronously and released through the core's reset
# synchronizer: bound its paths to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n likewise, through the ring's reset synchronizer, within one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports ring_rst_n]
