include = "signoff/soe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/soe/1_synth.v"
odb = "build/soe/6_final.odb"
gds = "build/soe/6_final.gds"

[[mode]]
name = "FULL"
sdc = ["constraints/soe_FULL.sdc"]

[[mode]]
name = "REDUCED"
sdc = ["constraints/soe_REDUCED.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/soe_SHIFT.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# In shift the functional ports are held and sampled by the tester at the shift rate, like the chains.
[[timing.port]]
name = ["pi_*", "fb_*", "lk_*", "rg_*", "st_*"]
modes = ["SHIFT"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
