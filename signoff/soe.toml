include = ["signoff/soe.limits.toml", "signoff/soe.common.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/soe"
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
reason = "The RW registers and the counter clear are held in config_hold on clk_ring for a whole round and loaded on clk_core when the synchronized request toggles. config_hold[26] holds the clear with the rest of the set, and clear_counts is loaded on clk_core at the same edge as the RW registers."

