include = ["signoff/soe.limits.toml", "signoff/soe.common.toml"]
design = "eco/design.json"
patience = 4

[vars]
flow = "build/eco"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

# register ring copy, configuration and counter clear
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold[*]_reg"]
to = ["u_regs.enable_reg", "u_regs.frame_words[*]_reg", "u_regs.stop_mask[*]_reg", "u_regs.vc_mask[*]_reg", "u_regs.clear_counts_reg"]
reason = "The RW registers and the counter clear are held in config_hold on clk_ring for a whole round and loaded on clk_core when the synchronized request toggles. The clear adds config_hold[26], held with the rest of the set, and clear_counts, loaded on clk_core at the same edge as the RW registers; ring_clear, the third register it adds, stays on clk_ring."

# The change starts from the routed and repaired database of the released layout, before fill.
[frozen]
start = "build/soe/5_2_eco.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.ring_clear_reg", "u_regs.config_hold[26]_reg", "u_regs.clear_counts_reg"]
reason = "The counter clear adds three registers, each a new sink of a clock tree: u_regs.ring_clear_reg on the clk_ring leaf of the ring node, u_regs.config_hold[26]_reg on the clock gate of the rest of config_hold, and u_regs.clear_counts_reg on the clk_core leaf of acknowledge_core."

# The change's own targets, from its plan (run record "Counter-clear ECO (eco-clear)"): 54 new
# cells, no start cell moved, and the 121 nets that the change connects (54 new, 67 of the start).
[[goal]]
figure = "cells_added"
max = 54

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 121
