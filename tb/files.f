tb/adr_ahb_master.sv
tb/siarnaq_adr_tb.sv
