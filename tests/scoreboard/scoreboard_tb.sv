// Directed testbench of the scoreboard, parking buffer and issue together
`timescale 1ns / 1ps

module scoreboard_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.4255 clk = ~clk;

  // Expander side
  logic         x2_valid = 1'b0;
  logic         x2_bank = 1'b0;
  logic [6:0]   x2_line = '0;
  logic [5:0]   x2_seq = '0;
  logic         x2_store = 1'b0;
  logic [15:0]  x2_mask = '0;
  logic [511:0] x2_data = '0;
  wire          stall;

  // Bank side
  logic [127:0] zero_flags0;
  logic [127:0] zero_flags1;
  logic [1:0]   seq_clear = 2'b00;
  logic [1:0]   flushed = 2'b00;
  logic         flush = 1'b0;

  // Between the units
  wire         r_valid;
  wire         r_bank;
  wire [6:0]   r_line;
  wire         r_zero;
  wire [511:0] r_data;
  wire         m_valid;
  wire         m_bank;
  wire [6:0]   m_line;
  wire         replay_valid;
  wire         replay_bank;
  wire [6:0]   replay_line;
  wire [5:0]   replay_seq;
  wire         replay_store;
  wire [15:0]  replay_mask;
  wire [511:0] replay_data;
  wire         wake_valid;
  wire         wake_bank;
  wire [6:0]   wake_line;
  wire [5:0]   wake_seq;
  wire         wake_hit;
  wire [6:0]   parked_count;
  wire         s_issue;
  wire         s_park;
  wire         s_bank;
  wire [6:0]   s_line;
  wire [5:0]   s_seq;
  wire         s_store;
  wire         s_zero;
  wire [15:0]  s_mask;
  wire [511:0] s_data;
  wire         discard_valid;
  wire         discard_bank;
  wire         stuck;
  wire         flush_discard_valid;
  wire         flush_discard_bank;
  wire         a1_valid;
  wire         a1_zero;
  wire [1:0]   a1_forward;
  wire         a1_store;
  wire [15:0]  a1_mask;
  wire         a2_valid;
  wire         a3_valid;
  wire         w_valid;
  wire         w_bank;
  wire [6:0]   w_line;
  wire [15:0]  w_mask;
  wire         p1_valid;

  sae_scoreboard u_scoreboard (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .x2_valid(x2_valid),
    .x2_bank(x2_bank),
    .x2_line(x2_line),
    .x2_seq(x2_seq),
    .x2_store(x2_store),
    .x2_mask(x2_mask),
    .x2_data(x2_data),
    .stall(stall),
    .zero_flags0(zero_flags0),
    .zero_flags1(zero_flags1),
    .seq_clear(seq_clear),
    .flushed(flushed),
    .r_valid(r_valid),
    .r_bank(r_bank),
    .r_line(r_line),
    .m_valid(m_valid),
    .m_bank(m_bank),
    .m_line(m_line),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_line(replay_line),
    .replay_seq(replay_seq),
    .wake_valid(wake_valid),
    .wake_bank(wake_bank),
    .wake_line(wake_line),
    .wake_seq(wake_seq),
    .wake_hit(wake_hit),
    .parked_count(parked_count),
    .s_issue(s_issue),
    .s_park(s_park),
    .s_bank(s_bank),
    .s_line(s_line),
    .s_seq(s_seq),
    .s_store(s_store),
    .s_zero(s_zero),
    .s_mask(s_mask),
    .s_data(s_data),
    .discard_valid(discard_valid),
    .discard_bank(discard_bank),
    .stuck(stuck)
  );

  sae_parking u_parking (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s_park(s_park),
    .s_bank(s_bank),
    .s_line(s_line),
    .s_seq(s_seq),
    .s_store(s_store),
    .s_mask(s_mask),
    .s_data(s_data),
    .wake_valid(wake_valid),
    .wake_bank(wake_bank),
    .wake_line(wake_line),
    .wake_seq(wake_seq),
    .wake_hit(wake_hit),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_line(replay_line),
    .replay_seq(replay_seq),
    .replay_store(replay_store),
    .replay_mask(replay_mask),
    .replay_data(replay_data),
    .flush(flush),
    .flush_discard_valid(flush_discard_valid),
    .flush_discard_bank(flush_discard_bank),
    .parked_count(parked_count)
  );

  sae_issue u_issue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s_issue(s_issue),
    .s_bank(s_bank),
    .s_line(s_line),
    .s_store(s_store),
    .s_zero(s_zero),
    .s_mask(s_mask),
    .s_data(s_data),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_line(replay_line),
    .replay_store(replay_store),
    .replay_mask(replay_mask),
    .replay_data(replay_data),
    .r_valid(r_valid),
    .r_bank(r_bank),
    .r_line(r_line),
    .r_zero(r_zero),
    .r_data(r_data),
    .m_valid(m_valid),
    .m_bank(m_bank),
    .m_line(m_line),
    .a1_valid(a1_valid),
    .a1_zero(a1_zero),
    .a1_forward(a1_forward),
    .a1_store(a1_store),
    .a1_mask(a1_mask),
    .a2_valid(a2_valid),
    .a3_valid(a3_valid),
    .w_valid(w_valid),
    .w_bank(w_bank),
    .w_line(w_line),
    .w_mask(w_mask),
    .p1_valid(p1_valid)
  );

  // Updates
  typedef struct {
    bit         bank;
    bit [6:0]   line;
    bit [5:0]   seq;
    bit         store;
    bit [15:0]  mask;
    bit [511:0] data;
    int         state;
    int         issue_cycle;
  } update_t;

  localparam int SENT = 0;
  localparam int ISSUED = 1;
  localparam int DISCARDED = 2;

  update_t updates[int];
  int      serial = 0;
  int      errors = 0;
  int      cycle = 0;
  int      send_queue[$];
  int      gap_queue[$];

  function automatic bit [511:0] lane_data(int number, bit [15:0] mask);
    bit [511:0] data;
    data = '0;
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane])
        data[32*lane +: 32] = (lane == 0) ? number : number * 32'h9E3779B1 + lane;
    return data;
  endfunction

  function automatic int make_update(bit bank, int line, int seq);
    update_t update;
    serial++;
    update.bank = bank;
    update.line = line[6:0];
    update.seq = seq[5:0];
    update.store = $urandom_range(0, 3) == 0;
    update.mask = 16'h0001 | 16'($urandom());
    update.data = lane_data(serial, update.mask);
    update.state = SENT;
    update.issue_cycle = -1;
    updates[serial] = update;
    return serial;
  endfunction

  task automatic send(bit bank, int line, int seq, int gap = 0);
    send_queue.push_back(make_update(bank, line, seq));
    gap_queue.push_back(gap);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_distance(string name, int earlier, int later, int distance);
    if (updates[later].issue_cycle - updates[earlier].issue_cycle != distance)
      fail($sformatf("%s: %0d cycles between the two updates in R, not %0d", name,
                     updates[later].issue_cycle - updates[earlier].issue_cycle, distance));
  endfunction

  // Front model
  // X2 loads only after a cycle without stall, like the expander. Inputs change at the falling
  // edge so that no gated register sees them at the rising edge that samples them.
  logic stall_seen = 1'b0;
  int   bubbles = 0;

  always @(posedge clk)
    stall_seen <= stall;

  always @(negedge clk) begin
    if (!reset_n) begin
      x2_valid <= 1'b0;
    end else if (!stall_seen) begin
      if (bubbles > 0) begin
        bubbles--;
        x2_valid <= 1'b0;
      end else if (send_queue.size() > 0) begin
        automatic int number = send_queue.pop_front();
        automatic update_t update = updates[number];
        bubbles = gap_queue.pop_front();
        x2_valid <= 1'b1;
        x2_bank <= update.bank;
        x2_line <= update.line;
        x2_seq <= update.seq;
        x2_store <= update.store;
        x2_mask <= update.mask;
        x2_data <= update.data;
      end else begin
        x2_valid <= 1'b0;
      end
    end
  end

  // Bank model
  // A drain is modelled as setting every flag of the bank at once.
  logic [1:0] drain_request = 2'b00;

  always @(posedge clk) begin
    if (!reset_n || drain_request[0])
      zero_flags0 <= '1;
    else if (r_valid && !r_bank)
      zero_flags0[r_line] <= 1'b0;
    if (!reset_n || drain_request[1])
      zero_flags1 <= '1;
    else if (r_valid && r_bank)
      zero_flags1[r_line] <= 1'b0;
  end

  // Reference state
  int expected_seq[2][128];
  int last_issue[2][128];
  int forward_due[int];
  int zero_due[int];
  int mask_due[int];
  int store_due[int];
  int write_mask_due[int];
  int write_line_due[int];
  int flush_discards[2];
  int issued_total = 0;
  int stuck_cycles = 0;
  bit rule_broken = 0;

  task automatic clear_reference();
    for (int bank = 0; bank < 2; bank++) begin
      flush_discards[bank] = 0;
      for (int line = 0; line < 128; line++) begin
        expected_seq[bank][line] = 0;
        last_issue[bank][line] = -100;
      end
    end
  endtask

  // Checks at every rising edge
  always @(posedge clk) begin
    cycle++;
    if (reset_n) begin
      if ($isunknown({stall, s_issue, s_park, discard_valid, stuck, wake_valid, wake_hit, replay_valid,
                      parked_count, flush_discard_valid, r_valid, m_valid, a1_valid, a2_valid, a3_valid,
                      w_valid, p1_valid, a1_forward, a1_zero, w_mask, r_bank, r_line, r_zero, w_bank, w_line}))
        fail("a control output is unknown");
      if (s_issue && replay_valid)
        fail("replay and new update issue in one cycle");
      if (s_park && u_parking.read_valid)
        fail("park write in a parking read cycle");
      if (s_park && parked_count == 7'd64)
        fail("park into a full buffer");
      if (stuck)
        stuck_cycles++;
      if (u_scoreboard.full_next && !rule_broken)
        fail("full-buffer stall while the sender keeps the rules");

      // R stage
      if (r_valid) begin
        automatic int number = r_data[31:0];
        if (!updates.exists(number)) begin
          fail($sformatf("R holds an unknown update %0d", number));
        end else begin
          automatic update_t update = updates[number];
          automatic int distance = cycle - last_issue[update.bank][update.line];
          automatic bit zero_flag = update.bank ? zero_flags1[update.line] : zero_flags0[update.line];
          if (update.state != SENT)
            fail($sformatf("update %0d enters R twice", number));
          if (r_bank != update.bank || r_line != update.line || r_data != update.data)
            fail($sformatf("R fields of update %0d differ", number));
          if (update.seq != expected_seq[update.bank][update.line][5:0])
            fail($sformatf("bank %0d line %0d issued seq %0d, due %0d", update.bank, update.line,
                           update.seq, expected_seq[update.bank][update.line] % 64));
          if (distance < 3)
            fail($sformatf("bank %0d line %0d entered R %0d cycles after its predecessor",
                           update.bank, update.line, distance));
          if (r_zero != zero_flag)
            fail($sformatf("update %0d has r_zero %0d, flag %0d", number, r_zero, zero_flag));
          updates[number].state = ISSUED;
          updates[number].issue_cycle = cycle;
          expected_seq[update.bank][update.line]++;
          last_issue[update.bank][update.line] = cycle;
          issued_total++;
          forward_due[cycle + 2] = (distance == 3) ? 1 : (distance == 4) ? 2 : (distance == 5) ? 3 : 0;
          zero_due[cycle + 2] = r_zero;
          mask_due[cycle + 2] = update.mask;
          store_due[cycle + 2] = update.store;
          write_mask_due[cycle + 5] = r_zero ? 16'hFFFF : update.mask;
          write_line_due[cycle + 5] = {update.bank, update.line};
        end
      end

      // Replay spacing
      if (replay_valid && cycle + 1 - last_issue[replay_bank][replay_line] != 3)
        fail($sformatf("replay of bank %0d line %0d enters R %0d cycles after its predecessor",
                       replay_bank, replay_line, cycle + 1 - last_issue[replay_bank][replay_line]));

      // A1 and W stages
      if (forward_due.exists(cycle)) begin
        if (!a1_valid)
          fail("A1 is empty where an update is due");
        else if (a1_forward != forward_due[cycle][1:0] && !a1_zero)
          fail($sformatf("a1_forward %0d, due %0d", a1_forward, forward_due[cycle]));
        if (a1_zero != zero_due[cycle][0] || a1_mask != mask_due[cycle][15:0] || a1_store != store_due[cycle][0])
          fail("A1 zero, mask or store differs");
        forward_due.delete(cycle);
      end else if (a1_valid) begin
        fail("A1 holds an update that never was in R");
      end
      if (write_mask_due.exists(cycle)) begin
        if (!w_valid || w_mask != write_mask_due[cycle][15:0] || {w_bank, w_line} != write_line_due[cycle][7:0])
          fail("W fields differ");
        write_mask_due.delete(cycle);
      end else if (w_valid) begin
        fail("W holds an update that never was in R");
      end

      // Discards
      if (discard_valid) begin
        automatic int number = s_data[31:0];
        if (!flushed[s_bank])
          fail("discard outside a flushed epoch");
        if (discard_bank != s_bank)
          fail("discard names the wrong bank");
        if (!updates.exists(number) || updates[number].state != SENT)
          fail("discard of an update that is not waiting");
        else
          updates[number].state = DISCARDED;
      end
      if (flush_discard_valid)
        flush_discards[flush_discard_bank]++;
    end
  end

  // Run control
  task automatic reset_all();
    reset_n <= 1'b0;
    send_queue.delete();
    gap_queue.delete();
    updates.delete();
    forward_due.delete();
    zero_due.delete();
    mask_due.delete();
    store_due.delete();
    write_mask_due.delete();
    write_line_due.delete();
    flushed <= 2'b00;
    repeat (8) @(negedge clk);
    clear_reference();
    reset_n <= 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int quiet = 0;
    for (int step = 0; step < limit && quiet < 12; step++) begin
      @(negedge clk);
      if (send_queue.size() == 0 && !x2_valid && !u_scoreboard.s_valid && !r_valid && !a1_valid && !w_valid
          && parked_count == 7'd0 && !replay_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 12)
      fail($sformatf("not idle after %0d cycles, %0d parked", limit, parked_count));
  endtask

  task automatic check_all_done(string name, bit allow_discard = 0);
    int waiting = 0;
    int discarded = 0;
    foreach (updates[number]) begin
      if (updates[number].state == SENT)
        waiting++;
      if (updates[number].state == DISCARDED)
        discarded++;
    end
    if (!allow_discard && (waiting != 0 || discarded != 0))
      fail($sformatf("%s: %0d updates never issued, %0d discarded", name, waiting, discarded));
    if (allow_discard && waiting != flush_discards[0] + flush_discards[1])
      fail($sformatf("%s: %0d updates gone, %0d counted by the flush walk", name, waiting,
                     flush_discards[0] + flush_discards[1]));
    $display("%s: %0d updates, %0d issued, %0d discarded in S, %0d by the walk, cycle %0d", name,
             updates.size(), issued_total, discarded, flush_discards[0] + flush_discards[1], cycle);
  endtask

  task automatic close_bank(bit bank);
    @(negedge clk);
    seq_clear[bank] <= 1'b1;
    flushed[bank] <= 1'b0;
    drain_request[bank] <= 1'b1;
    @(negedge clk);
    seq_clear[bank] <= 1'b0;
    drain_request[bank] <= 1'b0;
    for (int line = 0; line < 128; line++)
      expected_seq[bank][line] = 0;
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush <= 1'b1;
    @(negedge clk);
    flush <= 1'b0;
    flushed <= 2'b11;
  endtask

  // Runs
  task automatic run_hazard();
    int first;
    send(0, 3, 0);
    send(0, 3, 1);
    send(0, 4, 0);
    send(0, 5, 0);
    send(0, 6, 0);
    send(0, 5, 1);
    send(0, 7, 0);
    send(1, 7, 0);
    send(0, 7, 1);
    send(1, 7, 1, 2);
    send(1, 7, 2, 1);
    send(1, 7, 3);
    wait_idle();
    check_all_done("hazard");
    first = cycle;
    for (int seq = 0; seq < 12; seq++)
      send(1, 20, seq);
    wait_idle();
    if (last_issue[1][20] - first > 3 * 11 + 8)
      fail($sformatf("hot line took %0d cycles for 12 updates", last_issue[1][20] - first));
    check_all_done("hot line");
  endtask

  task automatic run_park_chain();
    for (int seq = 9; seq > 0; seq--)
      send(0, 9, seq);
    send(0, 10, 0);
    send(0, 9, 0);
    for (int line = 11; line < 15; line++)
      send(0, line, 0);
    wait_idle();
    check_all_done("reverse chain");
    send(0, 30, 1);
    send(0, 30, 0);
    send(0, 31, 0);
    send(0, 30, 2);
    send(0, 32, 0);
    send(0, 30, 3, 1);
    send(0, 40, 2);
    send(0, 40, 1);
    send(0, 40, 0);
    send(0, 40, 3);
    wait_idle();
    check_all_done("stale decision");
  endtask

  task automatic run_random(int count, int lines, int window);
    int next_seq[2][128];
    int stream[$];
    for (int bank = 0; bank < 2; bank++)
      for (int line = 0; line < 128; line++)
        next_seq[bank][line] = expected_seq[bank][line];
    for (int index = 0; index < count; index++) begin
      automatic bit bank = $urandom_range(0, 1);
      automatic int line = $urandom_range(0, lines - 1);
      stream.push_back(make_update(bank, line, next_seq[bank][line]));
      next_seq[bank][line]++;
    end
    for (int start = 0; start < count; start += window)
      for (int index = start; index < start + window && index < count; index++) begin
        automatic int other = $urandom_range(start, (start + window < count ? start + window : count) - 1);
        automatic int held = stream[index];
        stream[index] = stream[other];
        stream[other] = held;
      end
    foreach (stream[index]) begin
      send_queue.push_back(stream[index]);
      gap_queue.push_back($urandom_range(0, 4) == 0 ? $urandom_range(1, 3) : 0);
    end
    wait_idle(count * 10);
    check_all_done($sformatf("random %0d over %0d lines, window %0d", count, lines, window));
  endtask

  // Streams of the protocol model's counterexamples, each with the spacing it must keep
  task automatic run_model_streams();
    int first;
    first = serial;
    send(0, 90, 1);
    send(0, 90, 0);
    send(0, 91, 0);
    send(0, 90, 2);
    wait_idle();
    expect_distance("stale S decision", first + 1, first + 4, 3);
    first = serial;
    send(0, 92, 0);
    send(0, 92, 1);
    send(0, 93, 0);
    wait_idle();
    expect_distance("hazard from X2 alone", first + 1, first + 2, 3);
    first = serial;
    send(0, 94, 0, 4);
    send(0, 94, 1);
    wait_idle();
    expect_distance("forward from P2", first + 1, first + 2, 5);
    check_all_done("model streams");
  endtask

  task automatic run_full_buffer();
    for (int line = 0; line < 64; line++)
      send(0, line, 1);
    send(0, 0, 0);
    for (int line = 1; line < 64; line++)
      send(0, line, 0);
    for (int line = 0; line < 64; line++)
      send(0, line, 2);
    wait_idle();
    check_all_done("64 early then due");
    if (stuck_cycles != 0)
      fail($sformatf("stuck for %0d cycles under the sender rules", stuck_cycles));
  endtask

  task automatic run_stuck_flush();
    rule_broken = 1;
    for (int line = 0; line < 64; line++)
      send(1, line, 1);
    send(1, 64, 1);
    send(1, 65, 0);
    repeat (200) @(negedge clk);
    if (!stuck || !stall || parked_count != 7'd64)
      fail($sformatf("broken rule: stuck %0d stall %0d parked %0d", stuck, stall, parked_count));
    pulse_flush();
    repeat (100) @(negedge clk);
    if (stuck || parked_count != 7'd0)
      fail($sformatf("after flush: stuck %0d parked %0d", stuck, parked_count));
    wait_idle();
    check_all_done("stuck and flush", 1);
    if (flush_discards[1] != 64)
      fail($sformatf("flush walk discarded %0d, not 64", flush_discards[1]));
    close_bank(1);
    close_bank(0);
    rule_broken = 0;
    for (int seq = 0; seq < 4; seq++)
      send(1, 64, seq);
    wait_idle();
  endtask

  task automatic run_flush_during_replay();
    for (int seq = 20; seq > 0; seq--)
      send(0, 50, seq);
    for (int line = 60; line < 70; line++)
      send(0, line, 1);
    send(0, 50, 0, 0);
    repeat (16) @(negedge clk);
    pulse_flush();
    for (int line = 60; line < 70; line++)
      send(0, line, 2);
    send(0, 71, 0);
    wait_idle();
    check_all_done("flush during a replay chain", 1);
    close_bank(0);
    close_bank(1);
  endtask

  // The walk runs down the entries while the chain replays up them, so one of the delays makes
  // the walk reach an entry in the cycle of its wake.
  task automatic run_flush_crossing();
    for (int delay = 0; delay < 8; delay++) begin
      reset_all();
      for (int seq = 1; seq <= 30; seq++)
        send(0, 50, seq);
      repeat (40) @(negedge clk);
      send(0, 50, 0);
      repeat (delay + 3) @(negedge clk);
      pulse_flush();
      wait_idle();
      check_all_done($sformatf("flush crossing a replay chain, delay %0d", delay), 1);
      close_bank(0);
      close_bank(1);
    end
  endtask

  task automatic run_flush_new_epoch();
    int kept = 0;
    for (int line = 0; line < 10; line++)
      send(0, line, 1);
    repeat (20) @(negedge clk);
    pulse_flush();
    close_bank(1);
    send(1, 5, 2);
    send(1, 5, 1);
    send(1, 6, 1);
    repeat (80) @(negedge clk);
    send(1, 5, 0);
    send(1, 6, 0);
    wait_idle();
    foreach (updates[number])
      if (updates[number].bank && updates[number].state == ISSUED)
        kept++;
    if (kept != 5 || flush_discards[0] != 10 || flush_discards[1] != 0)
      fail($sformatf("flush then a new epoch: %0d of 5 issued, walk discards %0d and %0d", kept,
                     flush_discards[0], flush_discards[1]));
    check_all_done("flush then a new epoch", 1);
    close_bank(0);
  endtask

  initial begin
    clear_reference();
    reset_all();
    run_hazard();
    run_model_streams();
    run_park_chain();
    close_bank(0);
    close_bank(1);
    run_full_buffer();
    close_bank(0);
    run_stuck_flush();
    reset_all();
    run_flush_during_replay();
    reset_all();
    run_flush_new_epoch();
    run_flush_crossing();
    reset_all();
    run_random(3000, 24, 16);
    run_random(3000, 3, 12);
    run_random(2000, 100, 40);
    if (errors != 0)
      $fatal(1, "SCOREBOARD FAIL: %0d errors", errors);
    $display("SCOREBOARD PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "SCOREBOARD FAIL: time-out");
  end

endmodule
