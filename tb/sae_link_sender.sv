`timescale 1ns/1ps

// Receive-layer sender: credit counter and flit queue on the ingress link
module sae_link_sender
  import sae_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         rx_valid,
  output logic [511:0] rx_data,
  output logic [1:0]   rx_op,
  output logic [4:0]   rx_row,
  output logic [5:0]   rx_col,
  output logic [2:0]   rx_stride,
  output logic [5:0]   rx_seq,
  output logic         rx_epoch,
  input  logic         rx_credit
);

  localparam int CREDITS = 8;

  sae_flit queue[$];

  // Settings that a test may change
  int release_delay = 0;
  int idle_percent = 0;
  bit junk_in_reset = 0;

  // Counter state
  int credits = 0;
  bit counter_in_reset = 1;
  int hold_cycles = 0;
  int idle_left = 0;
  bit idle_done = 0;

  // Statistics for the measurements
  longint unsigned flits_sent = 0;
  longint unsigned credits_returned = 0;
  longint unsigned first_send_cycle = 0;
  longint unsigned last_send_cycle = 0;
  longint unsigned last_return_cycle = 0;
  longint unsigned credit_wait_cycles = 0;
  bit record_returns = 0;
  longint unsigned return_cycles[$];

  // An overrun halts the ingress until rst_n. Edge 0 samples the first flit sent without a
  // credit, and a credit may still be sampled at edge 1 but at no later edge.
  bit halted = 0;
  longint unsigned halt_cycle = 0;
  longint unsigned credits_while_halted = 0;

  // Drive at the falling edge, half a cycle from where the engine samples
  sae_flit to_send = null;
  bit send_junk = 0;

  initial begin
    rx_valid = 0;
    rx_data = '0;
    rx_op = '0;
    rx_row = '0;
    rx_col = '0;
    rx_stride = '0;
    rx_seq = '0;
    rx_epoch = 0;
  end

  function void push(sae_flit flit);
    queue.push_back(flit);
  endfunction

  function void clear();
    queue.delete();
    idle_left = 0;
    idle_done = 0;
  endfunction

  function bit idle();
    return queue.size() == 0 && credits == CREDITS && !counter_in_reset;
  endfunction

  function void drive_junk(bit valid);
    rx_valid = valid;
    rx_data = {16{$urandom()}};
    rx_op = 2'($urandom());
    rx_row = 5'($urandom());
    rx_col = 6'($urandom());
    rx_stride = 3'($urandom());
    rx_seq = 6'($urandom());
    rx_epoch = 1'($urandom());
  endfunction

  always @(posedge clk) begin
    sae_flit flit;

    // Counter reset, which the integration rule ties to rst_n
    if (rst_n !== 1'b1) begin
      counter_in_reset = 1;
      hold_cycles = release_delay;
      credits = 0;
      halted = 0;
    end else if (hold_cycles > 0) begin
      hold_cycles--;
    end else begin
      counter_in_reset = 0;
    end

    // Credits
    if (!counter_in_reset) begin
      if (rx_credit === 1'b1) begin
        credits++;
        credits_returned++;
        last_return_cycle = cycle;
        if (record_returns)
          return_cycles.push_back(cycle);
        if (halted && cycle >= halt_cycle + 3)
          credits_while_halted++;
        if (credits > CREDITS)
          bench_fail($sformatf("rx_credit returned a credit beyond the %0d outstanding", CREDITS));
      end else if (rx_credit !== 1'b0) begin
        bench_fail("rx_credit is unknown after reset");
      end
    end

    // Next flit
    flit = null;
    if (rst_n === 1'b1 && queue.size() > 0) begin
      if (!idle_done) begin
        idle_left = queue[0].idle_before;
        idle_done = 1;
      end
      if (!counter_in_reset && credits == 0 && !queue[0].overrun)
        credit_wait_cycles++;
      if (idle_left > 0)
        idle_left--;
      else if ((queue[0].overrun || (!counter_in_reset && credits > 0))
               && (idle_percent == 0 || $urandom_range(99) >= idle_percent)) begin
        flit = queue.pop_front();
        idle_done = 0;
      end
    end

    if (flit != null) begin
      if (!flit.overrun)
        credits--;
      else if (!halted) begin
        halted = 1;
        halt_cycle = cycle;
      end
      if (flits_sent == 0)
        first_send_cycle = cycle;
      flits_sent++;
      last_send_cycle = cycle;
    end
    to_send = flit;
    send_junk = junk_in_reset && rst_n !== 1'b1;
  end

  always @(negedge clk) begin
    if (to_send != null) begin
      rx_valid = 1'b1;
      rx_data = to_send.data;
      rx_op = to_send.op;
      rx_row = to_send.row;
      rx_col = to_send.col;
      rx_stride = to_send.stride_log;
      rx_seq = to_send.seq;
      rx_epoch = to_send.bank;
    end else begin
      drive_junk(send_junk);
    end
  end

endmodule
