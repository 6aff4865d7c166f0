{
  "top": "lpa_top",
  "files": [
    "build/eco/src/rtl/lpa_pkg.sv",
    "build/eco/src/rtl/lpa_clock_gate.sv",
    "build/eco/src/rtl/lpa_clock_mux.sv",
    "build/eco/src/rtl/lpa_sync.sv",
    "build/eco/src/rtl/lpa_reset_sync.sv",
    "build/eco/src/rtl/lpa_reset_stage.sv",
    "build/eco/src/rtl/lpa_hazard.sv",
    "build/eco/src/rtl/lpa_occlude.sv",
    "build/eco/src/rtl/lpa_merge.sv",
    "build/eco/src/rtl/lpa_resolve.sv",
    "build/eco/src/rtl/lpa_lane_ctrl.sv",
    "build/eco/src/rtl/lpa_lane.sv",
    "build/eco/src/rtl/lpa_sram.sv",
    "build/eco/src/rtl/lpa_mem_wrap.sv",
    "build/eco/src/rtl/lpa_mem_stack.sv",
    "build/eco/src/rtl/lpa_distributor.sv",
    "build/eco/src/rtl/lpa_tile_sequencer.sv",
    "build/eco/src/rtl/lpa_ahb_slave.sv",
    "build/eco/src/rtl/lpa_reg_bridge.sv",
    "build/eco/src/rtl/lpa_tile_drops.sv",
    "build/eco/src/rtl/lpa_regs.sv",
    "build/eco/src/rtl/lpa_mbist.sv",
    "build/eco/src/rtl/lpa_top.sv"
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
      "build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/eco/src/tb/lpa_tb_handshake.sv",
      "build/eco/src/tb/lpa_tb_ahb.sv",
      "build/eco/src/tb/lpa_tb.sv"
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
  "model": "build/eco/src/model/lpa_model.py",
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
