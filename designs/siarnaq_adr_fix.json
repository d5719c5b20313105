{
  "top": "siarnaq_adr",
  "files": [
    "build/fix/src/rtl/adr_sync.sv",
    "build/fix/src/rtl/adr_reset_sync.sv",
    "build/fix/src/rtl/adr_clock_gate.sv",
    "build/fix/src/rtl/adr_sram_1p512x64.sv",
    "build/fix/src/rtl/adr_sram_2p512x32.sv",
    "build/fix/src/rtl/adr_selftest_port.sv",
    "build/fix/src/rtl/adr_ingest.sv",
    "build/fix/src/rtl/adr_pyramid_level.sv",
    "build/fix/src/rtl/adr_pyramid.sv",
    "build/fix/src/rtl/adr_record.sv",
    "build/fix/src/rtl/adr_mapper.sv",
    "build/fix/src/rtl/adr_engine.sv",
    "build/fix/src/rtl/adr_readout.sv",
    "build/fix/src/rtl/adr_cdc.sv",
    "build/fix/src/rtl/adr_revision_bit.sv",
    "build/fix/src/rtl/adr_ahb_regs.sv",
    "build/fix/src/rtl/adr_selftest.sv",
    "build/fix/src/rtl/siarnaq_adr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/fix/src/tb/adr_sram_faults.sv",
      "build/fix/src/tb/adr_ahb_master.sv",
      "build/fix/src/tb/siarnaq_adr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/release-3.1"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/release-3.1",
      "+test=core_reset +cases=tests/cases/release-3.1",
      "+test=fabric_reset +cases=tests/cases/release-3.1",
      "+test=zoom +cases=tests/cases/release-3.1",
      "+test=forwarding +cases=tests/cases/release-3.1",
      "+test=overrun +cases=tests/cases/release-3.1",
      "+test=macros +suite=selftest +cases=tests/cases/release-3.1",
      "+test=resets +suite=selftest +cases=tests/cases/release-3.1",
      "+test=traffic +suite=selftest +cases=tests/cases/release-3.1",
      "+test=registers +suite=fast +cases=tests/cases/release-3.1",
      "+test=mends +suite=fix +cases=tests/cases/release-3.1",
      "+test=test_mode +suite=tapeout +cases=tests/cases/release-3.1"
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
    "config": "flow/fix.mk",
    "sdc": [
      "build/fix/src/constraints/func.sdc"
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
