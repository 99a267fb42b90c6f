// Shift test of the stitched scan chains on the layout's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam integer PATTERN = 96;
  localparam integer EDGES = LONGEST + PATTERN;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Both clocks shift at 100 MHz, in phase, because no chain crosses between them.
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  sae dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_data(512'd0),
    .rx_op(2'd0),
    .rx_row(5'd0),
    .rx_col(6'd0),
    .rx_stride(3'd0),
    .rx_seq(6'd0),
    .rx_epoch(1'b0),
    .rx_credit(),
    .drain_valid(),
    .drain_addr(),
    .drain_data(),
    .drain_ready(1'b0),
    .cpl_valid(),
    .cpl_data(),
    .cpl_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Patterns
  reg [PATTERN-1:0] pattern [0:15];
  integer chain;
  integer bit_index;
  integer seed;

  initial begin
    seed = 32'h5ae1;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
  end

  // Shift
  // Pattern bit n enters at rising edge n + 1 and leaves the chain after edge n + length,
  // inverted where the chain has an odd number of inversions.
  integer edge_count = 0;
  integer compared = 0;
  integer mismatches [0:15];
  integer unknown [0:15];
  integer total_mismatches;
  integer position;
  reg expected;

`ifdef SCAN_CELLS
  // Cell states
  // With a chain description, every described cell's QN is compared at each of the last
  // PATTERN + 1 edges, when every cell holds a bit of the pattern or of the random fill behind
  // it. A cell shifts out on QN, so it holds its scan input inverted. Two cells swapped in the
  // description then fail unless they hold the same bit at every one of those edges.
  reg [EDGES-1:0] driven [0:15];
  integer cell_compared = 0;
  integer cell_mismatches = 0;
  reg cell_expected;

  task automatic check_cell(input integer cell_chain, input integer cell_position, input integer cell_parity,
                            input cell_state, input string cell_name);
    cell_expected = driven[cell_chain][edge_count - cell_position - 1] ^ cell_parity[0] ^ 1'b1;
    cell_compared = cell_compared + 1;
    if (cell_state !== cell_expected) begin
      cell_mismatches = cell_mismatches + 1;
      if (cell_mismatches <= 10) begin
        $display("chain %0d position %0d %s: QN %b, %b expected after edge %0d", cell_chain, cell_position, cell_name,
          cell_state, cell_expected, edge_count);
      end
    end
  endtask

  `include "cells.vh"
`endif

  initial begin
    for (chain = 0; chain < 16; chain = chain + 1) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    for (chain = 0; chain < 16; chain = chain + 1) scan_in[chain] = pattern[chain][0];
`ifdef SCAN_CELLS
    for (chain = 0; chain < 16; chain = chain + 1) driven[chain][0] = scan_in[chain];
`endif
    while (edge_count < EDGES) begin
      @(posedge clk);
      edge_count = edge_count + 1;
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = edge_count - chain_length(chain);
        if (position >= 0 && position < PATTERN) begin
          expected = pattern[chain][position] ^ chain_inverts(chain);
          compared = compared + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            mismatches[chain] = mismatches[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
`ifdef SCAN_CELLS
      if (edge_count >= LONGEST) check_cells;
`endif
      @(negedge clk);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        scan_in[chain] = edge_count < PATTERN ? pattern[chain][edge_count] : 1'b0;
`ifdef SCAN_CELLS
        if (edge_count >= PATTERN) scan_in[chain] = $random(seed);
        if (edge_count < EDGES) driven[chain][edge_count] = scan_in[chain];
`endif
      end
    end

    total_mismatches = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong, %0d unknown, length %0d", chain, mismatches[chain], PATTERN,
          unknown[chain], chain_length(chain));
      end
      total_mismatches = total_mismatches + mismatches[chain];
    end
`ifdef SCAN_CELLS
    if (total_mismatches != 0 || cell_mismatches != 0) begin
      $error("scan shift: %0d of %0d bits wrong, %0d of %0d cell states wrong", total_mismatches, compared,
        cell_mismatches, cell_compared);
    end else begin
      $display("scan shift: %0d chains, %0d bits through chains of up to %0d flops, %0d cells in the described order at %0d edges",
        CHAINS, compared, LONGEST, CELLS, cell_compared / CELLS);
    end
`else
    if (total_mismatches != 0) begin
      $error("scan shift: %0d of %0d bits wrong", total_mismatches, compared);
    end else begin
      $display("scan shift: %0d chains, %0d bits through chains of up to %0d flops", CHAINS, compared, LONGEST);
    end
`endif
    $finish;
  end

endmodule
