// Testbench of the SRAM simulation views against a reference memory in the bench
`timescale 1ns / 1ps

module macros_tb;

  logic        clk = 1'b0;
  logic        four_state;

  always #5 clk = ~clk;

  // Register file
  logic [63:0] rdata_out;
  logic [63:0] wdata_in;
  logic [6:0]  raddr_in;
  logic [6:0]  waddr_in;
  logic [63:0] wmask_in;
  logic        wen_in;
  logic        ren_in;

  fakeregfile_128x64 regfile (
    .rdata_out(rdata_out),
    .wdata_in(wdata_in),
    .raddr_in(raddr_in),
    .waddr_in(waddr_in),
    .wmask_in(wmask_in),
    .wen_in(wen_in),
    .ren_in(ren_in),
    .wclk(clk),
    .rclk(clk)
  );

  // Single-port RAMs
  logic [255:0] data_rd_out;
  logic [255:0] data_wd_in;
  logic [27:0]  tag_rd_out;
  logic [27:0]  tag_wd_in;
  logic [5:0]   addr_in;
  logic         we_in;
  logic         ce_in;

  fakeram7_64x256 data_ram (
    .rd_out(data_rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(data_wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  fakeram7_64x28 tag_ram (
    .rd_out(tag_rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(tag_wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  logic [63:0]  regfile_model [128];
  bit   [127:0] regfile_known;
  logic [255:0] data_model [64];
  logic [27:0]  tag_model [64];
  bit   [63:0]  ram_known;
  logic [63:0]  regfile_expected;
  bit           regfile_expect_unknown;
  bit           regfile_check;
  logic [255:0] data_expected;
  logic [27:0]  tag_expected;
  bit           ram_check;
  int           passed;
  int           failed;

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("%0t: %s", $time, what);
    end
  endtask

  initial begin
    four_state = !$test$plusargs("two_state");
    passed = 0;
    failed = 0;
    regfile_known = '0;
    ram_known = '0;
    regfile_check = 1'b0;
    ram_check = 1'b0;
    wen_in = 1'b0;
    ren_in = 1'b0;
    ce_in = 1'b0;
    we_in = 1'b0;

    // Fill every line, then mix random reads and writes, with collisions
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      if (regfile_check) begin
        if (regfile_expect_unknown)
          check(!four_state || rdata_out === 64'bx, $sformatf("collision read %h, expected all X", rdata_out));
        else
          check(rdata_out === regfile_expected, $sformatf("register file read %h, expected %h", rdata_out, regfile_expected));
      end
      if (ram_check) begin
        check(data_rd_out === data_expected, $sformatf("data RAM read %h, expected %h", data_rd_out, data_expected));
        check(tag_rd_out === tag_expected, $sformatf("tag RAM read %h, expected %h", tag_rd_out, tag_expected));
      end

      if (cycle < 128) begin
        wen_in = 1'b1;
        waddr_in = cycle[6:0];
        wmask_in = '1;
        ren_in = 1'b0;
      end else begin
        wen_in = $urandom_range(0, 1);
        waddr_in = $urandom;
        wmask_in = {$urandom, $urandom};
        ren_in = $urandom_range(0, 3) != 0;
        raddr_in = ($urandom_range(0, 3) == 0) ? waddr_in : 7'($urandom);
      end
      wdata_in = {$urandom, $urandom};

      if (cycle < 64) begin
        ce_in = 1'b1;
        we_in = 1'b1;
        addr_in = cycle[5:0];
      end else begin
        ce_in = $urandom_range(0, 3) != 0;
        we_in = $urandom_range(0, 2) == 0;
        addr_in = $urandom;
      end
      data_wd_in = random_word();
      tag_wd_in = 28'($urandom);

      // Reference read results, due after the next edge
      if (ren_in) begin
        regfile_check = regfile_known[raddr_in];
        regfile_expect_unknown = wen_in && raddr_in == waddr_in;
        regfile_expected = regfile_model[raddr_in];
      end
      if (ce_in && !we_in) begin
        ram_check = ram_known[addr_in];
        data_expected = data_model[addr_in];
        tag_expected = tag_model[addr_in];
      end

      // Reference writes
      if (wen_in) begin
        regfile_model[waddr_in] = (wdata_in & wmask_in) | (regfile_model[waddr_in] & ~wmask_in);
        if (&wmask_in)
          regfile_known[waddr_in] = 1'b1;
      end
      if (ce_in && we_in) begin
        data_model[addr_in] = data_wd_in;
        tag_model[addr_in] = tag_wd_in;
        ram_known[addr_in] = 1'b1;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "macro model test failed");
    $finish;
  end

endmodule
