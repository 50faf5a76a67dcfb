# pll clocks
create_clock -name pll_hi -period 943.4 [get_ports pll_hi]
create_clock -name pll_lo -period 1250.0 [get_ports pll_lo]
set_clock_uncertainty -setup 28.0 [get_clocks pll_hi]
set_clock_uncertainty -setup 37.5 [get_clocks pll_lo]
set_clock_uncertainty -hold 8.0 [get_clocks {pll_hi pll_lo}]

# clk_core at the glitch-free mux output
set mux_out [get_pins -of_objects [get_cells *u_clk_mux*u_nand] -filter "direction == output"]
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -combinational $mux_out
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# The other branch is held closed by its turn logic in this mode, so its gate output is taken as
# constant low, which leaves one clock on the mux output.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" $core_stopped_gate] -filter "direction == output"]

# The phases of pll_hi are 471.7 ps, and the mux may add at most 1.5 ps of duty error.
set_min_pulse_width 470.0 $mux_out

# The receive block and the force consumer clock their pi_ and fb_ ports from clk_core_out. The
# port is declared as a forwarded clock, so that it is a clock source and not an untimed output.
# The pi_ and fb_ budgets still count from the mean arrival at this block's registers.
create_generated_clock -name clk_core_out -source $mux_out -master_clock clk_core -combinational [get_ports clk_core_out]

# link and ring clocks
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup $link_setup_uncertainty [get_clocks clk_link]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_link clk_ring}]

# Test mode and scan shift are off in functional operation. Holding scan_mode low selects the
# functional clock on every root and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/soe_common.sdc

# probe ingress and force bus, from the neighbours on clk_core_out
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max [expr {0.50 * $core_period}] [get_ports -filter "direction == input" {pi_* fb_*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports -filter "direction == input" {pi_* fb_*}]
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] [get_ports -filter "direction == output" pi_*]
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] [get_ports -filter "direction == output" fb_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports -filter "direction == output" {pi_* fb_*}]

# link adapter
set link_arrival [at_mean_arrival clk_link]
set_input_delay {*}$link_arrival -max [expr {0.40 * $link_period}] [get_ports -filter "direction == input" lk_*]
set_input_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == input" lk_*]
set_output_delay {*}$link_arrival -max [expr {0.40 * $link_period}] [get_ports -filter "direction == output" lk_*]
set_output_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == output" lk_*]

# register ring
set ring_arrival [at_mean_arrival clk_ring]
set_input_delay {*}$ring_arrival -max 4000.0 [get_ports -filter "direction == input" rg_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports -filter "direction == input" rg_*]
set_output_delay {*}$ring_arrival -max 4000.0 [get_ports -filter "direction == output" rg_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports -filter "direction == output" rg_*]

source constraints/soe_exceptions.sdc

# The chain ports only reach scan inputs, which shift enable keeps deselected in this mode. They are
# bounded like static inputs instead of being cut, so that the path stays visible.
set_max_delay 940.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 940.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
