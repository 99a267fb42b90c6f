// Staging memory slice: one 128 x 64 register file, both ports on clk
module sae_ram_stage (
  input         clk,
  input         read_enable,
  input  [6:0]  read_line,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_line,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_line),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_line),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
