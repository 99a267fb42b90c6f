// Lane testbench: replays tests/cases/fp32_add_vectors.txt through the lane's stages
`timescale 1ns / 1ps

module lane_tb;

  localparam int STAGES = 7;
  localparam int R = 0;
  localparam int M = 1;
  localparam int A1 = 2;
  localparam int A2 = 3;
  localparam int A3 = 4;
  localparam int W = 5;
  localparam int P1 = 6;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        r_valid;
  logic [31:0] r_data;
  logic        m_valid;
  logic        m_bank;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic        a1_valid;
  logic        a1_zero;
  logic [1:0]  a1_forward;
  logic        a1_store;
  logic        a1_mask;
  logic        a2_valid;
  logic        a3_valid;
  logic        w_valid;
  logic        p1_valid;
  wire  [31:0] w_result;

  always #5 clk = ~clk;

  sae_lane dut (
    .clk(clk),
    .scan_en(scan_en),
    .r_valid(r_valid),
    .r_data(r_data),
    .m_valid(m_valid),
    .m_bank(m_bank),
    .rdata0(rdata0),
    .rdata1(rdata1),
    .a1_valid(a1_valid),
    .a1_zero(a1_zero),
    .a1_forward(a1_forward),
    .a1_store(a1_store),
    .a1_mask(a1_mask),
    .a2_valid(a2_valid),
    .a3_valid(a3_valid),
    .w_valid(w_valid),
    .p1_valid(p1_valid),
    .w_result(w_result)
  );

  // One update per stage, as the issue's control pipe holds it
  bit          stage_valid [STAGES];
  bit          stage_zero [STAGES];
  bit   [1:0]  stage_forward [STAGES];
  bit          stage_store [STAGES];
  bit          stage_mask [STAGES];
  bit          stage_bank [STAGES];
  logic [31:0] stage_operand [STAGES];
  logic [31:0] stage_element [STAGES];
  logic [31:0] stage_expected [STAGES];
  int          stage_number [STAGES];

  int    vectors;
  string path;
  string text;
  int    pending_gap;
  bit    pending;
  int    gap;
  int    zero;
  int    forward;
  int    store;
  int    mask;
  int    bank;
  logic [31:0] operand;
  logic [31:0] element;
  logic [31:0] expected;
  int    number;
  int    passed;
  int    failed;
  int    cycles;
  bit    running;

  // Inputs that the lane must not use carry X, or random bits with +random_noise where the
  // simulator has two states only.
  function automatic logic [31:0] noise();
    if ($test$plusargs("random_noise"))
      return $urandom;
    return 32'bx;
  endfunction

  function automatic bit read_vector();
    int fields;
    while (!$feof(vectors)) begin
      text = "";
      void'($fgets(text, vectors));
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      fields = $sscanf(text, "%d %d %d %d %d %d %h %h %h", gap, zero, forward, store, mask, bank,
                       operand, element, expected);
      if (fields != 9) begin
        $display("unreadable vector line: %s", text);
        failed++;
        continue;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive();
    r_valid = stage_valid[R];
    r_data = stage_valid[R] ? stage_element[R] : noise();

    m_valid = stage_valid[M];
    m_bank = stage_valid[M] ? stage_bank[M] : 1'b0;
    rdata0 = noise();
    rdata1 = noise();
    if (stage_valid[M] && !stage_zero[M] && stage_forward[M] == 2'd0) begin
      if (stage_bank[M])
        rdata1 = stage_operand[M];
      else
        rdata0 = stage_operand[M];
    end

    a1_valid = stage_valid[A1];
    a1_zero = stage_valid[A1] ? stage_zero[A1] : 1'bx;
    a1_forward = stage_valid[A1] ? stage_forward[A1] : 2'bx;
    a1_store = stage_valid[A1] ? stage_store[A1] : 1'bx;
    a1_mask = stage_valid[A1] ? stage_mask[A1] : 1'bx;

    a2_valid = stage_valid[A2];
    a3_valid = stage_valid[A3];
    w_valid = stage_valid[W];
    p1_valid = stage_valid[P1];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp32_add_vectors.txt";
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors");
    end

    for (int stage = 0; stage < STAGES; stage++)
      stage_valid[stage] = 1'b0;
    passed = 0;
    failed = 0;
    number = 0;
    pending = read_vector();
    pending_gap = gap;
    drive();

    // Advance one stage a cycle, check W, then drive the next cycle's inputs
    running = 1'b1;
    while (running) begin
      @(negedge clk);
      cycles++;
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        stage_valid[stage] = stage_valid[stage - 1];
        stage_zero[stage] = stage_zero[stage - 1];
        stage_forward[stage] = stage_forward[stage - 1];
        stage_store[stage] = stage_store[stage - 1];
        stage_mask[stage] = stage_mask[stage - 1];
        stage_bank[stage] = stage_bank[stage - 1];
        stage_operand[stage] = stage_operand[stage - 1];
        stage_element[stage] = stage_element[stage - 1];
        stage_expected[stage] = stage_expected[stage - 1];
        stage_number[stage] = stage_number[stage - 1];
      end

      stage_valid[R] = 1'b0;
      if (pending && pending_gap > 0) begin
        pending_gap--;
      end else if (pending) begin
        stage_valid[R] = 1'b1;
        stage_zero[R] = zero[0];
        stage_forward[R] = forward[1:0];
        stage_store[R] = store[0];
        stage_mask[R] = mask[0];
        stage_bank[R] = bank[0];
        stage_operand[R] = operand;
        stage_element[R] = element;
        stage_expected[R] = expected;
        stage_number[R] = number;
        number++;
        pending = read_vector();
        pending_gap = gap;
      end

      if (stage_valid[W]) begin
        if (w_result === stage_expected[W]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20)
            $display("update %0d: zero %0d forward %0d store %0d mask %0d operand %08h element %08h: got %08h, expected %08h",
                     stage_number[W], stage_zero[W], stage_forward[W], stage_store[W], stage_mask[W],
                     stage_operand[W], stage_element[W], w_result, stage_expected[W]);
        end
      end

      drive();

      if (!pending && !stage_valid[R] && !stage_valid[M] && !stage_valid[A1] && !stage_valid[A2]
          && !stage_valid[A3] && !stage_valid[W])
        running = 1'b0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "lane test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog expired");
  end

endmodule
