{
  "top": "lpa_lane",
  "files": [
    "rtl/lpa_pkg.sv",
    "rtl/lpa_clock_gate.sv",
    "rtl/lpa_hazard.sv",
    "rtl/lpa_occlude.sv",
    "rtl/lpa_merge.sv",
    "rtl/lpa_resolve.sv",
    "rtl/lpa_lane_ctrl.sv",
    "rtl/lpa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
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
      "rtl/lpa_clock_mux.sv",
      "rtl/lpa_sync.sv",
      "rtl/lpa_reset_sync.sv",
      "rtl/lpa_reset_stage.sv",
      "rtl/lpa_sram.sv",
      "rtl/lpa_mem_wrap.sv",
      "rtl/lpa_mem_stack.sv",
      "rtl/lpa_distributor.sv",
      "rtl/lpa_tile_sequencer.sv",
      "rtl/lpa_ahb_slave.sv",
      "rtl/lpa_reg_bridge.sv",
      "rtl/lpa_regs.sv",
      "rtl/lpa_mbist.sv",
      "rtl/lpa_top.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/lpa_tb_handshake.sv",
      "tb/lpa_tb_ahb.sv",
      "tb/lpa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=merge"
    ],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpa_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lpa_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
