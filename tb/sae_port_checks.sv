`timescale 1ns/1ps

// Core-port checks around rst_n
module sae_port_checks
  import sae_model::*;
(
  input logic clk,
  input logic rst_n,
  input logic rx_credit,
  input logic drain_valid,
  input logic cpl_valid
);

  localparam int CREDIT_DELAY = 16;

  bit armed = 0;
  int reset_samples = 0;
  int since_release = 0;
  bit released_once = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      // From the first clk edge after rst_n falls, the outputs are low
      reset_samples++;
      since_release = 0;
      if (armed && reset_samples >= 2) begin
        if (rx_credit !== 1'b0)
          bench_fail("rx_credit is not low during the core reset");
        if (drain_valid !== 1'b0)
          bench_fail("drain_valid is not low during the core reset");
        if (cpl_valid !== 1'b0)
          bench_fail("cpl_valid is not low during the core reset");
      end
    end else begin
      if (reset_samples > 0)
        released_once = 1;
      reset_samples = 0;
      since_release++;
      // The synchronizer and the credit delay keep the first credit well clear of the rise
      if (armed && released_once && since_release <= CREDIT_DELAY && rx_credit !== 1'b0)
        bench_fail($sformatf("rx_credit %0d cycles after rst_n rose", since_release));
    end
  end

endmodule
