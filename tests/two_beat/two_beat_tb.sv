// Directed test of the two-beat issue through the top, at the LANES it is built with
`timescale 1ns / 1ps

module two_beat_tb;

  parameter int LANES = 8;

  localparam int FLITS = 34;
  localparam int TIMEOUT = 20000;
  localparam int BURST_FIRST_LINE = 32;
  localparam int BURST_LINES = 16;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #1 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // Ports
  logic         rx_valid = 1'b0;
  logic [511:0] rx_data = '0;
  logic [1:0]   rx_op = '0;
  logic [4:0]   rx_row = '0;
  logic [5:0]   rx_col = '0;
  logic [2:0]   rx_stride = '0;
  logic [5:0]   rx_seq = '0;
  logic         rx_epoch = 1'b0;
  wire          rx_credit;
  wire          drain_valid;
  wire [39:0]   drain_addr;
  wire [511:0]  drain_data;
  wire          cpl_valid;
  wire [63:0]   cpl_data;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [15:0]   scan_out;

  sae #(
    .LANES(LANES)
  ) dut (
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
    .drain_ready(1'b1),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(1'b1),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(bit good, string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // FP32 of a whole number below 2^24
  function automatic logic [31:0] fp32(int value);
    int exponent = 0;
    if (value == 0)
      return 32'd0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(exponent + 127), 23'((value << (23 - exponent)) & 32'h7F_FFFF)};
  endfunction

  // Expected tile of bank 0 as whole numbers
  int tile [128][16];

  // Flits to send, each after a number of idle cycles
  typedef struct {
    int           idle;
    logic [1:0]   op;
    logic [4:0]   row;
    logic [5:0]   col;
    logic [2:0]   stride;
    logic [5:0]   seq;
    logic [511:0] data;
  } flit_t;

  flit_t flits [$];

  // One FP32 add flit, and its elements added into the expected tile
  task automatic add_flit(int idle, int row, int col, int stride, int seq, int values [16]);
    flit_t flit;
    flit.idle = idle;
    flit.op = 2'd0;
    flit.row = 5'(row);
    flit.col = 6'(col);
    flit.stride = 3'(stride);
    flit.seq = 6'(seq);
    for (int element = 0; element < 16; element++) begin
      int position = 64 * row + col + element * (1 << stride);
      flit.data[32*element +: 32] = fp32(values[element]);
      tile[position / 16][position % 16] += values[element];
    end
    flits.push_back(flit);
  endtask

  // Traffic
  // The dependent pairs go to lines 1 to 6 with 0 to 5 idle cycles between their flits, so that
  // the second update takes the first from W, P1, P2 or the SRAM in turn.
  initial begin
    int values [16];

    for (int element = 0; element < 16; element++)
      values[element] = element;
    add_flit(0, 0, 0, 0, 0, values);

    for (int line = 1; line <= 6; line++) begin
      for (int element = 0; element < 16; element++)
        values[element] = 64 * line + element + 1;
      add_flit(12, line / 4, 16 * (line % 4), 0, 0, values);
      for (int element = 0; element < 16; element++)
        values[element] = 4096 * line + 32 * element;
      add_flit(line - 1, line / 4, 16 * (line % 4), 0, 1, values);
    end

    for (int seq = 0; seq < 3; seq++) begin
      for (int element = 0; element < 16; element++)
        values[element] = 1000 * (seq + 1) + 3 * element;
      add_flit(seq == 0 ? 12 : 0, 1, 48, 0, seq, values);
    end

    // Half lines: lanes 8 to 15 of line 8 and 0 to 7 of line 9, then every second lane
    // of lines 12 and 13
    for (int element = 0; element < 16; element++)
      values[element] = 20000 + element;
    add_flit(12, 2, 8, 0, 0, values);
    for (int element = 0; element < 16; element++)
      values[element] = 30000 + element;
    add_flit(0, 3, 0, 1, 0, values);

    for (int line = 0; line < BURST_LINES; line++) begin
      for (int element = 0; element < 16; element++)
        values[element] = 40000 + 16 * line + element;
      add_flit(line == 0 ? 12 : 0, (BURST_FIRST_LINE + line) / 4, 16 * ((BURST_FIRST_LINE + line) % 4), 0, 0,
               values);
    end
  end

  // Link sender
  int credits = 0;

  always @(posedge clk)
    credits <= credits + int'(rx_credit) - int'(rx_valid);

  task automatic send_all();
    while (flits.size() > 0) begin
      flit_t flit = flits.pop_front();
      repeat (flit.idle) @(negedge clk);
      while (credits == 0)
        @(negedge clk);
      rx_valid = 1'b1;
      rx_op = flit.op;
      rx_row = flit.row;
      rx_col = flit.col;
      rx_stride = flit.stride;
      rx_seq = flit.seq;
      rx_epoch = 1'b0;
      rx_data = flit.data;
      @(negedge clk);
      rx_valid = 1'b0;
    end
  endtask

  // Register port
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read);
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    while (cfg_ack !== 1'b1)
      @(posedge reg_clk);
    read = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  // Issue monitor
  // The scoreboard's wake request is high once for every update that enters R, in its first beat.
  int cycle = 0;
  int last_issue = -100;
  int last_issue_of [256];
  int line_distances [$];
  // The front holds in the second beat, so at eight lanes a flit two idle cycles behind its
  // predecessor enters R a cycle later than at sixteen.
  int expected_distances [8] = LANES == 8 ? '{3, 3, 4, 4, 5, 6, 3, 3} : '{3, 3, 3, 4, 5, 6, 3, 3};
  int burst_spacings [$];
  int issues = 0;

  initial
    foreach (last_issue_of[index])
      last_issue_of[index] = -100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.wake_valid) begin
      int key;
      key = {dut.wake_bank, dut.wake_line};
      if (last_issue_of[key] >= 0)
        line_distances.push_back(cycle - last_issue_of[key]);
      if (dut.wake_line > BURST_FIRST_LINE && dut.wake_line < BURST_FIRST_LINE + BURST_LINES)
        burst_spacings.push_back(cycle - last_issue);
      check(cycle - last_issue >= (LANES == 8 ? 2 : 1),
            $sformatf("line %0d entered R %0d cycles after the update before it", dut.wake_line, cycle - last_issue));
      last_issue_of[key] <= cycle;
      last_issue <= cycle;
      issues <= issues + 1;
    end
  end

  // Drain and completion
  int beats = 0;
  int records = 0;

  always @(posedge clk) if (rst_n) begin
    if (drain_valid) begin
      int line;
      line = int'(drain_addr[12:6]);
      check(drain_addr[13] == 1'b0 && line == beats, $sformatf("beat %0d has address %h", beats, drain_addr));
      for (int lane = 0; lane < 16; lane++)
        check(drain_data[32*lane +: 32] == fp32(tile[line][lane]),
              $sformatf("line %0d lane %0d drained %h, expected %h", line, lane, drain_data[32*lane +: 32],
                        fp32(tile[line][lane])));
      beats++;
    end
    if (cpl_valid) begin
      check(cpl_data[15:0] == 16'(FLITS) && cpl_data[48] == 1'b0,
            $sformatf("completion record %h", cpl_data));
      check(beats == 128, $sformatf("completion record after %0d beats", beats));
      records++;
    end
  end

  // Sequence
  initial begin
    logic [31:0] read;
    int waited;

    repeat (10) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    register_access(1'b0, 8'h00, 32'd0, read);
    check(read == {24'h5AE100, 8'(LANES)}, $sformatf("ID reads %h", read));
    register_access(1'b1, 8'h08, FLITS, read);

    send_all();

    waited = 0;
    while (records == 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(records == 1, $sformatf("no completion record after %0d cycles", waited));
    check(issues == 36, $sformatf("%0d updates entered R, expected 36", issues));

    // Distances of the dependent updates, in order: lines 1 to 6, then the chain of line 7
    check(line_distances.size() == 8, $sformatf("%0d dependent updates seen", line_distances.size()));
    foreach (line_distances[index])
      check(index < 8 && line_distances[index] == expected_distances[index],
            $sformatf("dependent update %0d entered R %0d cycles after its predecessor, expected %0d", index,
                      line_distances[index], expected_distances[index % 8]));

    // Independent lines, one every two cycles at eight lanes and every cycle at sixteen
    foreach (burst_spacings[index])
      check(burst_spacings[index] == (LANES == 8 ? 2 : 1),
            $sformatf("burst line %0d entered R %0d cycles after the one before", index + 1, burst_spacings[index]));

    $write("lanes %0d: dependent distances", LANES);
    foreach (line_distances[index])
      $write(" %0d", line_distances[index]);
    $write(", burst spacings");
    foreach (burst_spacings[index])
      $write(" %0d", burst_spacings[index]);
    $display("");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("TWO_BEAT PASS lanes %0d", LANES);
    else
      $display("TWO_BEAT FAIL lanes %0d", LANES);
    $finish;
  end

endmodule
