// Bench at two engines

// The design's parameter is set from outside the bench, so that the bench itself never
// overrides it and the sign-off runs see the design as delivered.
module siarnaq_adr_tb_engines2;
  defparam siarnaq_adr_tb.dut.ENGINES = 2;
endmodule
