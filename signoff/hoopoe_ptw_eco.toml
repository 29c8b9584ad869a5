include = ["signoff/hoopoe_ptw_eco.limits.toml", "signoff/hoopoe_ptw_design.toml"]
design = "design.json"
patience = 3

# the ECO changes no RTL, so the frozen synthesis netlist stays the reference
[files]
synth = "build/hoopoe_ptw/synth/hoopoe_ptw.v"
def = "build/hoopoe_ptw_eco/final.def"
gds = "build/hoopoe_ptw_eco/final.gds"

# functional and scan shift modes, from the block's constraints
[[mode]]
name = "func"
sdc = ["constraints/hoopoe_ptw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hoopoe_ptw_scan.sdc"]

# the kit revision's views: Liberty without the banned cells, and M1 to M7 capacitance raised by 12%
[[corner]]
name = "SS"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_SS.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_SS.lib"]
rcx = "build/kit_revised/rcx_revised.rules"

[[corner]]
name = "TT"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_TT.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_TT.lib"]
rcx = "build/kit_revised/rcx_revised.rules"

[[corner]]
name = "FF"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_FF.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_FF.lib"]
rcx = "build/kit_revised/rcx_revised.rules"

# outline, pins and macros as frozen; the ECO moves no cell of the frozen database
[frozen]
start = "build/hoopoe_ptw/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# at most 5% of the frozen standard cells added, removed, resized or moved
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.05
