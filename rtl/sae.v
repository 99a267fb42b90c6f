// Scatter-add engine top level
module sae #(
  parameter LANES = 16
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          rx_valid,
  input  [511:0] rx_data,
  input  [1:0]   rx_op,
  input  [4:0]   rx_row,
  input  [5:0]   rx_col,
  input  [2:0]   rx_stride,
  input  [5:0]   rx_seq,
  input          rx_epoch,
  output         rx_credit,

  output         drain_valid,
  output [39:0]  drain_addr,
  output [511:0] drain_data,
  input          drain_ready,

  output         cpl_valid,
  output [63:0]  cpl_data,
  input          cpl_ready,

  input          cfg_req,
  input          cfg_write,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // Reset synchronizers. The register port also takes the core reset on reg_clk, so that it can
  // hold an access that a core reset interrupts.
  wire reset_n;
  wire reg_reset_n;
  wire reg_core_reset_n;

  sae_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(reset_n)
  );

  sae_reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_n_async(reg_rst_n),
    .reset_n(reg_reset_n)
  );

  sae_reset_sync u_reg_core_reset (
    .clk(reg_clk),
    .reset_n_async(rst_n),
    .reset_n(reg_core_reset_n)
  );

  // Ingress
  wire         head_valid;
  wire [511:0] head_data;
  wire [1:0]   head_op;
  wire [4:0]   head_row;
  wire [5:0]   head_col;
  wire [2:0]   head_stride;
  wire [5:0]   head_seq;
  wire         head_epoch;
  wire [6:0]   head_end_line;
  wire [4:0]   head_dropped;
  wire         pop;
  wire         overrun;

  sae_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_op(rx_op),
    .rx_row(rx_row),
    .rx_col(rx_col),
    .rx_stride(rx_stride),
    .rx_seq(rx_seq),
    .rx_epoch(rx_epoch),
    .rx_credit(rx_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_op(head_op),
    .head_row(head_row),
    .head_col(head_col),
    .head_stride(head_stride),
    .head_seq(head_seq),
    .head_epoch(head_epoch),
    .head_end_line(head_end_line),
    .head_dropped(head_dropped),
    .pop(pop),
    .overrun(overrun)
  );

  // Expander
  wire         stall;
  wire [1:0]   bank_open;
  wire [1:0]   bank_last;
  wire [1:0]   bank_draining;
  wire [1:0]   bank_closed;
  wire [7:0]   drain_lines;
  wire         x2_valid;
  wire         x2_bank;
  wire [6:0]   x2_line;
  wire [5:0]   x2_seq;
  wire         x2_store;
  wire [15:0]  x2_mask;
  wire [511:0] x2_data;
  wire [1:0]   update_emitted;
  wire [1:0]   flit_done;
  wire [4:0]   flit_dropped;

  sae_expander u_expander (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_op(head_op),
    .head_row(head_row),
    .head_col(head_col),
    .head_stride(head_stride),
    .head_seq(head_seq),
    .head_epoch(head_epoch),
    .head_end_line(head_end_line),
    .head_dropped(head_dropped),
    .pop(pop),
    .stall(stall),
    .bank_open(bank_open),
    .bank_last(bank_last),
    .bank_draining(bank_draining),
    .drain_lines(drain_lines),
    .x2_valid(x2_valid),
    .x2_bank(x2_bank),
    .x2_line(x2_line),
    .x2_seq(x2_seq),
    .x2_store(x2_store),
    .x2_mask(x2_mask),
    .x2_data(x2_data),
    .update_emitted(update_emitted),
    .flit_done(flit_done),
    .flit_dropped(flit_dropped)
  );

  // Scoreboard
  wire [127:0] zero_flags0;
  wire [127:0] zero_flags1;
  wire [1:0]   seq_clear;
  wire [1:0]   flushed;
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

  // Parking buffer
  wire flush;
  wire flush_discard_valid;
  wire flush_discard_bank;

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

  // Issue and stage control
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

  // Lanes
  wire [511:0]         read_data0;
  wire [511:0]         read_data1;
  wire [32*LANES-1:0]  lane_result;
  wire [511:0]         w_result;

  // With eight lanes the issue sends each half line on lanes 0 to 7, and the lanes would also
  // need the half of the read data that matches. The results are repeated on both halves and
  // w_mask picks the half that is written.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
      sae_lane u_lane (
        .clk(clk),
        .scan_en(scan_en),
        .r_valid(r_valid),
        .r_data(r_data[32*lane+31:32*lane]),
        .m_valid(m_valid),
        .m_bank(m_bank),
        .rdata0(read_data0[32*lane+31:32*lane]),
        .rdata1(read_data1[32*lane+31:32*lane]),
        .a1_valid(a1_valid),
        .a1_zero(a1_zero),
        .a1_forward(a1_forward),
        .a1_store(a1_store),
        .a1_mask(a1_mask[lane]),
        .a2_valid(a2_valid),
        .a3_valid(a3_valid),
        .w_valid(w_valid),
        .p1_valid(p1_valid),
        .w_result(lane_result[32*lane+31:32*lane])
      );
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_result
      assign w_result[32*lane+31:32*lane] = lane_result[32*(lane%LANES)+31:32*(lane%LANES)];
    end
  endgenerate

  // Staging banks
  wire [15:0] flits;
  wire [1:0]  drain_start;
  wire [1:0]  drain_done;
  wire        drain_read;
  wire        drain_bank;
  wire [6:0]  drain_line;
  wire [1:0]  drain_grant;
  wire [1:0]  drain_zero;
  wire [3:0]  bank_state;
  wire [31:0] epoch_flits;
  wire [31:0] epoch_dropped;
  wire [31:0] epoch_discarded;
  wire [1:0]  epoch_flushed;
  wire [1023:0] read_data;
  wire [255:0]  zero_flags;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      sae_bank #(
        .BANK(bank)
      ) u_bank (
        .clk(clk),
        .reset_n(reset_n),
        .r_valid(r_valid),
        .r_bank(r_bank),
        .r_line(r_line),
        .r_zero(r_zero),
        .w_valid(w_valid),
        .w_bank(w_bank),
        .w_line(w_line),
        .w_mask(w_mask),
        .w_result(w_result),
        .read_data(read_data[512*bank+511:512*bank]),
        .zero_flags(zero_flags[128*bank+127:128*bank]),
        .update_emitted(update_emitted[bank]),
        .flit_done(flit_done[bank]),
        .flit_dropped(flit_dropped),
        .discard_valid(discard_valid),
        .discard_bank(discard_bank),
        .flush_discard_valid(flush_discard_valid),
        .flush_discard_bank(flush_discard_bank),
        .flush(flush),
        .flits(flits),
        .drain_read(drain_read),
        .drain_bank(drain_bank),
        .drain_line(drain_line),
        .drain_start(drain_start[bank]),
        .drain_done(drain_done[bank]),
        .drain_grant(drain_grant[bank]),
        .drain_zero(drain_zero[bank]),
        .bank_open(bank_open[bank]),
        .bank_last(bank_last[bank]),
        .bank_draining(bank_draining[bank]),
        .bank_closed(bank_closed[bank]),
        .seq_clear(seq_clear[bank]),
        .flushed(flushed[bank]),
        .state(bank_state[2*bank+1:2*bank]),
        .epoch_flits(epoch_flits[16*bank+15:16*bank]),
        .epoch_dropped(epoch_dropped[16*bank+15:16*bank]),
        .epoch_discarded(epoch_discarded[16*bank+15:16*bank]),
        .epoch_flushed(epoch_flushed[bank])
      );
    end
  endgenerate

  assign read_data0 = read_data[511:0];
  assign read_data1 = read_data[1023:512];
  assign zero_flags0 = zero_flags[127:0];
  assign zero_flags1 = zero_flags[255:128];

  // Drain and completion
  wire [25:0] drain_base;
  wire        record_done;

  sae_drain u_drain (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_closed(bank_closed),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .record_done(record_done),
    .drain_read(drain_read),
    .drain_bank(drain_bank),
    .drain_line(drain_line),
    .drain_grant(drain_grant),
    .drain_zero(drain_zero),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .drain_lines(drain_lines),
    .epoch_flits0(epoch_flits[15:0]),
    .epoch_dropped0(epoch_dropped[15:0]),
    .epoch_discarded0(epoch_discarded[15:0]),
    .epoch_flushed0(epoch_flushed[0]),
    .epoch_flits1(epoch_flits[31:16]),
    .epoch_dropped1(epoch_dropped[31:16]),
    .epoch_discarded1(epoch_discarded[31:16]),
    .epoch_flushed1(epoch_flushed[1]),
    .drain_base(drain_base),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready)
  );

  // Registers
  sae_regs #(
    .LANES(LANES)
  ) u_regs (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_core_reset_n(reg_core_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .reset_n(reset_n),
    .flits(flits),
    .drain_base(drain_base),
    .flush(flush),
    .bank_state0(bank_state[1:0]),
    .bank_state1(bank_state[3:2]),
    .parked_count(parked_count),
    .stuck(stuck),
    .overrun(overrun),
    .flit_done(flit_done),
    .flit_dropped(flit_dropped),
    .record_done(record_done)
  );

endmodule
