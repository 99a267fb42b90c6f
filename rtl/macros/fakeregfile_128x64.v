// Simulation view of the 128 x 64 1R1W register file macro
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  // Read port
  // The collision test is made at the read edge because rclk and wclk are the same net
  // wherever this macro is used. A read of the line being written returns X on every bit.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

endmodule
