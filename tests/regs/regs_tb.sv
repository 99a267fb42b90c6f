// Register block testbench: the map, sticky bits, counters and both resets during an access
`timescale 1ps / 1ps

module regs_tb;

  logic reg_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reset_n;
  logic reg_reset_n;
  logic reg_core_reset_n;

  always #2500 reg_clk = ~reg_clk;
  always #425 clk = ~clk;

  // Reset synchronizers as in the top
  sae_reset_sync u_core_reset (.clk(clk), .reset_n_async(rst_n), .reset_n(reset_n));
  sae_reset_sync u_reg_reset (.clk(reg_clk), .reset_n_async(reg_rst_n), .reset_n(reg_reset_n));
  sae_reset_sync u_reg_core_reset (.clk(reg_clk), .reset_n_async(rst_n), .reset_n(reg_core_reset_n));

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
    .reg_clk(reg_clk), .reg_reset_n(reg_reset_n), .reg_core_reset_n(reg_core_reset_n),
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
  time ack_time = 0;

  task automatic check(bit good, string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk)
    if (rst_n && reset_n && flush)
      flushes++;

  always @(posedge cfg_ack) begin
    acks++;
    ack_time = $time;
    check(rst_n && reset_n, "cfg_ack rose during a core reset");
  end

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

  // rst_n falls at a chosen time after the request is raised and stays low for the given length.
  // The write of DRAIN_BASE_LO must stand when cfg_ack rose after the fall, and be cleared by the
  // reset when cfg_ack rose before it.
  task automatic write_across_reset(int offset, int length, logic [17:0] base);
    time fall_time;
    logic [31:0] expected;
    acks = 0;
    fork
      write(8'h0C, {base, 14'h3FFF});
      begin
        @(posedge reg_clk);
        #(100 + offset) rst_n = 1'b0;
        fall_time = $time;
        #(length) rst_n = 1'b1;
      end
    join
    check(acks == 1, $sformatf("%0d acknowledges with rst_n falling %0d ps into a write", acks, offset));
    expected = (ack_time < fall_time) ? 32'd0 : {base, 14'd0};
    expect_read(8'h0C, expected);
  endtask

  localparam logic [31:0] STATUS_FIXED = {12'd0, 4'b0001, 5'd0, 7'd64, 2'd2, 2'd1};

  initial begin
    #20000;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;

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

    // Sticky bits, counters, FLUSH and CLEAR. The ingress holds overrun until the core reset, and
    // CLEAR leaves it set.
    flit_dropped = 5'd5;
    @(posedge clk);
    #100 flit_done = 2'b01;
    overrun = 1'b1;
    @(posedge clk);
    #100 flit_done = 2'b00;
    expect_read(8'h14, STATUS_FIXED | 32'h0006_0000);
    expect_read(8'h18, 32'd5);
    write(8'h04, 32'd3);
    check(flushes == 1, $sformatf("%0d flush pulses for one FLUSH write", flushes));
    expect_read(8'h14, STATUS_FIXED | 32'h000A_0000);
    write(8'h04, 32'd2);
    expect_read(8'h14, STATUS_FIXED | 32'h0002_0000);
    overrun = 1'b0;
    expect_read(8'h14, STATUS_FIXED);
    pulse_core(record_done);
    expect_read(8'h1C, 32'd1);

    // Core reset in the middle of a write: cfg_ack rises once and the write stands
    acks = 0;
    fork
      write(8'h08, 32'd77);
      begin
        #7000 rst_n = 1'b0;
        #20000 rst_n = 1'b1;
      end
    join
    check(acks == 1, $sformatf("%0d acknowledges for one access across a core reset", acks));
    expect_read(8'h08, 32'd77);
    expect_read(8'h1C, 32'd0);

    // Core reset falling at every point of a write, at the shortest length and a long one. The
    // steps of 170 ps take every phase against both clocks, and the last offsets fall after
    // cfg_ack has risen.
    for (int offset = 0; offset < 32000; offset += 170) begin
      write_across_reset(offset, 6800, 18'(offset / 170 + 1));
      write_across_reset(offset, 40000, 18'(offset / 170 + 1000));
    end

    // Register port reset in the middle of an access, then a normal access
    @(posedge reg_clk);
    #100;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h08;
    cfg_wdata = 32'd99;
    #6000 reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    @(posedge reg_clk);
    #100 check(!cfg_ack, "cfg_ack low in register port reset");
    #45000 reg_rst_n = 1'b1;
    expect_read(8'h00, 32'h5AE1_0010);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
