{
  "top": "wkv_engine",
  "files": [
    "rtl/wkv_mem_256x128.sv",
    "rtl/wkv_mem_64x256.sv",
    "rtl/wkv_mem_128x64.sv",
    "rtl/wkv_mem_64x64.sv",
    "rtl/wkv_clock_gate.sv",
    "rtl/wkv_sync.sv",
    "rtl/wkv_reset_sync.sv",
    "rtl/wkv_clock.sv",
    "rtl/wkv_reg_port.sv",
    "rtl/wkv_regs.sv",
    "rtl/wkv_token_shift.sv",
    "rtl/wkv_weight_buffer.sv",
    "rtl/wkv_lane.sv",
    "rtl/wkv_projection.sv",
    "rtl/wkv_sequencer.sv",
    "rtl/wkv_multiplier.sv",
    "rtl/wkv_exp.sv",
    "rtl/wkv_recip.sv",
    "rtl/wkv_sigmoid.sv",
    "rtl/wkv_dequant.sv",
    "rtl/wkv_recurrence.sv",
    "rtl/wkv_output.sv",
    "rtl/wkv_backend.sv",
    "rtl/wkv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wkv_engine_tb",
    "files": [
      "tb/wkv_model_pkg.sv",
      "tb/wkv_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=extremes",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regs",
      "+test=out_stall",
      "+test=errors",
      "+test=gaps",
      "+test=sequence",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wkv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HFRWKV: A High-Performance Fully On-Chip Hardware Accelerator for RWKV"
    ]
  }
}