# asynchronous inputs
# The rate select and the resets only enter two-stage synchronizers (the resets through their
# asynchronous clear), so they get a bound of one core period and no hold check.
set_max_delay 940.0 -ignore_clock_latency -from [get_ports {clk_sel core_rst_n link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {clk_sel core_rst_n link_rst_n ring_rst_n}]

# The swap latency counts 0.3 ns from the st_ack pins to the first synchronizer stage.
set_max_delay 300.0 -ignore_clock_latency -from [get_ports st_ack*]
set_false_path -hold -from [get_ports st_ack*]

# The stop requests go to emulated clock domains that are asynchronous to clk_core.
set_max_delay 940.0 -ignore_clock_latency -to [get_ports st_req*]
set_false_path -hold -to [get_ports st_req*]

# clock domain crossings
# Gray pointers, handshake data and the mux turn all end in two-stage synchronizers or in data held
# stable by a synchronized handshake. A bound of one core period keeps the Gray bits within one
# source cycle of each other, and hold is not checked because the clocks are asynchronous.
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks pll_hi] -to [get_clocks pll_lo]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks pll_lo] -to [get_clocks pll_hi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks pll_hi] -to [get_clocks pll_lo]
set_false_path -hold -from [get_clocks pll_lo] -to [get_clocks pll_hi]
