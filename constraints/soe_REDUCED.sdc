# clk_core runs from pll_lo, the link at 500 MHz
set core_source pll_lo
set core_stopped_gate *u_gate_hi*
set core_period 1250.0
set core_setup_uncertainty 37.5
set link_period 2000.0
set link_setup_uncertainty 60.0

source constraints/soe_functional.sdc
