{
  "top": "trg_top",
  "files": [
    "rtl/trg_top.v",
    "rtl/trg_capture.v",
    "rtl/trg_word.v",
    "rtl/trg_range.v",
    "rtl/trg_edge.v",
    "rtl/trg_event_hub.v",
    "rtl/trg_arm_matrix.v",
    "rtl/trg_report.v",
    "rtl/trg_regs.v",
    "rtl/trg_axil.v",
    "rtl/trg_sram.v",
    "rtl/trg_clock_gate.v",
    "rtl/trg_sync.v",
    "rtl/trg_reset_sync.v",
    "rtl/trg_engine.v",
    "rtl/trg_engine_seq.v",
    "rtl/trg_engine_pair.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "axi_clk",
      "period_ns": 18.518,
      "target_ns": 18.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "rtl/trg_arm_matrix.v",
      "rtl/trg_axil.v",
      "rtl/trg_capture.v",
      "rtl/trg_clock_gate.v",
      "rtl/trg_edge.v",
      "rtl/trg_engine.v",
      "rtl/trg_engine_pair.v",
      "rtl/trg_engine_seq.v",
      "rtl/trg_event_hub.v",
      "rtl/trg_range.v",
      "rtl/trg_regs.v",
      "rtl/trg_report.v",
      "rtl/trg_reset_sync.v",
      "rtl/trg_sram.v",
      "rtl/trg_sync.v",
      "rtl/trg_top.v",
      "rtl/trg_word.v",
      "tb/trg_gate_watch.sv",
      "tb/trg_model.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=tables",
      "+test=rearm",
      "+test=arm_paths",
      "+test=disarmed",
      "+test=flags",
      "+test=axi_reset +start=port +verilator+rand+reset+2",
      "+test=resets +start=subsystem +verilator+rand+reset+2",
      "+test=reports",
      "+test=random +seed=1",
      "+test=random +seed=2 +start=both +verilator+rand+reset+2"
    ],
    "seconds": 16
  },
  "spec": "doc/specification.rst",
  "model": "tb/trg_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "trg_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/trg_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
