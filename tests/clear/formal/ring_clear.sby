[tasks]
spec
short
reach

[options]
spec: mode prove
short: mode prove
reach: mode cover
reach: depth 48
multiclock on
timeout 3600

[engines]
spec: abc pdr
short: abc pdr
reach: smtbmc yices

[script]
read_verilog -formal ring_clear_env.v
~short: read_slang --top ring_clear_miter -G RESET_EDGES=3 soe_sync.v soe_rst_sync.v soe_ring_node.v soe_regs.v mutant/soe_sync.v mutant/soe_rst_sync.v mutant/soe_ring_node.v mutant/soe_regs.v ring_clear_miter.sv
short: read_slang --top ring_clear_miter -G RESET_EDGES=0 soe_sync.v soe_rst_sync.v soe_ring_node.v soe_regs.v mutant/soe_sync.v mutant/soe_rst_sync.v mutant/soe_ring_node.v mutant/soe_regs.v ring_clear_miter.sv
prep -top ring_clear_miter

[files]
tests/clear/formal/ring_clear_env.v
tests/clear/formal/ring_clear_miter.sv
rtl/soe_sync.v
rtl/soe_rst_sync.v
rtl/soe_ring_node.v
rtl/soe_regs.v
mutant/soe_sync.v build/clear/formal/mutant/rtl/soe_sync.v
mutant/soe_rst_sync.v build/clear/formal/mutant/rtl/soe_rst_sync.v
mutant/soe_ring_node.v build/clear/formal/mutant/rtl/soe_ring_node.v
mutant/soe_regs.v build/clear/formal/mutant/rtl/soe_regs.v
