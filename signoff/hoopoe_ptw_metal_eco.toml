# Metal-only ECO of the block: CTRL bit 2 (MERGE_DISABLE) built from spare cells on the kit-update ECO's final
# layout, at the kit-update ECO's limits and on the kit revision's views
include = ["signoff/hoopoe_ptw_eco.limits.toml", "signoff/hoopoe_ptw_design.toml"]
design = "design_metal_eco.json"
patience = 3

# the patched RTL's netlist is the equivalence reference
[files]
synth = "build/hoopoe_ptw_metal_eco/synth/hoopoe_ptw.v"
def = "build/hoopoe_ptw_metal_eco/final.def"
gds = "build/hoopoe_ptw_metal_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hoopoe_ptw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hoopoe_ptw_scan.sdc"]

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

# every cell, fill included, stays where the kit-update ECO left it, and only signal metal and vias may change
[frozen]
start = "build/hoopoe_ptw_eco/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# the layers named here are held unchanged, wires, vias and fill: the supply grid above the signal layers, so
# that M1 to M7 and V1 to V6 are the masks that may change
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells placed in the base layers are connected by signal wiring on M1 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
