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

# inputs that no cell reads
[[allow]]
what = "unread_input"
names = [
  "axi_rdata[5]", "axi_rdata[11]", "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]",
  "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]",
  "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]",
  "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rresp[0]", "axi_rlast",
]
reason = "descriptor bits that the walk ignores (63:55, 52:40, 11 and 5), the low bit of RRESP, which only tells OKAY from EXOKAY, and RLAST, since every read is one beat"

# crossings between core_clk and cfg_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cross_request", "u_command_sync.cross_acknowledge", "u_command_sync.busy", "u_command_sync.enable",
  "u_command_sync.init_done_registered", "u_command_sync.reads_idle"]
reason = "the command handshake's request and acknowledge and the four status bits, each a register of its own domain into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.rst_n_out"]
reason = "core reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.rst_n_out"]
reason = "register port reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_op", "u_registers.cross_data"]
to = ["u_command_sync.op", "u_command_sync.data"]
reason = "command code and data, held by the register side while the request is high and captured in the core at the edge that sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command_sync.snapshot"]
to = ["u_registers.reg_rdata"]
reason = "counter snapshot, held stable by the core between snapshot commands and read by the register port only at the edge that sees the synchronized acknowledgement"

# supply bumps
# The chip feeds the block from bumps over its M9 straps: each rail has a bump over every second strap of
# its net, 45 um apart along the strap, with the rows of VDD and VSS staggered by half that pitch. A 16 um
# pad feeds its strap at three points. The points are written by scripts/power_sources.py from the final DEF.
[power]
sources.VDD = [
  ["M9", 9.180, 17.571],
  ["M9", 9.180, 23.571],
  ["M9", 9.180, 29.571],
  ["M9", 9.180, 62.571],
  ["M9", 9.180, 68.571],
  ["M9", 9.180, 74.571],
  ["M9", 9.180, 107.571],
  ["M9", 9.180, 113.571],
  ["M9", 9.180, 119.571],
  ["M9", 52.380, 17.571],
  ["M9", 52.380, 23.571],
  ["M9", 52.380, 29.571],
  ["M9", 52.380, 62.571],
  ["M9", 52.380, 68.571],
  ["M9", 52.380, 74.571],
  ["M9", 52.380, 107.571],
  ["M9", 52.380, 113.571],
  ["M9", 52.380, 119.571],
  ["M9", 95.580, 17.571],
  ["M9", 95.580, 23.571],
  ["M9", 95.580, 29.571],
  ["M9", 95.580, 62.571],
  ["M9", 95.580, 68.571],
  ["M9", 95.580, 74.571],
  ["M9", 95.580, 107.571],
  ["M9", 95.580, 113.571],
  ["M9", 95.580, 119.571],
  ["M9", 138.780, 17.571],
  ["M9", 138.780, 23.571],
  ["M9", 138.780, 29.571],
  ["M9", 138.780, 62.571],
  ["M9", 138.780, 68.571],
  ["M9", 138.780, 74.571],
  ["M9", 138.780, 107.571],
  ["M9", 138.780, 113.571],
  ["M9", 138.780, 119.571],
  ["M9", 181.980, 17.571],
  ["M9", 181.980, 23.571],
  ["M9", 181.980, 29.571],
  ["M9", 181.980, 62.571],
  ["M9", 181.980, 68.571],
  ["M9", 181.980, 74.571],
]
sources.VSS = [
  ["M9", 3.780, 39.329],
  ["M9", 3.780, 45.329],
  ["M9", 3.780, 51.329],
  ["M9", 3.780, 84.329],
  ["M9", 3.780, 90.329],
  ["M9", 3.780, 96.329],
  ["M9", 46.980, 39.329],
  ["M9", 46.980, 45.329],
  ["M9", 46.980, 51.329],
  ["M9", 46.980, 84.329],
  ["M9", 46.980, 90.329],
  ["M9", 46.980, 96.329],
  ["M9", 90.180, 39.329],
  ["M9", 90.180, 45.329],
  ["M9", 90.180, 51.329],
  ["M9", 90.180, 84.329],
  ["M9", 90.180, 90.329],
  ["M9", 90.180, 96.329],
  ["M9", 133.380, 39.329],
  ["M9", 133.380, 45.329],
  ["M9", 133.380, 51.329],
  ["M9", 133.380, 84.329],
  ["M9", 133.380, 90.329],
  ["M9", 133.380, 96.329],
  ["M9", 176.580, 39.329],
  ["M9", 176.580, 45.329],
  ["M9", 176.580, 51.329],
]
