{
  "top": "tdi_top",
  "files": [
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_sync.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_sram_256x34.sv",
    "rtl/tdi_sram_256x64.sv",
    "rtl/tdi_bank_collar.sv",
    "rtl/tdi_slice_compander.sv",
    "rtl/tdi_slice_ingress.sv",
    "rtl/tdi_slice_packer.sv",
    "rtl/tdi_slice_word_fifo.sv",
    "rtl/tdi_slice_branch.sv",
    "rtl/tdi_slice_arbiter.sv",
    "rtl/tdi_slice_tokens.sv",
    "rtl/tdi_slice_bist.sv",
    "rtl/tdi_slice_config.sv",
    "rtl/tdi_slice_desc.sv",
    "rtl/tdi_slice_claim.sv",
    "rtl/tdi_slice_reader.sv",
    "rtl/tdi_slice_egress.sv",
    "rtl/tdi_slice.sv",
    "rtl/tdi_top_reset.sv",
    "rtl/tdi_top_ingress.sv",
    "rtl/tdi_top_desc_ring.sv",
    "rtl/tdi_top_desc_collar.sv",
    "rtl/tdi_top_sof_drops.sv",
    "rtl/tdi_top_arbiter.sv",
    "rtl/tdi_top_egress.sv",
    "rtl/tdi_top_apb.sv",
    "rtl/tdi_top_regs.sv",
    "rtl/tdi_top_mode_station.sv",
    "rtl/tdi_top_mbist.sv",
    "rtl/tdi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdi_tb",
    "files": [
      "tb/tdi_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +stuck_macro=u_slice_2.*g_bank[5] +stuck_bit=17 +stuck_value=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=enable_phase",
      "+test=unequal",
      "+test=small_b",
      "+test=big_b",
      "+test=backpressure +stuck_macro=g_desc +stuck_bit=29 +stuck_value=1",
      "+test=latency +stuck_macro=u_slice_3.*g_bank[6] +stuck_bit=0 +stuck_value=1",
      "+test=config +stuck_macro=g_desc[3] +stuck_bit=33 +stuck_value=1"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "tdi_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tdi_top.sdc"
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
