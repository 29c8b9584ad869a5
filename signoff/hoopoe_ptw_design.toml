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
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.rst_n_out", "u_registers.u_core_reset_sync.stage1",
  "u_registers.u_core_reset_sync.rst_n_out"]
reason = "core reset, asserted asynchronously and released through a two-flop reset synchronizer on core_clk for the core and on cfg_clk for the register port, which acknowledges a crossing access only while the core has stayed out of reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.rst_n_out"]
reason = "register port reset, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_op", "u_registers.cross_data"]
to = ["u_command_sync.op", "u_command_sync.data"]
reason = "command code and data, loaded by the register side at least one edge before it raises the request and held while the request is high, and captured in the core at the first edge that sees the synchronized request high after the core has seen it low since its reset"

[[crossing]]
scheme = "qualified"
from = ["u_command_sync.snapshot"]
to = ["u_registers.reg_rdata"]
reason = "counter snapshot, which changes only at a snapshot command and at the first core edge after a core reset; reg_ack rises with a word loaded at an edge that sees the synchronized acknowledgement of the counter read with no core reset since the request rose, so the core raised that acknowledgement after the word last changed"
