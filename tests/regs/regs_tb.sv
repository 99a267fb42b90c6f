// Register block testbench: the map, sticky bits, counters and both resets during an access
`timescale 1ps / 1ps

module regs_tb;

  logic reg_clk = 1'b0;
  logic clk = 1'b0;
  logic reg_reset_n = 1'b0;
  logic reset_n = 1'b0;

  always #2500 reg_clk = ~reg_clk;
  always #425 clk = ~clk;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] flits;
  logic [25:0] drain_base;
  logic        flush;
  logic        overrun = 1'b0;
  logic [1:0]  flit_done = '0;
  logic [4:0]  flit_dropped = '0;
  logic        record_done = 1'b0;

  sae_regs #(.LANES(16)) u_regs (
    .reg_clk(reg_clk), .reg_reset_n(reg_reset_n),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .clk(clk), .reset_n(reset_n),
    .flits(flits), .drain_base(drain_base), .flush(flush),
    .bank_state0(2'd1), .bank_state1(2'd2), .parked_count(7'd64), .stuck(1'b1),
    .overrun(overrun), .flit_done(flit_done), .flit_dropped(flit_dropped), .record_done(record_done)
  );

  int passed = 0;
  int failed = 0;
  int flushes = 0;
  int acks = 0;

  task automatic check(bit good, string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk)
    if (reset_n && flush)
      flushes++;

  always @(posedge cfg_ack)
    acks++;

  // Four-phase access, checking that cfg_rdata holds while cfg_ack is high
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    @(posedge reg_clk);
    #100;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    while (!cfg_ack)
      @(posedge reg_clk);
    #100;
    result = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    while (cfg_ack) begin
      @(posedge reg_clk);
      check(cfg_rdata == result, $sformatf("cfg_rdata moved while cfg_ack was high at %h", address));
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] result;
    access(1'b0, address, '0, result);
    check(result == expected, $sformatf("read %h gave %h, expected %h", address, result, expected));
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    access(1'b1, address, data, result);
  endtask

  task automatic pulse_core(ref logic signal);
    @(posedge clk);
    #100 signal = 1'b1;
    @(posedge clk);
    #100 signal = 1'b0;
  endtask

  localparam logic [31:0] STATUS_FIXED = {12'd0, 4'b0001, 5'd0, 7'd64, 2'd2, 2'd1};

  initial begin
    #20000;
    reg_reset_n = 1'b1;
    reset_n = 1'b1;

    // Map and reset values
    expect_read(8'h00, 32'h5AE1_0010);
    expect_read(8'h08, 32'd128);
    expect_read(8'h14, STATUS_FIXED);
    expect_read(8'h04, 32'd0);
    expect_read(8'h20, 32'd0);
    expect_read(8'hFC, 32'd0);
    write(8'h08, 32'd0);
    expect_read(8'h08, 32'd1);
    write(8'h0B, 32'hFFFF_1234);
    expect_read(8'h08, 32'h1234);
    check(flits == 16'h1234, "FLITS output");
    write(8'h0C, 32'hFFFF_FFFF);
    expect_read(8'h0C, 32'hFFFF_C000);
    write(8'h10, 32'hFFFF_FFAB);
    expect_read(8'h10, 32'h0000_00AB);
    check(drain_base == {8'hAB, 18'h3FFFF}, "drain base output");
    write(8'h00, 32'h0);
    expect_read(8'h00, 32'h5AE1_0010);

    // Sticky bits, counters, FLUSH and CLEAR
    flit_dropped = 5'd5;
    @(posedge clk);
    #100 flit_done = 2'b01;
    overrun = 1'b1;
    @(posedge clk);
    #100 flit_done = 2'b00;
    overrun = 1'b0;
    expect_read(8'h14, STATUS_FIXED | 32'h0006_0000);
    expect_read(8'h18, 32'd5);
    write(8'h04, 32'd3);
    check(flushes == 1, $sformatf("%0d flush pulses for one FLUSH write", flushes));
    expect_read(8'h14, STATUS_FIXED | 32'h0008_0000);
    write(8'h04, 32'd2);
    expect_read(8'h14, STATUS_FIXED);
    pulse_core(record_done);
    expect_read(8'h1C, 32'd1);

    // Core reset in the middle of a write: cfg_ack rises once and the write stands
    acks = 0;
    fork
      write(8'h08, 32'd77);
      begin
        #7000 reset_n = 1'b0;
        #20000 reset_n = 1'b1;
      end
    join
    check(acks == 1, $sformatf("%0d acknowledges for one access across a core reset", acks));
    expect_read(8'h08, 32'd77);
    expect_read(8'h1C, 32'd0);

    // Register port reset in the middle of an access, then a normal access
    @(posedge reg_clk);
    #100;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h08;
    cfg_wdata = 32'd99;
    #6000 reg_reset_n = 1'b0;
    cfg_req = 1'b0;
    @(posedge reg_clk);
    #100 check(!cfg_ack, "cfg_ack low in register port reset");
    #45000 reg_reset_n = 1'b1;
    expect_read(8'h00, 32'h5AE1_0010);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
