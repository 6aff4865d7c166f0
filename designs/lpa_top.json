{
  "top": "lpa_top",
  "files": [
    "rtl/lpa_pkg.sv",
    "rtl/lpa_clock_gate.sv",
    "rtl/lpa_clock_mux.sv",
    "rtl/lpa_sync.sv",
    "rtl/lpa_reset_sync.sv",
    "rtl/lpa_reset_stage.sv",
    "rtl/lpa_hazard.sv",
    "rtl/lpa_occlude.sv",
    "rtl/lpa_merge.sv",
    "rtl/lpa_resolve.sv",
    "rtl/lpa_lane_ctrl.sv",
    "rtl/lpa_lane.sv",
    "rtl/lpa_sram.sv",
    "rtl/lpa_mem_wrap.sv",
    "rtl/lpa_mem_stack.sv",
    "rtl/lpa_distributor.sv",
    "rtl/lpa_tile_sequencer.sv",
    "rtl/lpa_ahb_slave.sv",
    "rtl/lpa_reg_bridge.sv",
    "rtl/lpa_tile_drops.sv",
    "rtl/lpa_regs.sv",
    "rtl/lpa_mbist.sv",
    "rtl/lpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpa_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/lpa_tb_handshake.sv",
      "tb/lpa_tb_ahb.sv",
      "tb/lpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=occlude",
      "+test=tileend",
      "+test=stalls",
      "+test=bist",
      "+test=ahb",
      "+test=reset_main",
      "+test=reset_bus",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=tile_drops",
      "+test=tile_drops_saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lpa_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "lpa_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lpa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
