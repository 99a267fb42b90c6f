`timescale 1ns/1ps

// NoC-side sink for the drain and completion ports, checked against the model
module sae_drain_sink
  import sae_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain_valid,
  input  logic [39:0]  drain_addr,
  input  logic [511:0] drain_data,
  output logic         drain_ready,
  input  logic         cpl_valid,
  input  logic [63:0]  cpl_data,
  output logic         cpl_ready
);

  // Epochs whose drain is still to come, per bank
  sae_epoch expected[2][$];

  // Ready patterns: percent high, or stretches of random length
  int drain_ready_percent = 100;
  int cpl_ready_percent = 100;
  int drain_low_stretch = 0;
  int drain_high_stretch = 0;
  int cpl_low_stretch = 0;
  int cpl_high_stretch = 0;
  int drain_stretch_left = 0;
  int cpl_stretch_left = 0;
  bit drain_in_stretch_low = 0;
  bit cpl_in_stretch_low = 0;
  bit next_drain_ready = 1;
  bit next_cpl_ready = 1;

  // Drain base addresses that a beat may carry, the current one first
  logic [39:14] base_allowed[$];
  longint unsigned base_settle_cycle = 0;

  // Checking is armed once the first reset has acted
  bit armed = 0;

  // Burst state
  bit in_burst = 0;
  bit burst_bank = 0;
  int next_line = 0;
  // Banks whose drain has ended and whose record is still due, in drain order
  bit record_due[$];
  int serial = 0;

  // Previous sample, for the valid/ready rules
  bit last_rst_n = 0;
  logic last_drain_valid = 0;
  logic last_drain_ready = 0;
  logic [39:0] last_drain_addr = '0;
  logic [511:0] last_drain_data = '0;
  logic last_cpl_valid = 0;
  logic last_cpl_ready = 0;
  logic [63:0] last_cpl_data = '0;

  // Statistics
  longint unsigned beats = 0;
  longint unsigned records = 0;
  longint unsigned record_cycles[$];
  longint unsigned burst_cycles[$];
  bit burst_banks[$];
  longint unsigned burst_end_cycles[$];
  longint unsigned drain_valid_cycles = 0;

  initial begin
    drain_ready = 1;
    cpl_ready = 1;
    base_allowed.push_back('0);
  end

  function void expect_epoch(sae_epoch epoch);
    expected[epoch.bank].push_back(epoch);
  endfunction

  function void clear();
    expected[0].delete();
    expected[1].delete();
    in_burst = 0;
    record_due.delete();
    serial = 0;
  endfunction

  function bit done();
    return expected[0].size() == 0 && expected[1].size() == 0 && !in_burst
           && record_due.size() == 0;
  endfunction

  function bit record_due_for(bit bank);
    foreach (record_due[index])
      if (record_due[index] == bank)
        return 1;
    return 0;
  endfunction

  function int pending();
    return expected[0].size() + expected[1].size();
  endfunction

  // A new base takes effect at some edge while its write is in progress
  function void base_begin(logic [39:14] base);
    base_allowed.push_front(base);
    base_settle_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // The base is known: beats loaded before it may still carry an older one for a while
  function void base_known(logic [39:14] base);
    base_allowed.push_front(base);
    base_settle_cycle = cycle + 300;
  endfunction

  function bit base_ok(logic [39:14] base);
    foreach (base_allowed[index])
      if (base_allowed[index] === base)
        return 1;
    return 0;
  endfunction

  function automatic bit next_ready(int percent, int low_stretch, int high_stretch, ref int left,
                          ref bit in_low);
    if (low_stretch > 0) begin
      if (left == 0) begin
        in_low = !in_low;
        left = in_low ? 1 + $urandom_range(low_stretch - 1) : 1 + $urandom_range(high_stretch - 1);
      end
      left--;
      if (in_low)
        return 0;
    end
    return $urandom_range(99) < percent;
  endfunction

  function void check_beat();
    sae_epoch epoch;
    int line;
    bit bank;
    logic [511:0] want;

    line = int'(drain_addr[12:6]);
    bank = drain_addr[13];
    if (drain_addr[5:0] !== 6'b0)
      bench_fail($sformatf("drain_addr %h is not line aligned", drain_addr));
    if (!in_burst) begin
      if (line != 0)
        bench_fail($sformatf("drain of bank %0d starts at line %0d", bank, line));
      if (expected[bank].size() == 0)
        bench_fail($sformatf("drain of bank %0d with no epoch of that bank complete", bank));
      if (record_due_for(bank))
        bench_fail($sformatf("drain of bank %0d before the record of its previous drain", bank));
      if (cycle > base_settle_cycle && base_allowed.size() > 1)
        base_allowed = base_allowed[0:0];
      in_burst = 1;
      burst_cycles.push_back(cycle);
      burst_banks.push_back(bank);
      burst_bank = bank;
      next_line = 0;
    end
    if (bank != burst_bank || line != next_line)
      bench_fail($sformatf("drain beat bank %0d line %0d, expected bank %0d line %0d", bank, line,
                           burst_bank, next_line));
    if (!base_ok(drain_addr[39:14]))
      bench_fail($sformatf("drain_addr %h carries base %h, expected %h", drain_addr,
                           drain_addr[39:14], base_allowed[0]));
    epoch = expected[bank][0];
    want = epoch.line_data(line);
    if (!epoch.undefined[line] && drain_data !== want) begin
      for (int lane = 0; lane < LANES; lane++)
        if (drain_data[32*lane +: 32] !== want[32*lane +: 32])
          $display("  bank %0d line %0d lane %0d: expected %h, seen %h", bank, line, lane,
                   want[32*lane +: 32], drain_data[32*lane +: 32]);
      bench_fail($sformatf("drain data of bank %0d line %0d (epoch %0d) differs from the model",
                           bank, line, epoch.number));
    end
    beats++;
    next_line++;
    if (next_line == LINES) begin
      in_burst = 0;
      record_due.push_back(bank);
      burst_end_cycles.push_back(cycle);
    end
  endfunction

  function void check_record();
    sae_epoch epoch;
    logic [63:0] want;
    bit record_bank;
    if (record_due.size() == 0)
      bench_fail("completion record without a finished drain");
    record_bank = record_due.pop_front();
    epoch = expected[record_bank][0];
    want = epoch.record(serial);
    if ((cpl_data & epoch.record_mask()) !== (want & epoch.record_mask()))
      bench_fail($sformatf({"completion record of bank %0d (epoch %0d): expected %h, seen %h ",
                            "(flits %0d/%0d dropped %0d/%0d discarded %0d/%0d bank %0d/%0d ",
                            "flushed %0d/%0d serial %0d/%0d)"},
                           record_bank, epoch.number, want, cpl_data, want[15:0], cpl_data[15:0],
                           want[31:16], cpl_data[31:16], want[47:32], cpl_data[47:32], want[48],
                           cpl_data[48], want[49], cpl_data[49], want[63:50], cpl_data[63:50]));
    void'(expected[record_bank].pop_front());
    serial = (serial + 1) % (1 << 14);
    records++;
    record_cycles.push_back(cycle);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      in_burst = 0;
      serial = 0;
    end else if (armed && last_rst_n) begin
      if (drain_valid !== 1'b0 && drain_valid !== 1'b1)
        bench_fail("drain_valid is unknown");
      if (cpl_valid !== 1'b0 && cpl_valid !== 1'b1)
        bench_fail("cpl_valid is unknown");

      // Valid/ready rules
      if (last_drain_valid === 1'b1 && last_drain_ready !== 1'b1) begin
        if (drain_valid !== 1'b1)
          bench_fail("drain_valid fell before drain_ready");
        if (drain_addr !== last_drain_addr || drain_data !== last_drain_data)
          bench_fail("drain beat changed while drain_valid was high and drain_ready low");
      end
      if (last_cpl_valid === 1'b1 && last_cpl_ready !== 1'b1) begin
        if (cpl_valid !== 1'b1)
          bench_fail("cpl_valid fell before cpl_ready");
        if (cpl_data !== last_cpl_data)
          bench_fail("completion record changed while cpl_valid was high and cpl_ready low");
      end

      // The record may not be offered before the last beat is taken
      if (cpl_valid === 1'b1 && record_due.size() == 0)
        bench_fail("cpl_valid high before the drain's last beat was accepted");

      if (drain_valid === 1'b1)
        drain_valid_cycles++;
      if (drain_valid === 1'b1 && drain_ready === 1'b1)
        check_beat();
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1)
        check_record();
    end

    last_rst_n = rst_n === 1'b1;
    last_drain_valid = drain_valid;
    last_drain_ready = drain_ready;
    last_drain_addr = drain_addr;
    last_drain_data = drain_data;
    last_cpl_valid = cpl_valid;
    last_cpl_ready = cpl_ready;
    last_cpl_data = cpl_data;

    next_drain_ready = next_ready(drain_ready_percent, drain_low_stretch, drain_high_stretch,
                                  drain_stretch_left, drain_in_stretch_low);
    next_cpl_ready = next_ready(cpl_ready_percent, cpl_low_stretch, cpl_high_stretch,
                                cpl_stretch_left, cpl_in_stretch_low);
  end

  // Drive at the falling edge, half a cycle from where the engine samples
  always @(negedge clk) begin
    drain_ready = next_drain_ready;
    cpl_ready = next_cpl_ready;
  end

endmodule
