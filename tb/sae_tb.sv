`timescale 1ns/1ps

// Top-level testbench of the scatter-add engine
module sae_tb;
  import sae_model::*;
  import sae_traffic::*;

  // Clocks and resets
  real period_ns = 0.851;
  real reg_period_ns = 5.0;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // Ingress link
  logic rx_valid;
  logic [511:0] rx_data;
  logic [1:0] rx_op;
  logic [4:0] rx_row;
  logic [5:0] rx_col;
  logic [2:0] rx_stride;
  logic [5:0] rx_seq;
  logic rx_epoch;
  logic rx_credit;

  // Drain and completion
  logic drain_valid;
  logic [39:0] drain_addr;
  logic [511:0] drain_data;
  logic drain_ready;
  logic cpl_valid;
  logic [63:0] cpl_data;
  logic cpl_ready;

  // Register port
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Scan
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sae_link_sender link (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_op(rx_op),
    .rx_row(rx_row),
    .rx_col(rx_col),
    .rx_stride(rx_stride),
    .rx_seq(rx_seq),
    .rx_epoch(rx_epoch),
    .rx_credit(rx_credit)
  );

  sae_drain_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready)
  );

  sae_reg_master regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  sae_port_checks ports (
    .clk(clk),
    .rst_n(rst_n),
    .rx_credit(rx_credit),
    .drain_valid(drain_valid),
    .cpl_valid(cpl_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_ack(cfg_ack)
  );

  // Core clock from +period_ns, register clock at a random phase
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #($urandom_range(4999) / 1000.0);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(negedge clk)
    cycle++;

  // Edge times for the handshake latency and for resets kept clear of reg_clk edges
  realtime request_rise_time = 0;
  realtime ack_rise_time = 0;
  realtime reg_edge_time = 0;

  always @(posedge cfg_req)
    request_rise_time = $realtime;

  always @(posedge cfg_ack)
    ack_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  // Bench state
  string test_name = "workload";
  int watchdog_us = 60;
  sae_registers model_regs = new();
  sae_plan traffic = new();
  longint unsigned records_at_reset = 0;

  // The expected drain is registered when the epoch is planned, before its flits go out
  function automatic void commit_epoch(sae_epoch epoch);
    sink.expect_epoch(epoch);
    model_regs.dropped += epoch.dropped;
    if (epoch.dropped > 0)
      model_regs.range_error = 1;
  endfunction

  function automatic void queue_flits(sae_flit flits[$]);
    foreach (flits[index])
      link.push(flits[index]);
  endfunction

  function automatic void check_epoch_size(sae_epoch epoch);
    if (epoch.flits != int'(model_regs.flits))
      bench_fail($sformatf("bench plan: epoch %0d has %0d flits against FLITS %0d", epoch.number,
                           epoch.flits, model_regs.flits));
  endfunction

  function automatic void commit_and_queue(sae_epoch epoch);
    check_epoch_size(epoch);
    commit_epoch(epoch);
    queue_flits(epoch.sent);
  endfunction

  // ------------------------------------------------------------------
  // Waiting

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_clocks(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_until_idle(int limit, string what);
    int waited = 0;
    while (!(link.idle() && sink.done())) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf({"timed out %s: %0d flits unsent, %0d credits, %0d drains due, ",
                              "drain line %0d, record due %0d"},
                             what, link.queue.size(), link.credits, sink.pending(),
                             sink.in_burst ? sink.next_line : -1, sink.record_due.size()));
    end
    clocks(4);
  endtask

  // Every queued flit has left the FIFO
  task automatic wait_link_drained(int limit, string what);
    int waited = 0;
    while (!link.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("timed out %s: %0d flits unsent, %0d credits", what,
                             link.queue.size(), link.credits));
    end
  endtask

  // Every queued flit has gone out on the link, with or without a credit
  task automatic wait_link_sent(int limit, string what);
    int waited = 0;
    while (link.queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("timed out %s: %0d flits unsent", what, link.queue.size()));
    end
    clocks(2);
  endtask

  task automatic wait_drains(int limit, string what);
    int waited = 0;
    while (!sink.done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("timed out %s: %0d drains due", what, sink.pending()));
    end
  endtask

  task automatic wait_credits(int limit);
    int waited = 0;
    while (link.credits != 8 || link.counter_in_reset) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("only %0d credits granted after reset", link.credits));
    end
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit completed;
    regs.access(0, address, 32'h0, data, completed);
    if (!completed)
      bench_fail($sformatf("read of %h abandoned outside a register-port reset", address));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    logic [39:14] base;
    logic [31:0] status;

    // A flush marks epochs by the bank states, which the tests hold steady around it
    if ({address[7:2], 2'b00} == REG_CTRL && data[0])
      reg_read(REG_STATUS, status);

    base = model_regs.drain_base;
    if ({address[7:2], 2'b00} == REG_DRAIN_BASE_LO)
      base[31:14] = data[31:14];
    if ({address[7:2], 2'b00} == REG_DRAIN_BASE_HI)
      base[39:32] = data[7:0];
    if (base !== model_regs.drain_base)
      sink.base_begin(base);
    regs.access(1, address, data, ignored, completed);
    if (!completed)
      bench_fail($sformatf("write of %h abandoned outside a register-port reset", address));
    model_regs.write(address, data);
    if ({address[7:2], 2'b00} == REG_DRAIN_BASE_LO || {address[7:2], 2'b00} == REG_DRAIN_BASE_HI)
      sink.base_known(model_regs.drain_base);
    if ({address[7:2], 2'b00} == REG_CTRL && data[0])
      mark_flush(status);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== want)
      bench_fail($sformatf("%s: read of %h gave %h, expected %h", what, address, seen, want));
  endtask

  // The lane count that the engine is built with, 16 unless +lanes gives another
  int lanes = 16;

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== ID_VALUE[31:8] || id[7:0] !== 8'(lanes))
      bench_fail($sformatf("ID reads %h with %0d lanes", id, lanes));
    model_regs.id = id;
  endtask

  task automatic wait_parked_empty(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[10:4] == 0)
        return;
    end
    bench_fail($sformatf("%s: STATUS %h still shows parked entries", what, status));
  endtask

  // Value of a register at rest, as the model knows it
  function automatic logic [31:0] idle_value(logic [7:0] address);
    model_regs.epochs = int'(sink.records - records_at_reset);
    return model_regs.idle_read(address);
  endfunction

  // Registers whose value at rest the model knows
  task automatic check_idle_registers(string what);
    reg_expect(REG_STATUS, idle_value(REG_STATUS), {what, ", STATUS"});
    reg_expect(REG_DROPPED, idle_value(REG_DROPPED), {what, ", DROPPED"});
    reg_expect(REG_EPOCHS, idle_value(REG_EPOCHS), {what, ", EPOCHS"});
    reg_expect(REG_FLITS, idle_value(REG_FLITS), {what, ", FLITS"});
  endtask

  // Each bank's epoch that a flush marks, from the bank states read just before it
  function automatic void mark_flush(logic [31:0] status);
    for (int bank = 0; bank < 2; bank++) begin
      logic [1:0] state = bank ? status[3:2] : status[1:0];
      bit drained = (sink.in_burst && sink.burst_bank == bank) || sink.record_due_for(bank);
      int target = flush_target(state, status[10:4] != 0, drained);
      if (target < 0)
        continue;
      if (target < sink.expected[bank].size())
        sink.expected[bank][target].flushed = 1;
      else
        traffic.flush_mark[bank] = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Resets

  function automatic void forget_core_state();
    sink.clear();
    link.clear();
    model_regs.reset();
    sink.base_allowed.delete();
    sink.base_allowed.push_back('0);
    records_at_reset = sink.records;
    traffic.next_bank = 0;
    traffic.flush_mark[0] = 0;
    traffic.flush_mark[1] = 0;
  endfunction

  // rst_n never moves in the time step of a reg_clk edge, where the order of the two would be
  // up to the simulator
  realtime core_fall_time = 0;

  task automatic clear_of_reg_edge();
    if ($realtime - reg_edge_time < 0.002 || reg_edge_time + reg_period_ns - $realtime < 0.002)
      #(0.005);
  endtask

  task automatic random_core_phase();
    #((1 + $urandom_range(int'(period_ns * 1000.0) - 2)) / 1000.0);
  endtask

  task automatic random_reg_phase();
    #((1 + $urandom_range(int'(reg_period_ns * 1000.0) - 2)) / 1000.0);
  endtask

  // rst_n alone at the minimum length of 8 clk cycles, or longer, at a random phase
  task automatic core_reset(int sender_delay, bit junk, int length = 8);
    random_core_phase();
    clear_of_reg_edge();
    link.release_delay = sender_delay;
    link.junk_in_reset = junk;
    rst_n = 0;
    core_fall_time = $realtime;
    forget_core_state();
    #(length * period_ns);
    clear_of_reg_edge();
    rst_n = 1;
  endtask

  // reg_rst_n alone at the minimum length of 8 reg_clk cycles
  task automatic reg_reset();
    reg_rst_n = 0;
    #(8.0 * reg_period_ns);
    reg_rst_n = 1;
  endtask

  // Both resets from the start, each held for its own count of cycles
  task automatic start_resets(int core_cycles, int reg_cycles);
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        clocks(3);
        ports.armed = 1;
      end
      begin
        reg_clocks(3);
        regs.armed = 1;
        ports.reg_armed = 1;
      end
    join_none
    sink.armed = 1;
    fork
      begin
        @(posedge clk);
        #(core_cycles * period_ns);
        random_core_phase();
        rst_n = 1;
      end
      begin
        @(posedge reg_clk);
        #(reg_cycles * reg_period_ns);
        random_reg_phase();
        reg_rst_n = 1;
      end
    join
    wait_credits(200);
    read_lanes();
  endtask

  // Power-up with the core reset alone. The register port's reset follows just after a reg_clk
  // edge, and the core leaves reset before the next one, so the port's request flop still holds
  // its start value while the core runs.
  task automatic start_port_alive();
    rst_n = 0;
    reg_rst_n = 1;
    fork
      begin
        clocks(3);
        ports.armed = 1;
      end
    join_none
    sink.armed = 1;
    clocks(8);
    @(posedge reg_clk);
    #(0.02 + $urandom_range(200) / 1000.0);
    reg_rst_n = 0;
    #(0.005 + $urandom_range(100) / 1000.0);
    rst_n = 1;
    fork
      begin
        reg_clocks(3);
        regs.armed = 1;
        ports.reg_armed = 1;
      end
    join_none
    #(8.0 * reg_period_ns);
    random_reg_phase();
    reg_rst_n = 1;
    wait_credits(200);
    read_lanes();
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Sustained workload: back-to-back single-pass epochs, then mixed independent traffic
  task automatic test_workload();
    localparam int SINGLE_PASS = 10;
    longint unsigned first_record;
    longint unsigned last_record;
    real rate;
    real whole;
    real peak;

    peak = real'(lanes) / 16.0;
    for (int index = 0; index < SINGLE_PASS; index++)
      commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    for (int index = 0; index < 2; index++)
      commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(20000, "in the workload");

    // Steady window between the records of the second and last single-pass epochs
    first_record = sink.record_cycles[1];
    last_record = sink.record_cycles[SINGLE_PASS - 1];
    rate = 100.0 * (LINES * (SINGLE_PASS - 2)) / real'(last_record - first_record) / peak;
    whole = 100.0 * (LINES * SINGLE_PASS) / real'(last_record - link.first_send_cycle) / peak;
    $display("single-pass epochs: %0d lines in %0d cycles between records, %0d from the first flit",
             LINES * (SINGLE_PASS - 2), last_record - first_record,
             last_record - link.first_send_cycle);
    $display("sender waited %0d cycles for credits in all", link.credit_wait_cycles);
    for (int index = 1; index < SINGLE_PASS; index++)
      $display("epoch %0d: drain starts %0d cycles after the previous last beat, takes %0d cycles",
               index, sink.burst_cycles[index] - sink.burst_end_cycles[index - 1],
               sink.burst_end_cycles[index] - sink.burst_cycles[index]);
    $display("FIGURE line_rate_pct %0.1f", rate);
    $display("line rate from the first flit to the last record %0.1f%%", whole);
    if (rate < 95.0)
      bench_fail($sformatf("line rate %0.1f%% is below 95%% of the lanes' peak", rate));
    check_idle_registers("after the workload");
  endtask

  // Hot line, then hazard distances 1 to 7 between updates of one line
  task automatic test_hotline();
    sae_epoch epoch;
    sae_epoch first;
    sae_epoch second;
    sae_epoch targets[2];
    sae_flit merged[$];
    int hot_line;
    longint unsigned span;
    real cycles_per_update;

    // One line in every flit
    hot_line = $urandom_range(LINES - 1);
    epoch = traffic.new_epoch();
    for (int index = 0; index < LINES; index++)
      epoch.add_flit(traffic.fp32_line(hot_line));
    link.return_cycles.delete();
    link.record_returns = 1;
    commit_and_queue(epoch);
    wait_until_idle(4000, "on the hot line");
    link.record_returns = 0;
    span = link.return_cycles[112] - link.return_cycles[16];
    cycles_per_update = real'(span) / 96.0;
    $display("hot line %0d: 96 updates in %0d cycles", hot_line, span);
    $display("FIGURE hot_line_cycles_per_update %0.2f", cycles_per_update);
    if (cycles_per_update > 3.05)
      bench_fail($sformatf("hot line takes %0.2f cycles per update", cycles_per_update));

    // L, L, M and L, M, L and the longer distances, in both banks at once
    for (int round = 0; round < 2; round++) begin
      first = traffic.new_epoch();
      second = traffic.new_epoch();
      targets[0] = first;
      targets[1] = second;
      foreach (targets[which]) begin
        sae_epoch target = targets[which];
        while (target.flits < LINES) begin
          int distance = 1 + $urandom_range(6);
          int line = $urandom_range(LINES - 1);
          logic [1:0] op = $urandom_range(3) == 0 ? OP_FP32_STORE : OP_FP32_ADD;
          target.add_flit(traffic.fp32_line(line));
          for (int filler = 1; filler < distance && target.flits < LINES - 1; filler++)
            target.add_flit(traffic.line_flit((line + 1 + $urandom_range(LINES - 2)) % LINES,
                                      OP_FP32_ADD, traffic.random_data(OP_FP32_ADD, STYLE_NORMAL)));
          if (target.flits < LINES)
            target.add_flit(traffic.fp32_line(line, op));
          // BF16 pairs update two lines back to back
          if (target.flits < LINES && $urandom_range(3) == 0) begin
            sae_flit pair = traffic.make_flit(OP_BF16_ADD, line >> 2, (line & 2) * 16, 0,
                                      traffic.random_data(OP_BF16_ADD, STYLE_NORMAL));
            if (target.numbering_allows(pair))
              target.add_flit(pair);
          end
        end
      end
      check_epoch_size(first);
      check_epoch_size(second);
      commit_epoch(first);
      commit_epoch(second);
      traffic.interleave(merged, first.sent, second.sent);
      queue_flits(merged);
    end
    wait_until_idle(8000, "in the hazard streams");

    // Distances made of idle cycles instead of other lines
    epoch = traffic.new_epoch();
    while (epoch.flits < LINES) begin
      int line = $urandom_range(LINES - 1);
      sae_flit flit;
      for (int gap = 0; gap < 7 && epoch.flits < LINES; gap++) begin
        flit = traffic.fp32_line(line);
        flit.idle_before = gap;
        epoch.add_flit(flit);
      end
    end
    commit_and_queue(epoch);
    wait_until_idle(4000, "in the idle distances");
    check_idle_registers("after the hot line");
  endtask

  // Every opcode and stride, unaligned columns and out-of-range elements
  task automatic test_opcodes();
    localparam int FLITS_PER_EPOCH = 48;
    localparam int SATURATING_FLITS = 2120;
    sae_epoch epoch;
    sae_flit flit;
    int combination = 0;

    reg_write(REG_FLITS, FLITS_PER_EPOCH);
    for (int round = 0; round < 4; round++) begin
      epoch = traffic.new_epoch();

      // The last position, where only element 0 is in range
      epoch.add_flit(traffic.make_flit(round[0] ? OP_BF16_ADD : OP_FP32_STORE, 31, 63, 7,
                               traffic.random_data(round[0] ? OP_BF16_ADD : OP_FP32_STORE,
                                           STYLE_SPECIAL)));
      while (epoch.flits < FLITS_PER_EPOCH) begin
        logic [1:0] op = 2'(combination % 4);
        int stride_log = (combination / 4) % 8;
        combination++;
        flit = traffic.random_flit(epoch, op, stride_log, round < 2 ? STYLE_SPECIAL : STYLE_BITS);
        epoch.add_flit(flit);
      end
      commit_and_queue(epoch);
    end
    wait_until_idle(10000, "in the opcode epochs");
    check_idle_registers("after the opcode epochs");

    // CLEAR takes the sticky bits, and the counters stay
    reg_write(REG_CTRL, CTRL_CLEAR);
    check_idle_registers("after CLEAR");

    // The record's dropped count saturates: each flit keeps one element of 32 in the last
    // eight lines, which also keeps them apart enough not to stall
    reg_write(REG_FLITS, SATURATING_FLITS);
    epoch = traffic.new_epoch();
    for (int index = 0; index < SATURATING_FLITS; index++) begin
      int base = 1920 + 16 * (index % 8) + $urandom_range(15);
      epoch.add_flit(traffic.make_flit(OP_BF16_ADD, base >> 6, base & 63, 7,
                                       traffic.random_data(OP_BF16_ADD, STYLE_NORMAL)));
    end
    if (epoch.dropped <= 16'hFFFF)
      bench_fail("bench plan: the saturating epoch drops too few elements");
    commit_and_queue(epoch);
    wait_until_idle(6000, "in the saturating epoch");
    check_idle_registers("after the saturating epoch");
    reg_write(REG_FLITS, 128);
  endtask

  // FP special values through the adders
  task automatic test_fpspecial();
    localparam int FLITS_PER_EPOCH = 64;
    logic [95:0] examples[$];
    logic [63:0] pairs[$];
    logic [31:0] fresh[$];
    logic [511:0] stored;
    logic [511:0] added;
    sae_epoch epoch;
    int line;

    // Pairs of (staging value, element)
    pairs = '{
      {32'h0000_0000, 32'h0000_0000}, {32'h0000_0000, 32'h8000_0000},
      {32'h8000_0000, 32'h0000_0000}, {32'h8000_0000, 32'h8000_0000},
      {32'h0000_0001, 32'h0000_0001}, {32'h8000_0001, 32'h8000_0001},
      {32'h007F_FFFF, 32'h3F80_0000}, {32'h807F_FFFF, 32'h8000_0000},
      {32'h0040_0000, 32'h8000_0000}, {32'h3F80_0000, 32'h807F_FFFF},
      {32'h7F80_0000, 32'h3F80_0000}, {32'hFF80_0000, 32'h7149_F2CA},
      {32'h7F80_0000, 32'h7F80_0000}, {32'h7F80_0000, 32'hFF80_0000},
      {32'hFF80_0000, 32'hFF80_0000}, {32'hFF80_0000, 32'h7FC0_0000},
      {32'h7FC0_0000, 32'h3F80_0000}, {32'h7F80_0001, 32'h0000_0000},
      {32'hFFFF_FFFF, 32'h7F80_0000}, {32'h7FBF_FFFF, 32'hFFC0_0001},
      {32'h7F7F_FFFF, 32'h7F7F_FFFF}, {32'h7F7F_FFFF, 32'h7300_0000},
      {32'h7F7F_FFFF, 32'h72FF_FFFF}, {32'hFF7F_FFFF, 32'hF300_0000},
      {32'hFF7F_FFFF, 32'hFF7F_FFFF}, {32'h7F00_0000, 32'h7F00_0000},
      {32'h3F80_0000, 32'hBF80_0000}, {32'hBF80_0000, 32'h3F80_0000},
      {32'h4049_0FDB, 32'hC049_0FDB}, {32'h0080_0000, 32'h8080_0000},
      {32'h3F80_0000, 32'h3380_0000}, {32'h3F80_0001, 32'h3380_0000},
      {32'h3F80_0000, 32'hB300_0000}, {32'h3F80_0000, 32'h3380_0001},
      {32'h3F80_0000, 32'h3300_0001}, {32'h3FFF_FFFF, 32'h3380_0000},
      {32'h3FFF_FFFF, 32'h3400_0000}, {32'h4B00_0001, 32'h3F00_0000},
      {32'h4B00_0000, 32'h3F00_0000}, {32'h4B7F_FFFF, 32'h3F00_0000},
      {32'h3F80_0000, 32'h3080_0000}, {32'h3F80_0000, 32'h0080_0000},
      {32'h7F7F_FFFF, 32'h0080_0000}, {32'h3F80_0000, 32'h8080_0000},
      {32'h7F00_0000, 32'h0080_0000}, {32'h3F80_0000, 32'h2F80_0000},
      {32'h3F80_0000, 32'h2F00_0000}, {32'h3F80_0000, 32'h2E80_0000},
      {32'h3F80_0000, 32'hAF80_0001}, {32'h3F80_0000, 32'h1F80_0000},
      {32'h00C0_0000, 32'h8080_0000}, {32'h80C0_0000, 32'h0080_0000},
      {32'h0080_0001, 32'h8080_0000}, {32'h0100_0000, 32'h80FF_FFFF},
      {32'h0100_0000, 32'h8080_0000}, {32'h0180_0000, 32'h8100_0001},
      {32'h3F80_0001, 32'hBF80_0000}, {32'h3FC0_0000, 32'hBFA0_0000},
      {32'hBF80_0000, 32'h3F00_0000}, {32'h4000_0000, 32'hBFFF_FFFF},
      {32'h4B80_0000, 32'hBF80_0000}, {32'h4B80_0000, 32'hBF00_0000},
      {32'hCB80_0000, 32'h3F00_0000}, {32'h3F7F_FFFF, 32'h3380_0000}
    };

    // The interface page's examples hold in the model
    examples = '{
      {32'h3F80_0000, 32'h4000_0000, 32'h4040_0000}, {32'h4B80_0000, 32'h3F80_0000, 32'h4B80_0000},
      {32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000}, {32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
      {32'h0080_0000, 32'h0000_0001, 32'h0080_0000}, {32'h0000_0001, 32'h8000_0000, 32'h0000_0000},
      {32'h0080_0001, 32'h8080_0000, 32'h0000_0000}, {32'h8080_0001, 32'h0080_0000, 32'h8000_0000},
      {32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000}, {32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000},
      {32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000}, {32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000},
      {32'hFFC0_0000, 32'h7F80_0000, 32'h7FC0_0000}
    };
    foreach (examples[index]) begin
      logic [31:0] result = fp32_add(examples[index][95:64], examples[index][63:32]);
      if (result !== examples[index][31:0])
        bench_fail($sformatf("model gives %h + %h = %h, the interface gives %h",
                             examples[index][95:64], examples[index][63:32], result,
                             examples[index][31:0]));
      pairs.push_back(examples[index][95:32]);
    end

    // Elements that meet a line still at +0
    fresh = '{32'h8000_0000, 32'h0000_0005, 32'h8000_0005, 32'h7F80_0001, 32'h7F80_0000,
              32'hFF80_0000, 32'h3F80_0000, 32'hBF80_0000, 32'hFFFF_FFFF, 32'h007F_FFFF,
              32'h0080_0000, 32'h7F7F_FFFF, 32'hFFC0_0000, 32'h0000_0000, 32'h8080_0000,
              32'h7FC0_0001};

    reg_write(REG_FLITS, FLITS_PER_EPOCH);
    epoch = traffic.new_epoch();

    // Directed pairs: a store of the staging values, then the add
    line = 0;
    for (int start = 0; start < pairs.size(); start += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] pair = pairs[(start + lane) % pairs.size()];
        stored[32*lane +: 32] = pair[63:32];
        added[32*lane +: 32] = pair[31:0];
      end
      epoch.add_flit(traffic.line_flit(line, OP_FP32_STORE, stored));
      epoch.add_flit(traffic.line_flit(line, OP_FP32_ADD, added));
      epoch.add_flit(traffic.line_flit(line + 64, OP_FP32_STORE, added));
      epoch.add_flit(traffic.line_flit(line + 64, OP_FP32_ADD, stored));
      line++;
    end

    // First adds onto +0 lines, FP32 and BF16
    for (int lane = 0; lane < LANES; lane++)
      added[32*lane +: 32] = fresh[lane];
    epoch.add_flit(traffic.line_flit(20, OP_FP32_ADD, added));
    for (int index = 0; index < 32; index++)
      added[16*index +: 16] = fresh[index % LANES][31:16] | (index >= 16 ? 16'h0001 : 16'h0000);
    epoch.add_flit(traffic.make_flit(OP_BF16_ADD, 21 >> 2, (21 & 3) * 16, 0, added));

    // Random pairs and chains of specials
    while (epoch.flits < FLITS_PER_EPOCH) begin
      line = 30 + $urandom_range(31);
      epoch.add_flit(traffic.line_flit(line, $urandom_range(4) == 0 ? OP_FP32_STORE : OP_FP32_ADD,
                               traffic.random_data(OP_FP32_ADD, STYLE_SPECIAL)));
    end
    commit_and_queue(epoch);

    // Neighbouring exponents and specials in both widths
    for (int round = 0; round < 3; round++) begin
      epoch = traffic.new_epoch();
      while (epoch.flits < FLITS_PER_EPOCH) begin
        logic [1:0] op = $urandom_range(2) == 0 ? OP_BF16_ADD : OP_FP32_ADD;
        epoch.add_flit(traffic.random_flit(epoch, op, $urandom_range(2), STYLE_SPECIAL));
      end
      commit_and_queue(epoch);
    end
    // Cancellation: lane l of line k leaves a difference of 2^j units, j = (k + l) mod 24, so
    // every lane sees every normalization shift
    epoch = traffic.new_epoch();
    for (line = 0; line < 32; line++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int shift = (line + lane) % 24;
        logic [31:0] value = {1'($urandom()), 8'(100 + $urandom_range(50)), 23'($urandom())};
        logic [30:0] difference = (31'd1 << shift) | (31'($urandom()) & ((31'd1 << shift) - 1));
        stored[32*lane +: 32] = value;
        added[32*lane +: 32] = {~value[31], value[30:0] - difference};
      end
      epoch.add_flit(traffic.line_flit(line, OP_FP32_STORE, stored));
      epoch.add_flit(traffic.line_flit(line, OP_FP32_ADD, added));
    end
    commit_and_queue(epoch);
    wait_until_idle(8000, "in the special values");
    check_idle_registers("after the special values");
    reg_write(REG_FLITS, 128);
  endtask

  // Arrival order against sequence order: parking, replay and a full buffer
  task automatic test_park();
    sae_epoch epoch;
    sae_flit order[$];
    sae_flit chain[$];
    sae_flit fillers[$];
    sae_flit flit;
    int line;
    int other;
    logic [31:0] status;

    // Random order within the sender rules
    for (int round = 0; round < 3; round++) begin
      epoch = traffic.crowded_epoch(LINES, 12 + 8 * round, STYLE_NORMAL);
      order = epoch.sent;
      traffic.shuffle_windows(order, 16, 24);
      check_epoch_size(epoch);
      commit_epoch(epoch);
      queue_flits(order);
    end
    wait_until_idle(8000, "in the reordered epochs");

    // L#1 parked, then L#0, fillers and L#2, with zero to four fillers. The last two variants
    // send L#1, L#0, K#0, L#2 back to back and then with an idle cycle in place of K#0.
    epoch = traffic.new_epoch();
    order.delete();
    for (int variant = 0; variant < 7; variant++) begin
      sae_flit update[4];
      int fillers_between = variant < 5 ? variant : (variant == 5 ? 1 : 0);
      line = 8 * variant;
      for (int number = 0; number < 4; number++) begin
        update[number] = traffic.line_flit(line, number == 1 ? OP_FP32_STORE : OP_FP32_ADD,
                                           traffic.random_data(OP_FP32_ADD, STYLE_NORMAL));
        epoch.add_flit(update[number]);
      end
      order.push_back(update[1]);
      update[0].idle_before = variant < 5 ? 12 : 0;
      order.push_back(update[0]);
      for (int filler = 0; filler < fillers_between; filler++) begin
        flit = traffic.fp32_line(line + 1 + filler);
        epoch.add_flit(flit);
        order.push_back(flit);
      end
      update[2].idle_before = variant == 6 ? 1 : 0;
      order.push_back(update[2]);
      order.push_back(update[3]);
      update[1].idle_before = 12;
    end

    // 2^24, 1.0 and -2^24 in sequence order end at +0, sent as 1.0, -2^24, 2^24
    begin
      sae_flit update[3];
      logic [31:0] addend[3];
      addend = '{32'h4B80_0000, 32'h3F80_0000, 32'hCB80_0000};
      for (int number = 0; number < 3; number++) begin
        update[number] = traffic.line_flit(60, OP_FP32_ADD, {16{addend[number]}});
        epoch.add_flit(update[number]);
      end
      update[1].idle_before = 12;
      order.push_back(update[1]);
      order.push_back(update[2]);
      order.push_back(update[0]);
    end

    // A chain of six parked updates, woken amid new traffic
    line = 64;
    chain.delete();
    for (int number = 0; number < 9; number++) begin
      chain.push_back(traffic.line_flit(line, number % 3 == 2 ? OP_FP32_STORE : OP_FP32_ADD,
                                traffic.random_data(OP_FP32_ADD, STYLE_NORMAL)));
      epoch.add_flit(chain[number]);
    end
    for (int number = 6; number > 0; number--)
      order.push_back(chain[number]);
    chain[0].idle_before = 10;
    order.push_back(chain[0]);
    for (int index = 0; index < 6; index++) begin
      flit = traffic.fp32_line(65 + index);
      epoch.add_flit(flit);
      order.push_back(flit);
      if (index == 1)
        order.push_back(chain[7]);
      if (index == 3)
        order.push_back(chain[8]);
    end
    while (epoch.flits < LINES) begin
      flit = traffic.fp32_line(80 + $urandom_range(47));
      epoch.add_flit(flit);
      order.push_back(flit);
    end
    check_epoch_size(epoch);
    commit_epoch(epoch);
    queue_flits(order);
    wait_until_idle(4000, "in the parked chains");

    // 64 early updates fill the buffer, then the due ones wake them
    epoch = traffic.new_epoch();
    line = $urandom_range(63);
    other = 64 + $urandom_range(63);
    chain.delete();
    for (int number = 0; number < 64; number++) begin
      chain.push_back(traffic.line_flit(line, number % 5 == 3 ? OP_FP32_STORE : OP_FP32_ADD,
                                traffic.random_data(OP_FP32_ADD, STYLE_NORMAL)));
      epoch.add_flit(chain[number]);
    end
    fillers.delete();
    fillers.push_back(traffic.fp32_line(other));
    fillers.push_back(traffic.fp32_line(other, OP_FP32_STORE));
    epoch.add_flit(fillers[0]);
    epoch.add_flit(fillers[1]);
    order.delete();
    order.push_back(fillers[1]);
    for (int number = 1; number < 64; number++)
      order.push_back(chain[number]);
    traffic.shuffle(order);
    commit_epoch(epoch);
    queue_flits(order);
    wait_link_drained(2000, "sending 64 early updates");
    clocks(40);
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 64, 0, model_regs.overrun,
                                       model_regs.range_error, model_regs.flushed),
               "with 64 updates parked");
    order.delete();
    order.push_back(chain[0]);
    order.push_back(fillers[0]);
    while (epoch.flits < LINES) begin
      int line_index = $urandom_range(LINES - 1);
      if (line_index == line || line_index == other)
        continue;
      flit = traffic.fp32_line(line_index);
      epoch.add_flit(flit);
      order.push_back(flit);
    end
    // The epoch grew after it was committed, which is safe because the drain check reads it
    // only at the drain
    check_epoch_size(epoch);
    queue_flits(order);
    wait_until_idle(4000, "waking the full buffer");
    check_idle_registers("after parking");
  endtask

  // Rule 2 broken: early updates spread over both banks fill the buffer and stall the link.
  // Returns the number of early flits sent before the link stopped.
  task automatic fill_parking(sae_epoch epoch, sae_epoch other, output int sent);
    sae_flit early[$];
    sae_flit flit;
    longint unsigned sent_before;
    int waited;

    for (int index = 0; index < 96; index++) begin
      flit = traffic.fp32_line(index / 2);
      flit.bank = index % 2 == 0 ? epoch.bank : other.bank;
      flit.seq = 6'd1;
      flit.number = 1;
      early.push_back(flit);
    end
    sent_before = link.flits_sent;
    queue_flits(early);
    waited = 0;
    while (!(link.credits == 0 && link.queue.size() > 0 && link.last_send_cycle + 30 < cycle)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        bench_fail("the link did not stop with the parking buffer full");
    end
    sent = int'(link.flits_sent - sent_before);
    link.clear();
    $display("link held after %0d early flits", sent);
    if (sent < 65 || sent > 80)
      bench_fail($sformatf("the link stopped after %0d early updates", sent));
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 64, 1, model_regs.overrun,
                                       model_regs.range_error, model_regs.flushed),
               "stuck with the buffer full");
  endtask

  // Each broken sender rule and its documented outcome
  task automatic test_flush();
    sae_epoch epoch;
    sae_epoch other;
    sae_epoch following;
    sae_epoch closed;
    sae_epoch waiting;
    sae_flit flit;
    sae_flit second;
    sae_flit order[$];
    int sent;
    int waited;
    int line;

    // Rule 2: FLUSH discards every early update, then the rest of both epochs comes in order
    epoch = traffic.new_epoch();
    other = traffic.new_epoch();
    fill_parking(epoch, other, sent);
    epoch.flits = (sent + 1) / 2;
    epoch.discarded = epoch.flits;
    other.flits = sent / 2;
    other.discarded = other.flits;
    commit_epoch(epoch);
    commit_epoch(other);
    reg_write(REG_CTRL, CTRL_FLUSH);
    clocks(100);
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 0, 0, 0, model_regs.range_error,
                                       1), "after the flush");
    for (line = 0; epoch.flits < LINES; line++) begin
      epoch.add_flit(traffic.fp32_line(line));
      link.push(epoch.sent[epoch.sent.size() - 1]);
    end
    for (line = 0; other.flits < LINES; line++) begin
      other.add_flit(traffic.fp32_line(line));
      link.push(other.sent[other.sent.size() - 1]);
    end

    // The marks end with the records of the flushed epochs
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(4000, "after the flush");
    check_idle_registers("after the flushed epochs");
    reg_write(REG_CTRL, CTRL_CLEAR);
    check_idle_registers("after CLEAR");

    // Rule 1: two unaligned flits give line 1 the number 0 twice
    epoch = traffic.new_epoch();
    flit = traffic.make_flit(OP_FP32_ADD, 0, 8, 0, traffic.random_data(OP_FP32_ADD, STYLE_NORMAL));
    epoch.add_flit(flit);
    second = traffic.make_flit(OP_FP32_ADD, 0, 24, 0,
                               traffic.random_data(OP_FP32_ADD, STYLE_NORMAL));
    second.bank = epoch.bank;
    second.seq = 6'd0;
    epoch.flits++;
    epoch.next_seq[2]++;
    epoch.apply(second, 1);
    epoch.sent.push_back(second);
    for (line = 3; epoch.flits < LINES; line++)
      epoch.add_flit(traffic.fp32_line(line % LINES));
    commit_and_queue(epoch);
    wait_link_drained(2000, "sending a flit that repeats a number");
    clocks(60);
    reg_expect(REG_STATUS, epoch.bank ? status_word(BANK_ACCUM, BANK_CLOSING, 1, 0, 0, 0, 0)
                                      : status_word(BANK_CLOSING, BANK_ACCUM, 1, 0, 0, 0, 0),
               "with a repeated number parked");
    epoch.discarded = 1;
    reg_write(REG_CTRL, CTRL_FLUSH);
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(4000, "after flushing a repeated number");
    check_idle_registers("after flushing a repeated number");
    reg_write(REG_CTRL, CTRL_CLEAR);

    // Rule 3: an update 64 ahead of its line aliases to the due number, so that line is
    // undefined and the epoch may not close
    epoch = traffic.new_epoch();
    line = $urandom_range(LINES - 1);
    order.delete();
    for (int number = 0; number <= 64; number++) begin
      flit = traffic.fp32_line(line, OP_FP32_STORE);
      epoch.number_flit(flit);
      order.push_back(flit);
    end
    epoch.undefined[line] = 1;
    order.push_front(order.pop_back());
    while (epoch.flits < LINES) begin
      int line_index = $urandom_range(LINES - 1);
      if (line_index == line)
        continue;
      flit = traffic.fp32_line(line_index);
      epoch.add_flit(flit);
      order.push_back(flit);
    end
    check_epoch_size(epoch);
    commit_epoch(epoch);
    queue_flits(order);
    waited = 0;
    while (!(link.idle() && sink.done()) && waited < 1500) begin
      @(posedge clk);
      waited++;
    end
    if (!sink.done()) begin
      $display("the epoch with an aliased number did not close, flushing it");
      epoch.flush_undefined = 1;
      reg_write(REG_CTRL, CTRL_FLUSH);
      commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    end
    wait_until_idle(4000, "with an update 64 ahead");
    reg_write(REG_CTRL, CTRL_CLEAR);

    // FLUSH while a bank drains marks its next epoch and the other bank's, not the draining one
    reg_write(REG_FLITS, 2);
    sink.drain_ready_percent = 0;
    epoch = traffic.new_epoch();
    epoch.add_flit(traffic.fp32_line(5));
    epoch.add_flit(traffic.fp32_line(6));
    other = traffic.new_epoch();
    other.add_flit(traffic.fp32_line(0));
    other.add_flit(traffic.fp32_line(1));
    following = traffic.new_epoch();
    flit = traffic.fp32_line(0);
    following.add_flit(flit);
    second = traffic.fp32_line(0);
    second.discarded = 1;
    following.add_flit(second);
    commit_epoch(epoch);
    commit_epoch(other);
    commit_epoch(following);
    queue_flits(epoch.sent);
    link.push(second);
    wait_link_drained(2000, "sending an early update behind a held drain");
    clocks(40);
    reg_expect(REG_STATUS, epoch.bank ? status_word(BANK_ACCUM, BANK_DRAINING, 1, 0, 0, 0, 0)
                                      : status_word(BANK_DRAINING, BANK_ACCUM, 1, 0, 0, 0, 0),
               "with an update parked behind a drain");
    reg_write(REG_CTRL, CTRL_FLUSH);

    // An entry that falls due during the flush walk may be applied or discarded, so the due
    // update goes out only once the walk has emptied the buffer
    wait_parked_empty("after a flush during a drain");
    link.push(flit);
    queue_flits(other.sent);
    sink.drain_ready_percent = 100;
    wait_until_idle(4000, "after a flush during a drain");
    reg_write(REG_CTRL, CTRL_CLEAR);

    // FLUSH while one bank drains and the other has closed and waits for the drain port. The
    // closed bank's next epoch is not marked, so its early update parks and is applied.
    sink.drain_ready_percent = 0;
    epoch = traffic.new_epoch();
    epoch.add_flit(traffic.fp32_line(5));
    epoch.add_flit(traffic.fp32_line(6));
    closed = traffic.new_epoch();
    closed.add_flit(traffic.fp32_line(9));
    closed.add_flit(traffic.fp32_line(10));
    following = traffic.new_epoch();
    following.add_flit(traffic.fp32_line(2));
    following.add_flit(traffic.fp32_line(3));
    waiting = traffic.new_epoch();
    flit = traffic.fp32_line(0);
    waiting.add_flit(flit);
    second = traffic.fp32_line(0, OP_FP32_STORE);
    waiting.add_flit(second);
    commit_and_queue(epoch);
    commit_and_queue(closed);
    commit_epoch(following);
    commit_epoch(waiting);
    link.push(second);
    wait_link_sent(2000, "sending an early update behind a closed bank");
    clocks(40);
    reg_expect(REG_STATUS, epoch.bank ? status_word(BANK_CLOSING, BANK_DRAINING, 0, 0, 0, 0, 0)
                                      : status_word(BANK_DRAINING, BANK_CLOSING, 0, 0, 0, 0, 0),
               "with one bank draining and the other closed behind it");
    reg_write(REG_CTRL, CTRL_FLUSH);
    queue_flits(following.sent);
    link.push(flit);
    sink.drain_ready_percent = 100;
    wait_until_idle(4000, "after a flush with a bank closed");
    reg_write(REG_FLITS, 128);
    reg_write(REG_CTRL, CTRL_CLEAR);

    // FLUSH with nothing parked marks both open epochs with no discards
    reg_write(REG_CTRL, CTRL_FLUSH);
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(4000, "after an idle flush");
    check_idle_registers("after an idle flush");

    // Rule 2 broken again, and a flit without a credit overruns the full FIFO. FLUSH empties the
    // buffer and the FIFO, but the ingress stays halted and returns no credit, so neither epoch
    // closes until a core reset.
    epoch = traffic.new_epoch();
    other = traffic.new_epoch();
    fill_parking(epoch, other, sent);
    flit = traffic.fp32_line(120);
    flit.bank = epoch.bank;
    flit.overrun = 1;
    link.push(flit);
    wait_link_sent(100, "sending an overrun into the full FIFO");
    clocks(20);
    model_regs.overrun = 1;
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 64, 1, 1, model_regs.range_error,
                                       model_regs.flushed), "stuck after the overrun");
    reg_write(REG_CTRL, CTRL_FLUSH);
    clocks(100);
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 0, 0, 1, model_regs.range_error,
                                       1), "after the flush with the ingress halted");
    for (line = 0; line < 8; line++) begin
      flit = traffic.fp32_line(line);
      flit.bank = epoch.bank;
      flit.overrun = 1;
      link.push(flit);
    end
    wait_link_sent(100, "sending flits to the halted ingress");
    clocks(200);
    if (link.credits_while_halted != 0)
      bench_fail($sformatf("%0d credits returned while the ingress was halted",
                           link.credits_while_halted));
    reg_write(REG_CTRL, CTRL_CLEAR);
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 0, 0, 1, 0, 0),
               "after CLEAR with the ingress halted");
    link.clear();
    core_reset(0, 0);
    wait_credits(100);
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(4000, "after the core reset that ends the halt");
    check_idle_registers("after the core reset that ends the halt");
  endtask

  // Backpressure on the drain and completion ports
  task automatic test_backpressure();
    sink.drain_ready_percent = 50;
    sink.cpl_ready_percent = 50;
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(8000, "with random ready");

    sink.drain_ready_percent = 100;
    sink.cpl_ready_percent = 100;
    sink.drain_low_stretch = 300;
    sink.drain_high_stretch = 40;
    sink.cpl_low_stretch = 200;
    sink.cpl_high_stretch = 20;
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(64 + 64, STYLE_NORMAL));
    wait_until_idle(12000, "with long ready stretches");

    // cpl_ready low for a long time backs the traffic up to the link
    sink.drain_low_stretch = 0;
    sink.cpl_low_stretch = 0;
    sink.cpl_ready_percent = 0;
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    clocks(700);
    sink.cpl_ready_percent = 100;
    wait_until_idle(4000, "after cpl_ready returned");
    check_idle_registers("after backpressure");
  endtask

  // Every register, FLITS and DRAIN_BASE in use, bank states
  task automatic test_regs();
    sae_epoch epoch;
    sae_epoch next;
    logic [31:0] seen;
    logic [7:0] unmapped[6];
    logic [7:0] read_only[7];

    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'hFF};
    read_only = '{REG_ID, REG_CTRL, REG_STATUS, REG_DROPPED, REG_EPOCHS, 8'h20, 8'hFC};
    regs.idle_max = 4;

    // Reset values, byte lanes and unmapped addresses
    reg_expect(REG_ID, model_regs.id, "ID");
    reg_expect(8'h01, model_regs.id, "ID at byte 1");
    reg_expect(8'h03, model_regs.id, "ID at byte 3");
    for (int address = 8'h04; address <= 8'h1C; address += 4)
      reg_expect(8'(address), idle_value(8'(address)), "reset value");
    foreach (unmapped[index])
      reg_expect(unmapped[index], 32'h0, "unmapped address");

    // Writes
    reg_write(REG_FLITS, 32'h0);
    reg_expect(REG_FLITS, 32'h1, "FLITS after a write of 0");
    reg_write(REG_FLITS, 32'hABCD_1234);
    reg_expect(REG_FLITS, 32'h1234, "FLITS");
    reg_write(8'h0B, 32'h0000_0020);
    reg_expect(REG_FLITS, 32'h20, "FLITS written at byte 3");
    reg_write(REG_DRAIN_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_DRAIN_BASE_LO, 32'hFFFF_C000, "DRAIN_BASE_LO");
    reg_write(REG_DRAIN_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_DRAIN_BASE_HI, 32'h0000_00FF, "DRAIN_BASE_HI");
    reg_write(REG_DRAIN_BASE_LO, 32'h1234_5678);
    reg_write(REG_DRAIN_BASE_HI, 32'h0000_005A);
    reg_expect(REG_DRAIN_BASE_LO, 32'h1234_4000, "DRAIN_BASE_LO");
    reg_expect(REG_DRAIN_BASE_HI, 32'h0000_005A, "DRAIN_BASE_HI");
    reg_write(REG_CTRL, 32'h0);
    foreach (read_only[index]) begin
      reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_expect(read_only[index], idle_value(read_only[index]),
                 "read-only register after a write");
    end

    // Traffic with a drain base and FLITS at 32
    epoch = traffic.mixed_epoch(32, STYLE_NORMAL);
    commit_and_queue(epoch);
    wait_until_idle(4000, "with a drain base");
    check_idle_registers("after an epoch at 32 flits");

    // FLITS written during an epoch applies from the next epoch's first flit
    epoch = traffic.mixed_epoch(32, STYLE_NORMAL);
    commit_epoch(epoch);
    for (int index = 0; index < 16; index++)
      link.push(epoch.sent[index]);
    wait_link_drained(2000, "sending half an epoch");
    clocks(10);
    reg_write(REG_FLITS, 20);
    for (int index = 16; index < 32; index++)
      link.push(epoch.sent[index]);
    commit_and_queue(traffic.mixed_epoch(20, STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(20, STYLE_NORMAL));
    wait_until_idle(4000, "after FLITS changed");
    check_idle_registers("after FLITS changed");

    // Bank states: one bank draining against a held drain port, the other closed behind it
    reg_write(REG_FLITS, 128);
    sink.drain_ready_percent = 0;
    epoch = traffic.single_pass_epoch(STYLE_NORMAL);
    commit_and_queue(epoch);
    wait_link_drained(2000, "sending an epoch against a held drain");
    clocks(40);
    reg_read(REG_STATUS, seen);
    if (seen[3:0] !== (epoch.bank ? {BANK_DRAINING, BANK_ACCUM} : {BANK_ACCUM, BANK_DRAINING}))
      bench_fail($sformatf("STATUS %h with bank %0d draining", seen, epoch.bank));
    next = traffic.single_pass_epoch(STYLE_NORMAL);
    commit_and_queue(next);
    wait_link_drained(2000, "sending an epoch behind a held drain");
    clocks(40);
    reg_read(REG_STATUS, seen);
    if (seen[3:0] !== (epoch.bank ? {BANK_DRAINING, BANK_CLOSING} : {BANK_CLOSING, BANK_DRAINING}))
      bench_fail($sformatf("STATUS %h with bank %0d draining and bank %0d closed", seen,
                           epoch.bank, next.bank));
    sink.drain_ready_percent = 100;
    wait_until_idle(4000, "after the held drain");

    // A range error, then CLEAR
    epoch = traffic.new_epoch();
    epoch.add_flit(traffic.make_flit(OP_BF16_ADD, 31, 63, 7,
                                     traffic.random_data(OP_BF16_ADD, STYLE_NORMAL)));
    while (epoch.flits < LINES)
      epoch.add_flit(traffic.fp32_line(epoch.flits));
    commit_and_queue(epoch);
    wait_until_idle(4000, "with a range error");
    check_idle_registers("after a range error");
    reg_write(REG_CTRL, CTRL_CLEAR);
    check_idle_registers("after CLEAR");
    reg_write(REG_DRAIN_BASE_LO, 32'h0);
    reg_write(REG_DRAIN_BASE_HI, 32'h0);
    reg_expect(REG_DRAIN_BASE_LO, 32'h0, "DRAIN_BASE_LO cleared");
  endtask

  // The core reset alone: during flits, during a drain, during parking and a register access
  task automatic test_reset_core();
    sae_epoch epoch;
    sae_flit flit;
    logic [31:0] data;
    bit completed;
    int waited;

    // Dirty both banks
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    wait_until_idle(4000, "filling the banks");
    reg_write(REG_FLITS, 100);
    reg_write(REG_DRAIN_BASE_LO, 32'hABCD_0000);

    // During flits, with junk on the link while in reset
    commit_and_queue(traffic.mixed_epoch(100, STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(100, STYLE_NORMAL));
    clocks(60 + $urandom_range(40));
    core_reset(0, 1);
    commit_and_queue(traffic.sparse_epoch(LINES));
    reg_expect(REG_FLITS, 32'd128, "FLITS in the first access after the core reset");
    reg_expect(REG_DRAIN_BASE_LO, 32'h0, "DRAIN_BASE_LO after the core reset");
    wait_until_idle(4000, "after a core reset during flits");
    check_idle_registers("after a core reset during flits");

    // During a drain, with the sender's counter released 16 cycles late
    sink.drain_ready_percent = 30;
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    waited = 0;
    while (!(sink.in_burst && sink.next_line >= 20)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        bench_fail("no drain to interrupt");
    end
    core_reset(16, 0);
    sink.drain_ready_percent = 100;
    wait_credits(100);
    clocks(40);
    if (link.credits != 8)
      bench_fail($sformatf("%0d credits after a late release of the sender", link.credits));
    commit_and_queue(traffic.sparse_epoch(LINES));
    wait_until_idle(4000, "after a core reset during a drain");
    check_idle_registers("after a core reset during a drain");

    // During parking, with a register read the reset cuts across
    epoch = traffic.new_epoch();
    for (int index = 0; index < 20; index++) begin
      flit = traffic.fp32_line(3 * index);
      flit.bank = epoch.bank;
      flit.seq = 6'd2;
      link.push(flit);
    end
    wait_link_drained(2000, "sending early updates");
    clocks(30);
    reg_expect(REG_STATUS, status_word(BANK_ACCUM, BANK_ACCUM, 20, 0, model_regs.overrun,
                                       model_regs.range_error, model_regs.flushed),
               "with 20 updates parked");
    fork
      regs.access(0, REG_FLITS, 32'h0, data, completed);
      begin
        wait (cfg_req === 1'b1);
        reg_clocks(1 + $urandom_range(2));
        core_reset($urandom_range(16), 0);
      end
    join
    if (!completed)
      bench_fail("a register read across the core reset did not complete");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset during parking");
    link.release_delay = 0;

    // A write that the core reset cuts across holds its value once acknowledged
    fork
      regs.access(1, REG_FLITS, 32'd77, data, completed);
      begin
        wait (cfg_req === 1'b1);
        reg_clocks($urandom_range(2));
        core_reset(0, 0);
      end
    join
    if (!completed)
      bench_fail("a register write across the core reset did not complete");
    model_regs.write(REG_FLITS, 32'd77);
    reg_expect(REG_FLITS, 32'd77, "FLITS written across the core reset");

    // A write issued during a core reset is performed after the release
    fork
      core_reset(0, 0, 40);
      begin
        wait (rst_n === 1'b0);
        reg_write(REG_DRAIN_BASE_LO, 32'h0000_C000);
      end
    join
    if (model_regs.flits != 16'd128)
      bench_fail("bench plan: FLITS not at its reset value after the core reset");
    reg_expect(REG_DRAIN_BASE_LO, 32'h0000_C000, "DRAIN_BASE_LO written during the core reset");
    commit_and_queue(traffic.sparse_epoch(LINES));
    wait_until_idle(4000, "after a core reset during parking");
    check_idle_registers("after a core reset during parking");
  endtask

  // The register-port reset alone, swept over every cycle of a handshake
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [7:0] old_high;
    logic [7:0] new_high;
    logic [39:14] base;
    bit completed;
    bit stop_traffic = 0;
    int handshake;

    // Measure one handshake
    reg_write(REG_DRAIN_BASE_HI, 32'h11);
    handshake = regs.ack_fall_cycles;
    $display("register handshake: cfg_ack rises after %0d and falls after %0d reg_clk cycles",
             regs.ack_rise_cycles, regs.ack_fall_cycles);

    fork
      // Core traffic throughout
      begin
        link.idle_percent = 40;
        while (!stop_traffic) begin
          commit_and_queue($urandom_range(1) ? traffic.single_pass_epoch(STYLE_NORMAL)
                                              : traffic.mixed_epoch(128, STYLE_NORMAL));
          while (sink.pending() > 1 && !stop_traffic)
            @(posedge clk);
        end
      end

      begin
        for (int kind = 0; kind < 2; kind++) begin
          for (int step = 0; step <= handshake + 1; step++) begin
            old_high = model_regs.drain_base[39:32];
            new_high = old_high ^ 8'(8'h5A + step);
            base = model_regs.drain_base;
            base[39:32] = new_high;
            if (kind == 0)
              sink.base_begin(base);
            fork
              if (kind == 0)
                regs.access(1, REG_DRAIN_BASE_HI, {24'h0, new_high}, data, completed);
              else
                regs.access(0, REG_ID, 32'h0, data, completed);
              begin
                wait (cfg_req === 1'b1);
                reg_clocks(step);
                random_reg_phase();
                reg_reset();
              end
            join

            // The first access after the reset, in the first reg_clk cycle
            if (kind == 0) begin
              reg_read(REG_DRAIN_BASE_HI, data);
              if (data !== {24'h0, old_high} && data !== {24'h0, new_high})
                bench_fail($sformatf("DRAIN_BASE_HI %h after an abandoned write of %h over %h",
                                     data, new_high, old_high));
              if (completed && data !== {24'h0, new_high})
                bench_fail("a write acknowledged before the register-port reset was lost");
              model_regs.drain_base[39:32] = data[7:0];
              sink.base_known(model_regs.drain_base);
            end else begin
              reg_expect(REG_ID, model_regs.id,
                         "ID in the first access after the register-port reset");
            end
            reg_write(REG_DRAIN_BASE_HI, {24'h0, 8'(step * 3 + kind)});
            reg_expect(REG_DRAIN_BASE_HI, {24'h0, 8'(step * 3 + kind)}, "DRAIN_BASE_HI read back");
          end
        end
        stop_traffic = 1;
      end
    join
    link.idle_percent = 0;
    wait_until_idle(8000, "after the register-port resets");
    check_idle_registers("after the register-port resets");
    reg_write(REG_DRAIN_BASE_HI, 32'h0);
  endtask

  // Both resets together from the start and in mid-traffic, each at its minimum length
  task automatic test_reset_both();
    logic [31:0] data;
    bit completed;

    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(4000, "in the first epoch");
    for (int address = 0; address <= 8'h1C; address += 4)
      reg_expect(8'(address), idle_value(8'(address)), "after both resets");

    // Together, in mid-traffic and mid-access
    reg_write(REG_FLITS, 64);
    commit_and_queue(traffic.mixed_epoch(64, STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(64, STYLE_NORMAL));
    clocks(50 + $urandom_range(50));
    fork
      regs.access(0, REG_EPOCHS, 32'h0, data, completed);
      begin
        wait (cfg_req === 1'b1);
        reg_clocks($urandom_range(3));
        random_reg_phase();
        fork
          begin
            rst_n = 0;
            link.release_delay = $urandom_range(16);
            forget_core_state();
            #(8.0 * period_ns);
            rst_n = 1;
          end
          reg_reset();
        join
      end
    join
    reg_expect(REG_FLITS, 32'd128, "FLITS in the first access after both resets");
    commit_and_queue(traffic.single_pass_epoch(STYLE_BITS));
    wait_until_idle(4000, "after both resets together");
    check_idle_registers("after both resets together");

    // Overlapping: the register-port reset first, the core reset inside it
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    clocks(80);
    fork
      reg_reset();
      begin
        #(10.0);
        core_reset(0, 1);
      end
    join
    reg_expect(REG_STATUS, 32'h0, "STATUS after overlapping resets");
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(6000, "after overlapping resets");
    check_idle_registers("after overlapping resets");
  endtask

  // Back-to-back epochs overlapping their drains, and very short epochs
  task automatic test_epochs();
    sae_epoch first;
    sae_epoch second;
    sae_epoch third;
    sae_flit merged[$];
    sae_flit reversed[$];

    // The third epoch's first updates wait for the drain of its bank to pass their lines
    sink.drain_ready_percent = 25;
    first = traffic.single_pass_epoch(STYLE_NORMAL);
    second = traffic.mixed_epoch(128, STYLE_NORMAL);
    third = traffic.new_epoch();
    for (int line = LINES - 1; line >= 0; line--)
      third.add_flit(traffic.fp32_line(line));
    commit_epoch(first);
    commit_epoch(second);
    commit_epoch(third);
    traffic.interleave(merged, first.sent, second.sent[0:63]);
    queue_flits(merged);
    queue_flits(second.sent[64:127]);
    queue_flits(third.sent);
    wait_until_idle(12000, "in overlapping epochs");
    sink.drain_ready_percent = 100;
    check_idle_registers("after overlapping epochs");

    // One, two and three flits per epoch
    for (int flits = 1; flits <= 3; flits++) begin
      reg_write(REG_FLITS, flits);
      if (flits == 2) begin
        // A next-epoch update of line 0 follows the close of its bank at once
        first = traffic.new_epoch();
        second = traffic.new_epoch();
        third = traffic.new_epoch();
        first.add_flit(traffic.fp32_line(1));
        first.add_flit(traffic.fp32_line(1));
        second.add_flit(traffic.fp32_line(0));
        second.add_flit(traffic.fp32_line(2));
        third.add_flit(traffic.fp32_line(0));
        third.add_flit(traffic.fp32_line(0));
        commit_epoch(first);
        commit_epoch(second);
        commit_epoch(third);
        link.push(second.sent[0]);
        link.push(first.sent[1]);
        link.push(first.sent[0]);
        link.push(third.sent[0]);
        link.push(second.sent[1]);
        link.push(third.sent[1]);
        wait_until_idle(4000, "with a next-epoch update behind a close");
      end
      for (int index = 0; index < 4; index++)
        commit_and_queue(traffic.mixed_epoch(flits, STYLE_NORMAL));
      wait_until_idle(4000, $sformatf("with %0d flits per epoch", flits));
    end

    // Both banks closed behind a held completion port drain in the order they closed, with
    // either bank closing first
    reg_write(REG_FLITS, 1);
    for (int first_bank = 0; first_bank < 2; first_bank++) begin
      sae_epoch held[4];
      int waited = 0;
      int drains;

      if (traffic.next_bank != first_bank) begin
        commit_and_queue(traffic.mixed_epoch(1, STYLE_NORMAL));
        wait_until_idle(2000, "before the held records");
      end
      sink.cpl_ready_percent = 0;
      foreach (held[index]) begin
        held[index] = traffic.new_epoch();
        held[index].add_flit(traffic.fp32_line($urandom_range(LINES - 1)));
        commit_epoch(held[index]);
      end
      queue_flits(held[0].sent);
      queue_flits(held[1].sent);
      while (!sink.record_due_for(first_bank)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000)
          bench_fail($sformatf("bank %0d did not drain against a held completion port", first_bank));
      end

      // The other bank's flit goes out long after this bank's update was written, so the two
      // banks close at different edges. It waits for the other drain to end too, because only
      // then can both banks wait closed behind the records.
      queue_flits(held[2].sent);
      wait_link_drained(2000, "sending the first bank to close");
      clocks(40);
      for (waited = 0; waited < 1000 && !sink.record_due_for(!first_bank); waited++)
        @(posedge clk);
      queue_flits(held[3].sent);
      wait_link_drained(2000, "sending the second bank to close");
      clocks(40);
      sink.cpl_ready_percent = 100;
      wait_until_idle(4000, "after the held records");
      drains = sink.burst_banks.size();
      if (sink.burst_banks[drains - 2] != first_bank || sink.burst_banks[drains - 1] == first_bank)
        bench_fail($sformatf("bank %0d closed first, but the drains came from bank %0d then %0d",
                             first_bank, sink.burst_banks[drains - 2],
                             sink.burst_banks[drains - 1]));
    end
    check_idle_registers("after short epochs");
    reg_write(REG_FLITS, 128);
  endtask

  // A register access across a core reset that falls in every clk cycle of its handshake
  task automatic test_reset_regack();
    localparam int BEYOND = 4;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit write;
    bit completed;
    bit acknowledged_first;
    int handshake = 0;
    int before_reset = 0;
    int after_release = 0;

    // Handshake length in clk cycles from the rise of cfg_req to the rise of cfg_ack
    regs.idle_max = 3;
    for (int trial = 0; trial < 8; trial++) begin
      int cycles;
      if (trial[0])
        reg_write(REG_DRAIN_BASE_LO, {$urandom()} & 32'hFFFF_C000);
      else
        reg_read(REG_FLITS, data);
      cycles = int'($ceil((ack_rise_time - request_rise_time) / period_ns));
      if (cycles > handshake)
        handshake = cycles;
    end
    $display("register handshake: cfg_ack rises up to %0d clk cycles after cfg_req", handshake);

    // A write of DRAIN_BASE_LO, a read and a write of FLITS, with rst_n falling 0 to
    // handshake + BEYOND cycles after cfg_req
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= handshake + BEYOND; offset++) begin
        write = kind != 1;
        address = kind == 0 ? REG_DRAIN_BASE_LO : REG_FLITS;
        if (kind == 0)
          value = {14'($urandom_range(1, 16383)), 4'($urandom()), 14'($urandom())};
        else
          value = {16'($urandom()), 16'($urandom_range(129, 65535))};
        fork
          regs.access(write, address, value, data, completed);
          begin
            wait (cfg_req === 1'b1);
            clocks(offset);
            core_reset(0, 0);
          end
        join
        if (!completed)
          bench_fail($sformatf("access to %h with rst_n falling %0d cycles into it is lost",
                               address, offset));

        // An access acknowledged before the reset was performed and then cleared by it. Any
        // other one is performed after the release.
        acknowledged_first = ack_rise_time > request_rise_time && ack_rise_time < core_fall_time;
        if (acknowledged_first)
          before_reset++;
        else
          after_release++;
        if (write && !acknowledged_first)
          model_regs.write(address, value);
        reg_expect(address, idle_value(address),
                   $sformatf("%s %s rst_n fell %0d cycles after cfg_req",
                             write ? "write" : "read", acknowledged_first ? "acknowledged before"
                                                                          : "acknowledged after",
                             offset));
      end
    end
    regs.idle_max = 0;
    $display("%0d accesses acknowledged before rst_n fell, %0d after the release", before_reset,
             after_release);
    wait_credits(100);

    // The engine takes traffic as usual afterwards
    reg_write(REG_FLITS, 128);
    reg_write(REG_DRAIN_BASE_LO, 32'h0);
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(6000, "after the resets across register accesses");
    check_idle_registers("after the resets across register accesses");
  endtask

  // The core leaves reset while the register port is held in reset and still holds a request
  // that it took during the core reset. The core must not act on it.
  task automatic test_reset_portalive();
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit completed;

    // The power-up start, where the core left reset first, left the reset values
    for (int index = 0; index <= 8'h1C; index += 4)
      reg_expect(8'(index), idle_value(8'(index)), "after the core left reset first at power-up");

    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        0: begin
          address = REG_FLITS;
          value = {16'($urandom()), 16'($urandom_range(129, 65535))};
        end
        1: begin
          address = REG_DRAIN_BASE_LO;
          value = {14'($urandom_range(1, 16383)), 18'($urandom())};
        end
        2: begin
          address = REG_DRAIN_BASE_HI;
          value = {24'($urandom()), 8'($urandom_range(1, 255))};
        end
        default: begin
          address = REG_CTRL;
          value = {30'($urandom()), 1'($urandom()), 1'b1};
        end
      endcase

      random_core_phase();
      clear_of_reg_edge();
      rst_n = 0;
      core_fall_time = $realtime;
      forget_core_state();
      fork
        regs.access(1, address, value, data, completed);
        begin
          // Three reg_clk edges take the request into the port
          wait (cfg_req === 1'b1);
          reg_clocks(3);
          #(0.02 + $urandom_range(200) / 1000.0);
          reg_rst_n = 0;
          #(0.005 + $urandom_range(100) / 1000.0);
          rst_n = 1;
          #(8.0 * reg_period_ns);
          random_reg_phase();
          reg_rst_n = 1;
        end
      join
      if (completed)
        bench_fail($sformatf("write of %h acknowledged across a register-port reset", address));
      wait_credits(200);
      reg_expect(address, idle_value(address),
                 $sformatf("register %h after a request that met a register-port reset", address));
      reg_expect(REG_STATUS, idle_value(REG_STATUS),
                 "STATUS after a request that met a register-port reset");
    end
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(6000, "after the register-port resets");
    check_idle_registers("after the register-port resets");
  endtask

  // An overrun halts the ingress until a core reset. The overrun drops the first flit of an
  // epoch, at 128 flits per epoch and at 4.
  task automatic test_overrun();
    overrun_case(128);
    overrun_case(4);
    commit_and_queue(traffic.single_pass_epoch(STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    commit_and_queue(traffic.mixed_epoch(128, STYLE_NORMAL));
    wait_until_idle(6000, "after the overruns");
    check_idle_registers("after the overruns");
  endtask

  task automatic overrun_case(int flits);
    sae_epoch closed[3];
    sae_epoch lost;
    sae_epoch queued;
    sae_epoch following;
    sae_epoch later;
    sae_flit flit;
    sae_flit dropped[$];
    logic [31:0] status;
    logic [1:0] other_state;
    bit first_bank;
    int waited;

    reg_write(REG_FLITS, flits);

    // Behind a held completion port, the first bank drains and waits for its record, and then
    // closes again and waits for the drain port. How far the other bank gets depends on how many
    // records the engine can hold, so its state is read once it has settled.
    sink.cpl_ready_percent = 0;
    foreach (closed[index]) begin
      closed[index] = traffic.mixed_epoch(flits, STYLE_NORMAL);
      commit_and_queue(closed[index]);
    end
    first_bank = closed[0].bank;
    waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((first_bank ? status[3:2] : status[1:0]) == BANK_CLOSING && link.queue.size() == 0)
        break;
      waited++;
      if (waited > 40)
        bench_fail($sformatf("STATUS %h, bank %0d not closed behind its record", status,
                             first_bank));
    end
    clocks(300);
    reg_read(REG_STATUS, status);
    other_state = first_bank ? status[1:0] : status[3:2];
    if (other_state == BANK_CLOSING)
      bench_fail($sformatf("STATUS %h, bank %0d closed with its next epoch not sent", status,
                           !first_bank));

    // The first bank's next epochs fill the FIFO at its head, the other bank's next epoch loses
    // its first flit to the overrun, and every flit after it is dropped
    lost = traffic.new_epoch();
    queued = traffic.new_epoch();
    later = traffic.new_epoch();
    following = traffic.new_epoch();
    for (int index = 0; index < flits; index++) begin
      lost.add_flit(traffic.fp32_line($urandom_range(LINES - 1)));
      queued.add_flit(traffic.fp32_line(index % LINES));
      later.add_flit(traffic.fp32_line(index % LINES));
      following.add_flit(traffic.fp32_line(index % LINES));
    end
    if (flits >= 8) begin
      for (int index = 0; index < 8; index++)
        link.push(queued.sent[index]);
    end else begin
      // Two whole epochs fit, and both drain as normal
      commit_epoch(queued);
      commit_epoch(following);
      queue_flits(queued.sent);
      queue_flits(following.sent);
    end
    wait_link_sent(2000, "filling the FIFO");
    clocks(20);
    reg_expect(REG_STATUS, status_word(first_bank ? other_state : BANK_CLOSING,
                                       first_bank ? BANK_CLOSING : other_state, 0, 0, 0,
                                       model_regs.range_error, model_regs.flushed),
               "with the FIFO full");

    flit = lost.sent[0];
    flit.overrun = 1;
    link.push(flit);
    wait_link_sent(100, "sending the overrun");
    clocks(10);
    model_regs.overrun = 1;
    reg_expect(REG_STATUS, status_word(first_bank ? other_state : BANK_CLOSING,
                                       first_bank ? BANK_CLOSING : other_state, 0, 0, 1,
                                       model_regs.range_error, model_regs.flushed),
               "after the overrun");

    // The held epochs drain, and the rest of the lost epoch and the next epochs of both banks
    // follow without credits once the FIFO has emptied
    sink.cpl_ready_percent = 100;
    wait_drains(4000, "draining after the overrun");
    clocks(40);
    for (int index = 1; index < flits; index++)
      dropped.push_back(lost.sent[index]);
    for (int index = 8; index < flits; index++)
      dropped.push_back(queued.sent[index]);
    foreach (later.sent[index])
      dropped.push_back(later.sent[index]);
    foreach (dropped[index]) begin
      dropped[index].overrun = 1;
      link.push(dropped[index]);
    end
    wait_link_sent(2000, "sending flits to a halted ingress");
    clocks(300);
    if (!sink.done())
      bench_fail("a drain is due after the overrun");
    if (link.credits_while_halted != 0)
      bench_fail($sformatf("%0d credits returned while the ingress was halted",
                           link.credits_while_halted));

    // STATUS.overrun holds through CLEAR, and no epoch has closed
    reg_expect(REG_STATUS, idle_value(REG_STATUS), "with the ingress halted");
    reg_write(REG_CTRL, CTRL_CLEAR);
    reg_expect(REG_STATUS, idle_value(REG_STATUS), "after CLEAR with the ingress halted");

    // A core reset brings the ingress back
    link.clear();
    core_reset(0, 0);
    wait_credits(100);
    reg_expect(REG_STATUS, 32'h0, "after the core reset that follows an overrun");
  endtask

  // ------------------------------------------------------------------
  // Run selection

  // +test takes one run or several, separated by commas, which follow each other in one
  // simulation
  string tests[$];

  function automatic void split_tests(string list);
    int first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > first)
          tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  function automatic int run_watchdog_us(string name);
    case (name)
      "reset_reg": return 120;
      "backpressure": return 80;
      default: return 60;
    endcase
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", lanes));
    split_tests(test_name);
    watchdog_us = 0;
    foreach (tests[index])
      watchdog_us += run_watchdog_us(tests[index]) * 16 / lanes;
    fork
      begin
        #(watchdog_us * 1000.0);
        bench_fail($sformatf("watchdog: test %s still running after %0d us", test_name,
                             watchdog_us));
      end
    join_none

    // The first run decides how the resets start
    case (tests.size() > 0 ? tests[0] : "")
      "reset_both": start_resets(8, 8);
      "reset_portalive": start_port_alive();
      default: start_resets(10, 10);
    endcase

    foreach (tests[index]) begin
      $display("run %s", tests[index]);
      case (tests[index])
        "workload": test_workload();
        "hotline": test_hotline();
        "opcodes": test_opcodes();
        "fpspecial": test_fpspecial();
        "park": test_park();
        "flush": test_flush();
        "backpressure": test_backpressure();
        "regs": test_regs();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "reset_both": test_reset_both();
        "epochs": test_epochs();
        "reset_regack": test_reset_regack();
        "overrun": test_overrun();
        "reset_portalive": test_reset_portalive();
        default: bench_fail({"unknown test ", tests[index]});
      endcase
    end
    if (tests.size() == 0)
      bench_fail("no test given");

    wait_until_idle(4000, "at the end");
    if (failures == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
