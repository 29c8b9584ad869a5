include = ["signoff/hoopoe_ptw.limits.toml", "signoff/hoopoe_ptw_design.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/hoopoe_ptw/synth/hoopoe_ptw.v"
def = "build/hoopoe_ptw/final.def"
gds = "build/hoopoe_ptw/final.gds"

# functional and scan shift modes, from the block's constraints
[[mode]]
name = "func"
sdc = ["constraints/hoopoe_ptw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hoopoe_ptw_scan.sdc"]
