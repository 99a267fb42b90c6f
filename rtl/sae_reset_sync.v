// Reset synchronizer: asserts at once, releases two clk edges after reset_n_async rises
module sae_reset_sync (
  input  clk,
  input  reset_n_async,
  output reset_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n = second_stage;

endmodule
