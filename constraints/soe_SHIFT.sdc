# pll clocks keep running and clock only the glitch-free mux in shift
create_clock -name pll_hi -period 943.4 [get_ports pll_hi]
create_clock -name pll_lo -period 1250.0 [get_ports pll_lo]
set_clock_uncertainty -setup 28.0 [get_clocks pll_hi]
set_clock_uncertainty -setup 37.5 [get_clocks pll_lo]
set_clock_uncertainty -hold 8.0 [get_clocks {pll_hi pll_lo}]

# shift clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# Each root gets a clock of its own from scan_clk, so that chains and port budgets keep their
# functional clock names.
set core_root [get_pins -of_objects [get_cells *u_clk_mux*u_test_mux] -filter "direction == output"]
set link_root [get_pins -of_objects [get_cells *u_clk_mux*u_test_mux_link] -filter "direction == output"]
set ring_root [get_pins -of_objects [get_cells *u_clk_mux*u_test_mux_ring] -filter "direction == output"]
create_generated_clock -name clk_core -source [get_ports scan_clk] -master_clock scan_clk -combinational $core_root
create_generated_clock -name clk_link -source [get_ports scan_clk] -master_clock scan_clk -combinational $link_root
create_generated_clock -name clk_ring -source [get_ports scan_clk] -master_clock scan_clk -combinational $ring_root
set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk clk_core clk_link clk_ring}]
set_clock_uncertainty -hold 8.0 [get_clocks {scan_clk clk_core clk_link clk_ring}]

# forwarded core clock, as in functional operation
create_generated_clock -name clk_core_out -source $core_root -master_clock clk_core -combinational [get_ports clk_core_out]

# Shift selects scan_clk on every root and the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets released while it shifts. With scan_mode high they
# bypass their synchronizers, so a reset pin would otherwise reach lk_rx_ready
# through logic alone.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n ring_rst_n}]

source constraints/soe_common.sdc

# Chains 0 to 5 run on the core root, chain 6 on the link root and chain 7 on the ring root.
set core_arrival [at_mean_arrival clk_core]
set link_arrival [at_mean_arrival clk_link]
set ring_arrival [at_mean_arrival clk_ring]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_arrival -max 4000.0 $core_chains
set_input_delay {*}$core_arrival -min 0.0 $core_chains
set_output_delay {*}$core_arrival -max 4000.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs
set_input_delay {*}$link_arrival -max 4000.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_arrival -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_arrival -max 4000.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_arrival -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$ring_arrival -max 4000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 4000.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]

# functional ports, driven and sampled by the tester at the shift rate
set_input_delay {*}$core_arrival -max 4000.0 [get_ports -filter "direction == input" {pi_* fb_*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports -filter "direction == input" {pi_* fb_*}]
set_output_delay {*}$core_arrival -max 4000.0 [get_ports -filter "direction == output" {pi_* fb_*}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports -filter "direction == output" {pi_* fb_*}]
set_input_delay {*}$link_arrival -max 4000.0 [get_ports -filter "direction == input" lk_*]
set_input_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == input" lk_*]
set_output_delay {*}$link_arrival -max 4000.0 [get_ports -filter "direction == output" lk_*]
set_output_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == output" lk_*]
set_input_delay {*}$ring_arrival -max 4000.0 [get_ports -filter "direction == input" rg_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports -filter "direction == input" rg_*]
set_output_delay {*}$ring_arrival -max 4000.0 [get_ports -filter "direction == output" rg_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports -filter "direction == output" rg_*]

source constraints/soe_exceptions.sdc
