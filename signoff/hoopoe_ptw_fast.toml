# Speed grade: the block closed at 1.0 GHz on the kit revision's views, in the block's outline and pin plan
include = ["signoff/hoopoe_ptw_fast.limits.toml", "signoff/hoopoe_ptw_design.toml"]
design = "design_fast.json"
patience = 3

[files]
synth = "build/hoopoe_ptw_fast/synth/hoopoe_ptw.v"
def = "build/hoopoe_ptw_fast/final.def"
gds = "build/hoopoe_ptw_fast/final.gds"

# the block's constraints, with core_clk at 1.0 ns in the functional mode; scan shift as the block's
[[mode]]
name = "func"
sdc = ["constraints/hoopoe_ptw_func.sdc"]
vars = { core_clk_period_ps = "1000" }

[[mode]]
name = "scan"
sdc = ["constraints/hoopoe_ptw_scan.sdc"]

# the kit revision's views: Liberty without the banned cells, and M1 to M7 capacitance raised by 12%; the
# grade maps to SLVT too, for combinational cells only, since the revision has no SLVT register
[[corner]]
name = "SS"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_SS.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_SS.lib",
  "build/kit_revised/lib/asap7sc7p5t_SLVT_SS.lib"]
rcx = "build/kit_revised/rcx_revised.rules"

[[corner]]
name = "TT"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_TT.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_TT.lib",
  "build/kit_revised/lib/asap7sc7p5t_SLVT_TT.lib"]
rcx = "build/kit_revised/rcx_revised.rules"

[[corner]]
name = "FF"
lib = ["build/kit_revised/lib/asap7sc7p5t_LVT_FF.lib", "build/kit_revised/lib/asap7sc7p5t_RVT_FF.lib",
  "build/kit_revised/lib/asap7sc7p5t_SLVT_FF.lib"]
rcx = "build/kit_revised/rcx_revised.rules"
