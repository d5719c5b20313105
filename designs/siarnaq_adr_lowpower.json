{
  "top": "siarnaq_adr",
  "files": [
    "build/lowpower/src/rtl/adr_sync.sv",
    "build/lowpower/src/rtl/adr_reset_sync.sv",
    "build/lowpower/src/rtl/adr_clock_gate.sv",
    "build/lowpower/src/rtl/adr_sram_1p512x64.sv",
    "build/lowpower/src/rtl/adr_sram_2p512x32.sv",
    "build/lowpower/src/rtl/adr_selftest_port.sv",
    "build/lowpower/src/rtl/adr_ingest.sv",
    "build/lowpower/src/rtl/adr_pyramid_level.sv",
    "build/lowpower/src/rtl/adr_pyramid.sv",
    "build/lowpower/src/rtl/adr_record.sv",
    "build/lowpower/src/rtl/adr_mapper.sv",
    "build/lowpower/src/rtl/adr_engine.sv",
    "build/lowpower/src/rtl/adr_readout.sv",
    "build/lowpower/src/rtl/adr_cdc.sv",
    "build/lowpower/src/rtl/adr_revision_bit.sv",
    "build/lowpower/src/rtl/adr_ahb_regs.sv",
    "build/lowpower/src/rtl/adr_selftest.sv",
    "build/lowpower/src/rtl/siarnaq_adr.sv"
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
      "build/lowpower/src/tb/adr_sram_faults.sv",
      "build/lowpower/src/tb/adr_ahb_master.sv",
      "build/lowpower/src/tb/siarnaq_adr_tb.sv"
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
      "+test=forwarding",
      "+test=overrun",
      "+test=macros +suite=selftest",
      "+test=resets +suite=selftest",
      "+test=traffic +suite=selftest",
      "+test=registers +suite=lowpower",
      "+test=test_mode +suite=tapeout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lowpower.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selftest_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
