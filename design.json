{
  "top": "hoopoe_ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1rw.sv",
    "rtl/sram_1r1w.sv",
    "rtl/ptw_queue.sv",
    "rtl/ptw_walk_cache.sv",
    "rtl/ptw_walk_table.sv",
    "rtl/ptw_sequencer.sv",
    "rtl/ptw_fan_out.sv",
    "rtl/ptw_core.sv",
    "rtl/ptw_intake.sv",
    "rtl/ptw_response.sv",
    "rtl/ptw_registers.sv",
    "rtl/ptw_command_sync.sv",
    "rtl/hoopoe_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoopoe_ptw_tb",
    "files": [
      "tb/ptw_tb_pkg.sv",
      "tb/hoopoe_ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge +seed=1",
      "+test=faults +seed=2",
      "+test=invalidate +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptw_reference.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_64x28",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hoopoe_ptw/setup.tcl",
    "sdc": [
      "constraints/hoopoe_ptw_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Prototyping and Parameterised based Resource Evaluation of Network on Chip Architecture"
    ]
  }
}