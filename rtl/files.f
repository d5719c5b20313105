rtl/adr_sync.sv
rtl/adr_reset_sync.sv
rtl/adr_clock_gate.sv
rtl/adr_sram_1p512x64.sv
rtl/adr_sram_2p512x32.sv
rtl/adr_ingest.sv
rtl/adr_pyramid_level.sv
rtl/adr_pyramid.sv
rtl/adr_record.sv
rtl/adr_mapper.sv
rtl/adr_engine.sv
rtl/adr_readout.sv
rtl/adr_cdc.sv
rtl/adr_ahb_regs.sv
rtl/siarnaq_adr.sv
