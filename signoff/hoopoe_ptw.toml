include = "signoff/hoopoe_ptw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hoopoe_ptw/synth/hoopoe_ptw.v"
def = "build/hoopoe_ptw/final.def"
gds = "build/hoopoe_ptw/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hoopoe_ptw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hoopoe_ptw_scan.sdc"]

# kit macros, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by placement after synthesis"
