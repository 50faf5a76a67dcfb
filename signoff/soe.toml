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

# register ring copy, configuration
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold[*]_reg"]
to = ["u_regs.enable_reg", "u_regs.frame_words[*]_reg", "u_regs.stop_mask[*]_reg", "u_regs.vc_mask[*]_reg"]
reason = "The RW registers are held in config_hold on clk_ring for a whole round and loaded on clk_core when the synchronized request toggles."
