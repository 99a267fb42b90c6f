`timescale 1ns/1ps

// Second top that sets the engine's lane count for a bench build at another size
module sae_tb_lanes;
  parameter int LANES = 16;
  defparam sae_tb.dut.LANES = LANES;
endmodule
