models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_64x21.sv
models/fakeram7_64x28.sv
models/fakeram7_256x34.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
models/fakeregfile_128x64.sv
rtl/ptw_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_1rw.sv
rtl/sram_1r1w.sv
rtl/ptw_queue.sv
rtl/ptw_walk_cache.sv
rtl/ptw_walk_table.sv
rtl/ptw_sequencer.sv
rtl/ptw_fan_out.sv
rtl/ptw_core.sv
rtl/ptw_intake.sv
rtl/ptw_response.sv
rtl/ptw_registers.sv
rtl/ptw_command_sync.sv
rtl/hoopoe_ptw.sv
tb/ptw_tb_pkg.sv
tb/hoopoe_ptw_tb.sv
