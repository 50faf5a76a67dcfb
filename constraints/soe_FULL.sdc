# clk_core runs from pll_hi, the link at 1.0 GHz
set core_source pll_hi
set core_stopped_gate *u_gate_lo*
set core_period 943.4
set core_setup_uncertainty 28.0
set link_period 1000.0
set link_setup_uncertainty 30.0

source constraints/soe_functional.sdc
