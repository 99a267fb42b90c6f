// Front-end testbench: ingress, expander, both banks and the drain, with a store-only pipeline model,
// then an overrun that must halt the ingress and a FLUSH while a bank waits for the drain port
`timescale 1ns / 1ps

module front_tb;

  localparam int FLITS = 5;
  localparam int EPOCHS = 24;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #1 clk = ~clk;

  // Link
  logic         rx_valid = 1'b0;
  logic [511:0] rx_data = '0;
  logic [1:0]   rx_op = '0;
  logic [4:0]   rx_row = '0;
  logic [5:0]   rx_col = '0;
  logic [2:0]   rx_stride = '0;
  logic         rx_epoch = 1'b0;
  logic         rx_credit;

  logic         head_valid;
  logic [511:0] head_data;
  logic [1:0]   head_op;
  logic [4:0]   head_row;
  logic [5:0]   head_col;
  logic [2:0]   head_stride;
  logic [5:0]   head_seq;
  logic         head_epoch;
  logic [6:0]   head_end_line;
  logic [4:0]   head_dropped;
  logic         pop;
  logic         overrun;

  // Expander and the modelled scoreboard
  logic         stall = 1'b0;
  logic         x2_valid;
  logic         x2_bank;
  logic [6:0]   x2_line;
  logic [5:0]   x2_seq;
  logic         x2_store;
  logic [15:0]  x2_mask;
  logic [511:0] x2_data;
  logic [1:0]   update_emitted;
  logic [1:0]   flit_done;
  logic [4:0]   flit_dropped;

  // Banks and drain
  logic [1:0]    drain_start;
  logic [1:0]    drain_done;
  logic [1:0]    drain_grant;
  logic [1:0]    drain_zero;
  logic [1:0]    bank_open;
  logic [1:0]    bank_last;
  logic [1:0]    bank_draining;
  logic [1:0]    bank_closed;
  logic [1:0]    seq_clear;
  logic [1:0]    flushed;
  logic [1023:0] read_data;
  logic [255:0]  zero_flags;
  logic [31:0]   epoch_flits;
  logic [31:0]   epoch_dropped;
  logic [31:0]   epoch_discarded;
  logic [1:0]    epoch_flushed;
  logic [3:0]    bank_state;
  logic          drain_read;
  logic          drain_bank;
  logic [6:0]    drain_line;
  logic [7:0]    drain_lines;
  logic          record_done;

  logic         drain_valid;
  logic [39:0]  drain_addr;
  logic [511:0] drain_data;
  logic         drain_ready = 1'b1;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready = 1'b1;
  logic         flush = 1'b0;

  logic         r_valid = 1'b0;
  logic         r_bank = 1'b0;
  logic [6:0]   r_line = '0;
  logic         w_valid = 1'b0;
  logic         w_bank = 1'b0;
  logic [6:0]   w_line = '0;
  logic [511:0] w_result = '0;

  sae_ingress u_ingress (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_op(rx_op), .rx_row(rx_row), .rx_col(rx_col),
    .rx_stride(rx_stride), .rx_seq(6'd0), .rx_epoch(rx_epoch), .rx_credit(rx_credit),
    .head_valid(head_valid), .head_data(head_data), .head_op(head_op), .head_row(head_row),
    .head_col(head_col), .head_stride(head_stride), .head_seq(head_seq), .head_epoch(head_epoch),
    .head_end_line(head_end_line), .head_dropped(head_dropped), .pop(pop), .overrun(overrun)
  );

  sae_expander u_expander (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
    .head_valid(head_valid), .head_data(head_data), .head_op(head_op), .head_row(head_row),
    .head_col(head_col), .head_stride(head_stride), .head_seq(head_seq), .head_epoch(head_epoch),
    .head_end_line(head_end_line), .head_dropped(head_dropped), .pop(pop),
    .stall(stall), .bank_open(bank_open), .bank_last(bank_last), .bank_draining(bank_draining),
    .drain_lines(drain_lines),
    .x2_valid(x2_valid), .x2_bank(x2_bank), .x2_line(x2_line), .x2_seq(x2_seq),
    .x2_store(x2_store), .x2_mask(x2_mask), .x2_data(x2_data),
    .update_emitted(update_emitted), .flit_done(flit_done), .flit_dropped(flit_dropped)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sae_bank #(.BANK(bank)) u_bank (
      .clk(clk), .reset_n(reset_n),
      .r_valid(r_valid), .r_bank(r_bank), .r_line(r_line), .r_zero(1'b1),
      .w_valid(w_valid), .w_bank(w_bank), .w_line(w_line), .w_mask(16'hFFFF), .w_result(w_result),
      .read_data(read_data[512*bank +: 512]), .zero_flags(zero_flags[128*bank +: 128]),
      .update_emitted(update_emitted[bank]), .flit_done(flit_done[bank]), .flit_dropped(flit_dropped),
      .discard_valid(1'b0), .discard_bank(1'b0), .flush_discard_valid(1'b0), .flush_discard_bank(1'b0),
      .flush(flush), .flits(16'(FLITS)),
      .drain_read(drain_read), .drain_bank(drain_bank), .drain_line(drain_line),
      .drain_start(drain_start[bank]), .drain_done(drain_done[bank]),
      .drain_grant(drain_grant[bank]), .drain_zero(drain_zero[bank]),
      .bank_open(bank_open[bank]), .bank_last(bank_last[bank]), .bank_draining(bank_draining[bank]),
      .bank_closed(bank_closed[bank]), .seq_clear(seq_clear[bank]), .flushed(flushed[bank]),
      .state(bank_state[2*bank +: 2]), .epoch_flits(epoch_flits[16*bank +: 16]),
      .epoch_dropped(epoch_dropped[16*bank +: 16]), .epoch_discarded(epoch_discarded[16*bank +: 16]),
      .epoch_flushed(epoch_flushed[bank])
    );
  end

  sae_drain u_drain (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
    .bank_closed(bank_closed), .drain_start(drain_start), .drain_done(drain_done),
    .record_done(record_done), .drain_read(drain_read), .drain_bank(drain_bank),
    .drain_line(drain_line), .drain_grant(drain_grant), .drain_zero(drain_zero),
    .read_data0(read_data[511:0]), .read_data1(read_data[1023:512]), .drain_lines(drain_lines),
    .epoch_flits0(epoch_flits[15:0]), .epoch_dropped0(epoch_dropped[15:0]),
    .epoch_discarded0(epoch_discarded[15:0]), .epoch_flushed0(epoch_flushed[0]),
    .epoch_flits1(epoch_flits[31:16]), .epoch_dropped1(epoch_dropped[31:16]),
    .epoch_discarded1(epoch_discarded[31:16]), .epoch_flushed1(epoch_flushed[1]),
    .drain_base(26'h1234567),
    .drain_valid(drain_valid), .drain_addr(drain_addr), .drain_data(drain_data),
    .drain_ready(drain_ready), .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_ready(cpl_ready)
  );

  // Flits and the expected tiles
  typedef struct {
    logic [1:0]   op;
    logic [4:0]   row;
    logic [5:0]   col;
    logic [2:0]   stride;
    logic [511:0] data;
  } flit_t;

  flit_t       flits [EPOCHS][FLITS];
  logic [31:0] tile [EPOCHS][2048];
  int          dropped [EPOCHS];
  int          stream_epoch [EPOCHS * FLITS];
  int          stream_index [EPOCHS * FLITS];

  // Store semantics only, so a line's value does not depend on the adder
  task automatic build_epoch(int epoch);
    dropped[epoch] = 0;
    for (int position = 0; position < 2048; position++)
      tile[epoch][position] = '0;
    for (int index = 0; index < FLITS; index++) begin
      flit_t flit;
      int count;
      flit.op = {1'b1, 1'($urandom)};
      flit.row = 5'($urandom);
      flit.col = 6'($urandom);
      flit.stride = ($urandom_range(0, 2) == 0) ? 3'd0 : 3'($urandom);
      for (int word = 0; word < 16; word++)
        flit.data[32*word +: 32] = $urandom;
      flits[epoch][index] = flit;
      count = flit.op[0] ? 32 : 16;
      for (int element = 0; element < count; element++) begin
        int position = 64 * flit.row + flit.col + element * (1 << flit.stride);
        if (position > 2047)
          dropped[epoch]++;
        else if (flit.op[0])
          tile[epoch][position] = {flit.data[16*element +: 16], 16'd0};
        else
          tile[epoch][position] = flit.data[32*element +: 32];
      end
    end
  endtask

  // Each bank's epochs go in order, and the two banks interleave at random.
  task automatic build_stream();
    int next [2] = '{0, 1};
    int taken [2] = '{0, 0};
    for (int slot = 0; slot < EPOCHS * FLITS; slot++) begin
      int bank;
      if (next[0] >= EPOCHS)
        bank = 1;
      else if (next[1] >= EPOCHS)
        bank = 0;
      else
        bank = $urandom_range(0, 1);
      stream_epoch[slot] = next[bank];
      stream_index[slot] = taken[bank];
      taken[bank]++;
      if (taken[bank] == FLITS) begin
        taken[bank] = 0;
        next[bank] += 2;
      end
    end
  endtask

  // Sender
  int credits = 0;
  int cycle = 0;
  bit hold_front = 1'b0;
  bit overrun_phase = 1'b0;
  bit flush_phase = 1'b0;
  bit hold_record = 1'b0;
  int overrun_edge = 0;
  bit count_flits = 1'b0;
  int counted [2] = '{0, 0};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int epoch = 0; epoch < EPOCHS; epoch++)
      build_epoch(epoch);
    build_stream();

    repeat (10) @(posedge clk);
    #0.4 reset_n = 1'b1;
    for (int slot = 0; slot < EPOCHS * FLITS; slot++) begin
      flit_t flit;
      @(posedge clk);
      #0.4 rx_valid = 1'b0;
      while (credits == 0 || $urandom_range(0, 1) == 0) begin
        @(posedge clk);
        #0.4;
      end
      flit = flits[stream_epoch[slot]][stream_index[slot]];
      rx_valid = 1'b1;
      rx_op = flit.op;
      rx_row = flit.row;
      rx_col = flit.col;
      rx_stride = flit.stride;
      rx_data = flit.data;
      rx_epoch = 1'(stream_epoch[slot]);
      credits--;
    end
    @(posedge clk);
    #0.4 rx_valid = 1'b0;
  end

  // Edges are numbered here, and a flit driven after edge n is taken at edge n + 1
  always @(posedge clk) begin
    cycle++;
    if (reset_n && rx_credit) begin
      credits++;
      if (overrun_edge != 0 && cycle >= overrun_edge + 2)
        check(0, $sformatf("credit at edge %0d, %0d edges after the overrun flit", cycle, cycle - overrun_edge));
    end
    if (reset_n && count_flits) begin
      counted[0] += int'(flit_done[0]);
      counted[1] += int'(flit_done[1]);
    end
    if (reset_n && overrun_phase) begin
      if (overrun_edge != 0)
        check(overrun == (cycle >= overrun_edge + 2), $sformatf("overrun %b at edge %0d", overrun, cycle));
    end
  end

  // Pipeline model: an update reads the modelled line when it leaves X2, enters R in the next
  // cycle and is written three cycles later. A line whose ZERO flag is being cleared by the
  // update in R is taken as cleared, as the scoreboard's bypass does.
  logic [511:0] shadow [256];
  logic         stage_valid [4] = '{default: 1'b0};
  logic         stage_bank [4];
  logic [6:0]   stage_line [4];
  logic [511:0] stage_value [4];

  always @(posedge clk) begin
    for (int stage = 3; stage > 0; stage--) begin
      stage_valid[stage] = stage_valid[stage-1];
      stage_bank[stage] = stage_bank[stage-1];
      stage_line[stage] = stage_line[stage-1];
      stage_value[stage] = stage_value[stage-1];
    end
    stage_valid[0] = 1'b0;
    if (x2_valid && !stall) begin
      logic [511:0] value;
      logic zero;
      zero = zero_flags[128*x2_bank + x2_line] && !(r_valid && r_bank == x2_bank && r_line == x2_line);
      value = zero ? '0 : shadow[128*x2_bank + x2_line];
      for (int lane = 0; lane < 16; lane++)
        if (x2_mask[lane])
          value[32*lane +: 32] = x2_data[32*lane +: 32];
      shadow[128*x2_bank + x2_line] = value;
      stage_valid[0] = 1'b1;
      stage_bank[0] = x2_bank;
      stage_line[0] = x2_line;
      stage_value[0] = value;
    end
    #0.3;
    r_valid = stage_valid[0];
    r_bank = stage_bank[0];
    r_line = stage_line[0];
    w_valid = stage_valid[3];
    w_bank = stage_bank[3];
    w_line = stage_line[3];
    w_result = stage_value[3];
    stall = hold_front || $urandom_range(0, 3) == 0;
    drain_ready = $urandom_range(0, 4) != 0;
    cpl_ready = !hold_record && $urandom_range(0, 1) == 1;
  end

  // Checks
  int passed = 0;
  int failed = 0;
  int beats = 0;
  int records = 0;
  int drains [2] = '{0, 0};

  task automatic check(bit good, string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) if (reset_n) begin
    if (overrun && !overrun_phase)
      check(0, "flit dropped with the FIFO full");
    if (flush_phase && flushed[0])
      check(0, "bank 0 marked by a FLUSH while it waited for the drain port");
    if (r_valid && bank_draining[r_bank] && drain_bank == r_bank && {1'b0, r_line} >= drain_lines)
      check(0, $sformatf("bank %0d line %0d updated before the drain read it", r_bank, r_line));
    if (drain_valid && drain_ready) begin
      int bank;
      int line;
      int epoch;
      logic [511:0] expected;
      bank = int'(drain_addr[13]);
      line = int'(drain_addr[12:6]);
      epoch = 2 * drains[bank] + bank;
      for (int lane = 0; lane < 16; lane++)
        expected[32*lane +: 32] = tile[epoch][16*line + lane];
      check(line == beats % 128 && drain_addr[39:14] == 26'h1234567 && drain_addr[5:0] == 0,
            $sformatf("beat %0d address %h", beats, drain_addr));
      check(drain_data == expected, $sformatf("epoch %0d line %0d data", epoch, line));
      beats++;
    end
    if (cpl_valid && cpl_ready) begin
      int bank;
      int epoch;
      logic [63:0] expected;
      bank = int'(cpl_data[48]);
      epoch = 2 * drains[bank] + bank;
      expected = {14'(records), 1'b0, 1'(bank), 16'd0, 16'(dropped[epoch]), 16'(FLITS)};
      // A record follows its own drain's last beat, and the next drain's beats may pass it
      check(beats >= 128 * (records + 1) && beats <= 128 * (records + 2),
            $sformatf("record %0d after %0d beats", records, beats));
      check(cpl_data == expected, $sformatf("record %0d is %h, expected %h", records, cpl_data, expected));
      drains[bank]++;
      records++;
    end
  end

  task automatic send(int epoch, int index);
    flit_t flit = flits[epoch][index];
    rx_valid = 1'b1;
    rx_op = flit.op;
    rx_row = flit.row;
    rx_col = flit.col;
    rx_stride = flit.stride;
    rx_data = flit.data;
    rx_epoch = 1'(epoch);
  endtask

  // With the expander held, five flits of epoch 0 and three of epoch 1 fill the FIFO, and the
  // first flit of epoch 2 follows. They are sent while the first eight credits are still being
  // granted, so the credits must stop in the middle of the grant. The eight queued flits must be
  // counted and epoch 0 drained, while the lost flit and every later one are neither counted nor
  // credited.
  task automatic overrun_case();
    @(posedge clk);
    #0.4 reset_n = 1'b0;
    hold_front = 1'b1;
    overrun_phase = 1'b1;
    count_flits = 1'b1;
    for (int epoch = 0; epoch < 4; epoch++)
      build_epoch(epoch);
    drains = '{0, 0};
    records = 0;
    beats = 0;
    repeat (8) @(posedge clk);
    #0.4 reset_n = 1'b1;
    credits = 0;
    repeat (12) @(posedge clk);
    #0.4;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < FLITS)
        send(0, slot);
      else
        send(1, slot - FLITS);
      @(posedge clk);
      #0.4;
    end
    send(2, 0);
    overrun_edge = cycle + 1;
    @(posedge clk);
    #0.4;

    // Flits without credits, first into the full FIFO and then while it empties
    for (int index = FLITS - 2; index < FLITS; index++) begin
      send(1, index);
      @(posedge clk);
      #0.4;
    end
    rx_valid = 1'b0;
    hold_front = 1'b0;
    for (int index = 1; index < FLITS; index++) begin
      repeat ($urandom_range(0, 3)) @(posedge clk);
      #0.4 send(2, index);
      @(posedge clk);
      #0.4 rx_valid = 1'b0;
    end
    for (int index = 0; index < FLITS; index++) begin
      send(3, index);
      @(posedge clk);
      #0.4;
    end
    rx_valid = 1'b0;

    repeat (2000) @(posedge clk);
    check(counted[0] == FLITS && counted[1] == 8 - FLITS,
          $sformatf("%0d and %0d flits counted after the overrun, expected %0d and %0d", counted[0],
                    counted[1], FLITS, 8 - FLITS));
    check(records == 1, $sformatf("%0d records after the overrun, expected epoch 0 alone", records));
    check(!head_valid && bank_state == 4'b0000, $sformatf("FIFO %b and bank states %b at the end",
                                                          head_valid, bank_state));
    check(credits > 0 && credits < 8,
          $sformatf("%0d credits since the reset, so the overrun did not cut the grant", credits));
  endtask

  task automatic send_with_credit(int epoch, int index);
    while (credits == 0) begin
      @(posedge clk);
      #0.4;
    end
    send(epoch, index);
    credits--;
    @(posedge clk);
    #0.4 rx_valid = 1'b0;
  endtask

  // Bank 0 closes epoch 2 while the record of epoch 0 is held, so it waits for the drain port, and
  // FLUSH comes then. The bank must not be marked. Epoch 4 waits at the FIFO head until the drain
  // of epoch 2 starts, so none of it could have parked, and it is not marked either. Every record
  // is checked to carry no flushed bit.
  task automatic closed_flush_case();
    int waited = 0;
    @(posedge clk);
    #0.4 reset_n = 1'b0;
    rx_valid = 1'b0;
    overrun_phase = 1'b0;
    overrun_edge = 0;
    count_flits = 1'b0;
    hold_record = 1'b1;
    for (int epoch = 0; epoch < 6; epoch++)
      build_epoch(epoch);
    drains = '{0, 0};
    records = 0;
    beats = 0;
    repeat (8) @(posedge clk);
    #0.4 reset_n = 1'b1;
    credits = 0;
    flush_phase = 1'b1;
    for (int index = 0; index < 2 * FLITS; index++)
      send_with_credit(2 * (index / FLITS), index % FLITS);
    while (!(bank_closed[0] && cpl_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(bank_closed[0] && cpl_valid && cpl_data[48] == 1'b0,
          "bank 0 did not close epoch 2 behind the held record of epoch 0");

    #0.4 flush = 1'b1;
    @(posedge clk);
    #0.4 flush = 1'b0;
    counted = '{0, 0};
    count_flits = 1'b1;
    for (int index = 0; index < FLITS; index++)
      send_with_credit(4, index);
    repeat (100) @(posedge clk);
    check(counted[0] == 0 && head_valid && bank_closed[0],
          $sformatf("%0d flits of epoch 4 counted while epoch 2 waited for the drain port", counted[0]));
    count_flits = 1'b0;

    hold_record = 1'b0;
    waited = 0;
    while (records < 3 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check(records == 3, $sformatf("%0d of 3 records after the flush", records));
    flush_phase = 1'b0;
  endtask

  initial begin
    int cycles = 0;
    while (records < EPOCHS && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    check(records == EPOCHS, $sformatf("%0d of %0d records after %0d cycles", records, EPOCHS, cycles));
    overrun_case();
    closed_flush_case();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
