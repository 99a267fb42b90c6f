`timescale 1ns/1ps

// Port checks around rst_n
module sae_port_checks
  import sae_model::*;
(
  input logic clk,
  input logic rst_n,
  input logic rx_credit,
  input logic drain_valid,
  input logic cpl_valid,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic cfg_ack
);

  localparam int CREDIT_DELAY = 16;

  bit armed = 0;
  bit reg_armed = 0;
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

  // cfg_ack and the core reset
  // The core leaves reset at a clk edge after rst_n rises, and its acknowledge needs a reg_clk
  // edge to cross, so cfg_ack may rise only at a reg_clk edge that ends a whole reg_clk cycle
  // with rst_n high. A rise is seen one edge after the edge that made it.
  bit core_high_since_edge = 0;
  bit core_high_cycle = 0;
  logic last_ack = 0;

  always @(negedge rst_n)
    core_high_since_edge = 0;

  always @(posedge reg_clk) begin
    if (reg_armed && reg_rst_n === 1'b1 && cfg_ack === 1'b1 && last_ack === 1'b0
        && !core_high_cycle)
      bench_fail("cfg_ack rose in a core reset or less than a reg_clk cycle after it");
    core_high_cycle = core_high_since_edge && rst_n === 1'b1;
    core_high_since_edge = rst_n === 1'b1;
    last_ack = reg_rst_n === 1'b1 ? cfg_ack : 1'b0;
  end

endmodule
