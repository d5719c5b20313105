{
  "top": "siarnaq_adr",
  "files": [
    "rtl/adr_sync.sv",
    "rtl/adr_reset_sync.sv",
    "rtl/adr_clock_gate.sv",
    "rtl/adr_sram_1p512x64.sv",
    "rtl/adr_sram_2p512x32.sv",
    "rtl/adr_ingest.sv",
    "rtl/adr_pyramid_level.sv",
    "rtl/adr_pyramid.sv",
    "rtl/adr_record.sv",
    "rtl/adr_mapper.sv",
    "rtl/adr_engine.sv",
    "rtl/adr_readout.sv",
    "rtl/adr_cdc.sv",
    "rtl/adr_ahb_regs.sv",
    "rtl/siarnaq_adr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siarnaq_adr_tb",
    "files": [
      "tb/adr_ahb_master.sv",
      "tb/siarnaq_adr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stalls",
      "+test=zoom",
      "+test=full_record",
      "+test=forwarding",
      "+test=registers",
      "+test=overrun",
      "+test=gaps",
      "+test=record_phase",
      "+test=record_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/adr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
