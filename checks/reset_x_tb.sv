// Four-state reset test: from an all-X start, no control output is unknown once its reset ends
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.4255;
  localparam real PORT_HALF = 2.5;
  localparam integer RESET_CYCLES = 8;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(PORT_HALF) reg_clk = ~reg_clk;

  // Inputs
  // Data inputs stay unknown whenever their valid is low, so an unknown can only reach an output
  // through logic that ignores its valid.
  reg rx_valid = 1'b0;
  reg [511:0] rx_data = 512'bx;
  reg [1:0] rx_op = 2'bx;
  reg [4:0] rx_row = 5'bx;
  reg [5:0] rx_col = 6'bx;
  reg [2:0] rx_stride = 3'bx;
  reg [5:0] rx_seq = 6'bx;
  reg rx_epoch = 1'bx;
  reg drain_ready = 1'b1;
  reg cpl_ready = 1'b1;
  reg cfg_req = 1'b0;
  reg cfg_write = 1'bx;
  reg [7:0] cfg_addr = 8'bx;
  reg [31:0] cfg_wdata = 32'bx;

  wire rx_credit;
  wire drain_valid;
  wire [39:0] drain_addr;
  wire [511:0] drain_data;
  wire cpl_valid;
  wire [63:0] cpl_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  sae dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_op(rx_op),
    .rx_row(rx_row),
    .rx_col(rx_col),
    .rx_stride(rx_stride),
    .rx_seq(rx_seq),
    .rx_epoch(rx_epoch),
    .rx_credit(rx_credit),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(16'bx),
    .scan_out(scan_out)
  );

  // Output checks
  // Each domain is checked from the release of its first reset on, in the middle of its cycle.
  reg core_checked = 1'b0;
  reg port_checked = 1'b0;
  reg read_pending = 1'b0;
  integer faults = 0;
  integer core_samples = 0;
  integer port_samples = 0;
  integer drain_beats = 0;
  integer records = 0;
  integer credits = 0;

  reg [8*40-1:0] first_fault;
  real first_fault_time;

  task fault(input [8*40-1:0] what);
    begin
      $display("%0.3f ns: %0s is unknown", $realtime, what);
      if (faults == 0) begin
        first_fault = what;
        first_fault_time = $realtime;
      end
      faults = faults + 1;
      if (faults == 10) begin
        $error("reset-x: %0s unknown at %0.3f ns, 10 unknown samples by %0.3f ns", first_fault, first_fault_time, $realtime);
        $finish;
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples = core_samples + 1;
      if (^rx_credit === 1'bx) fault("rx_credit");
      if (^drain_valid === 1'bx) fault("drain_valid");
      if (^cpl_valid === 1'bx) fault("cpl_valid");
      if (drain_valid === 1'b1 && ^{drain_addr, drain_data} === 1'bx) fault("drain data while drain_valid");
      if (cpl_valid === 1'b1 && ^cpl_data === 1'bx) fault("cpl_data while cpl_valid");
    end
  end

  always @(negedge reg_clk) begin
    if (port_checked) begin
      port_samples = port_samples + 1;
      if (^cfg_ack === 1'bx) fault("cfg_ack");
      if (cfg_ack === 1'b1 && read_pending && ^cfg_rdata === 1'bx) fault("cfg_rdata after a read");
    end
  end

  always @(posedge clk) begin
    if (rst_n && rx_credit === 1'b1) credits = credits + 1;
    if (drain_valid === 1'b1 && drain_ready) drain_beats = drain_beats + 1;
    if (cpl_valid === 1'b1 && cpl_ready) records = records + 1;
  end

  // Stimulus
  task core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      credits = 0;
    end
  endtask

  task port_reset;
    begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end
  endtask

  task register_access(input write, input [7:0] address, input [31:0] data);
    begin
      @(negedge reg_clk);
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = write ? data : 32'bx;
      cfg_req = 1'b1;
      read_pending = !write;
      while (cfg_ack !== 1'b1) @(negedge reg_clk);
      cfg_req = 1'b0;
      while (cfg_ack !== 1'b0) @(negedge reg_clk);
      read_pending = 1'b0;
      cfg_write = 1'bx;
      cfg_addr = 8'bx;
      cfg_wdata = 32'bx;
    end
  endtask

  // One FP32 add flit to line 0 of bank 0, sent once a credit has come back
  task send_flit(input [5:0] sequence_number);
    integer element;
    begin
      while (credits == 0) @(negedge clk);
      credits = credits - 1;
      @(negedge clk);
      rx_valid = 1'b1;
      for (element = 0; element < 16; element = element + 1) begin
        rx_data[32*element +: 32] = 32'h3f80_0000 + element;
      end
      rx_op = 2'd0;
      rx_row = 5'd0;
      rx_col = 6'd0;
      rx_stride = 3'd0;
      rx_seq = sequence_number;
      rx_epoch = 1'b0;
      @(negedge clk);
      rx_valid = 1'b0;
      rx_data = 512'bx;
      rx_op = 2'bx;
      rx_row = 5'bx;
      rx_col = 6'bx;
      rx_stride = 3'bx;
      rx_seq = 6'bx;
      rx_epoch = 1'bx;
    end
  endtask

  initial begin
    // Both resets from the start, at their shortest
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_checked = 1'b1;
      end
    join

    // One flit an epoch, so that bank 0 closes and drains at once
    register_access(1'b0, 8'h00, 32'd0);
    register_access(1'b1, 8'h08, 32'd1);
    send_flit(6'd0);
    while (drain_beats < 20) @(negedge clk);
    drain_ready = 1'b0;
    repeat (5) @(negedge clk);
    drain_ready = 1'b1;
    while (drain_beats < 60) @(negedge clk);

    // Core reset alone in the middle of the drain, then a read in the first cycles after it
    core_reset;
    register_access(1'b0, 8'h14, 32'd0);
    repeat (40) @(negedge clk);

    // Register port reset alone during an access, then a read
    @(negedge reg_clk);
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_req = 1'b1;
    repeat (2) @(negedge reg_clk);
    port_reset;
    cfg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    register_access(1'b0, 8'h00, 32'd0);

    // Both resets together, and a second epoch to the end of its completion record
    fork
      core_reset;
      port_reset;
    join
    register_access(1'b1, 8'h08, 32'd1);
    send_flit(6'd0);
    while (records == 0) @(negedge clk);
    repeat (20) @(negedge clk);

    if (faults) begin
      $error("reset-x: %0s unknown at %0.3f ns, %0d unknown samples", first_fault, first_fault_time, faults);
    end else if (drain_beats < 128 || records == 0) begin
      $error("reset-x: the test reached no drain and record (%0d beats, %0d records)", drain_beats, records);
    end else begin
      $display("reset-x: %0d core and %0d register-port samples known after reset, %0d drain beats, %0d records",
        core_samples, port_samples, drain_beats, records);
    end
    $finish;
  end

  // A stuck handshake ends the run rather than hanging it.
  initial begin
    #20000;
    $error("reset-x: time-out at %0d drain beats, %0d records", drain_beats, records);
    $finish;
  end

endmodule
