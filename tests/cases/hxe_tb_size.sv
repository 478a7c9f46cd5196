module hxe_tb_size #(
  parameter int NUM_CMUL = 6
);

  // The bench may not set the design's parameters, so a second top gives the design the size that the
  // bench is built for.
  defparam hxe_tb.dut.NUM_CMUL = NUM_CMUL;

endmodule
