// One staging bank: eight 128 x 64 macros, macro k holding lanes 2k and 2k+1 of every line. The
// bank counts the flits of its epoch against F, closes once F flits are in and nothing of the epoch
// is in flight, and hands the epoch to the drain. A ZERO flag per line makes the line read as +0.0
// after a reset or a drain read, so an update of such a line skips the read and writes all lanes.
module sae_bank #(
  parameter BANK = 0,
  parameter LANES = 16
) (
  input          clk,
  input          reset_n,

  input          r_valid,
  input          r_bank,
  input  [6:0]   r_line,
  input          r_zero,
  input          w_valid,
  input          w_bank,
  input  [6:0]   w_line,
  input  [15:0]  w_mask,
  input  [511:0] w_result,
  output [511:0] read_data,
  output [127:0] zero_flags,

  input          update_emitted,
  input          flit_done,
  input  [4:0]   flit_dropped,
  input          discard_valid,
  input          discard_bank,
  input          flush_discard_valid,
  input          flush_discard_bank,
  input          flush,
  input  [15:0]  flits,

  input          drain_read,
  input          drain_bank,
  input  [6:0]   drain_line,
  input          drain_start,
  input          drain_done,
  output         drain_grant,
  output         drain_zero,

  output         bank_open,
  output         bank_last,
  output         bank_draining,
  output         bank_closed,
  output reg     seq_clear,
  output         flushed,
  output [1:0]   state,
  output [15:0]  epoch_flits,
  output [15:0]  epoch_dropped,
  output [15:0]  epoch_discarded,
  output         epoch_flushed
);

  localparam THIS_BANK = (BANK != 0) ? 1'b1 : 1'b0;

  localparam ACCUM = 2'd0;
  localparam CLOSING = 2'd1;
  localparam DRAINING = 2'd2;
  localparam CLOSED = 2'd3;

  // Read port arbitration
  wire update_read = r_valid & (r_bank == THIS_BANK) & ~r_zero;
  wire drain_request = drain_read & (drain_bank == THIS_BANK);
  wire read_enable = update_read | drain_grant;
  wire [6:0] read_line = update_read ? r_line : drain_line;

  assign drain_grant = drain_request & ~update_read;

  // Staging macros
  wire write_here = w_valid & (w_bank == THIS_BANK);

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : g_macro
      wire low_lane = w_mask[2*macro];
      wire high_lane = w_mask[2*macro+1];

      sae_ram_stage u_ram (
        .clk(clk),
        .read_enable(read_enable),
        .read_line(read_line),
        .read_data(read_data[64*macro+63:64*macro]),
        .write_enable(write_here & (low_lane | high_lane)),
        .write_line(w_line),
        .write_data(w_result[64*macro+63:64*macro]),
        .write_mask({{32{high_lane}}, {32{low_lane}}})
      );
    end
  endgenerate

  // ZERO flags
  reg [127:0] zero_q;

  wire         issue_here = r_valid & (r_bank == THIS_BANK);
  wire [127:0] drain_set;
  wire [127:0] issue_clear;

  // One compare per line, so that an unknown r_line with r_valid low clears nothing in
  // four-state simulation.
  genvar line;
  generate
    for (line = 0; line < 128; line = line + 1) begin : g_line
      assign drain_set[line] = drain_grant & (drain_line == line);
      assign issue_clear[line] = issue_here & (r_line == line);
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      zero_q <= {128{1'b1}};
    else
      zero_q <= (zero_q | drain_set) & ~issue_clear;
  end

  assign zero_flags = zero_q;
  assign drain_zero = zero_q[drain_line];

  // Flit count against F
  reg        started;
  reg        full;
  reg        last;
  reg [15:0] remaining;
  reg [15:0] target;

  wire [15:0] remaining_after = started ? remaining - 16'd1 : flits - 16'd1;
  wire        full_next = flit_done ? remaining_after == 16'd0 : full;

  always @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
      full <= 1'b0;
      last <= 1'b0;
      remaining <= 16'd0;
      target <= 16'd0;
    end else if (drain_start) begin
      started <= 1'b0;
      full <= 1'b0;
      last <= 1'b0;
    end else if (flit_done) begin
      started <= 1'b1;
      full <= remaining_after == 16'd0;
      last <= remaining_after == 16'd1;
      remaining <= remaining_after;
      if (!started)
        target <= flits;
    end
  end

  assign bank_open = ~full;
  assign bank_last = started ? last : flits == 16'd1;
  assign epoch_flits = target;

  // In-flight updates
  reg [7:0] in_flight;
  wire [7:0] in_flight_next;

  wire discard_here = discard_valid & (discard_bank == THIS_BANK);
  wire flush_discard_here = flush_discard_valid & (flush_discard_bank == THIS_BANK);

  generate
    if (LANES == 8) begin : g_two_beats
      // Eight lanes write every update in two beats, so an update counts two.
      assign in_flight_next = in_flight + {6'd0, update_emitted, 1'b0} - {7'd0, write_here}
                              - {6'd0, discard_here, 1'b0} - {6'd0, flush_discard_here, 1'b0};
    end else begin : g_one_beat
      assign in_flight_next = in_flight + {7'd0, update_emitted} - {7'd0, write_here} - {7'd0, discard_here}
                              - {7'd0, flush_discard_here};
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      in_flight <= 8'd0;
    else
      in_flight <= in_flight_next;
  end

  // Bank state
  reg [1:0] bank_state;

  always @(posedge clk) begin
    if (!reset_n) begin
      bank_state <= ACCUM;
      seq_clear <= 1'b0;
    end else begin
      seq_clear <= 1'b0;
      case (bank_state)
        ACCUM: begin
          if (full_next)
            bank_state <= CLOSING;
        end
        CLOSING: begin
          if (in_flight == 8'd0) begin
            bank_state <= CLOSED;
            seq_clear <= 1'b1;
          end
        end
        CLOSED: begin
          if (drain_start)
            bank_state <= DRAINING;
        end
        default: begin
          if (drain_done)
            bank_state <= full_next ? CLOSING : ACCUM;
        end
      endcase
    end
  end

  assign bank_draining = bank_state == DRAINING;
  assign bank_closed = bank_state == CLOSED;
  assign state = (bank_state == CLOSED) ? CLOSING : bank_state;

  // Epoch counts for the completion record
  reg [15:0] dropped_count;
  reg [15:0] discarded_count;
  reg        flushed_mark;

  wire [16:0] dropped_sum = {1'b0, dropped_count} + {12'd0, flit_dropped};
  wire [16:0] discarded_sum = {1'b0, discarded_count} + {16'd0, discard_here} + {16'd0, flush_discard_here};

  always @(posedge clk) begin
    if (!reset_n || drain_start) begin
      dropped_count <= 16'd0;
      discarded_count <= 16'd0;
    end else begin
      if (flit_done)
        dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      discarded_count <= discarded_sum[16] ? 16'hFFFF : discarded_sum[15:0];
    end
  end

  // A flush marks the epoch that is open in the bank. Once the bank has closed, its epoch is no
  // longer open and the next one has not begun, so a flush then marks nothing.
  always @(posedge clk) begin
    if (!reset_n || drain_start)
      flushed_mark <= 1'b0;
    else if (flush && bank_state != CLOSED)
      flushed_mark <= 1'b1;
  end

  assign flushed = flushed_mark;
  assign epoch_dropped = dropped_count;
  assign epoch_discarded = discarded_count;
  assign epoch_flushed = flushed_mark;

endmodule
