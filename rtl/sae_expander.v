// Turns the FIFO head flit into line updates, one a cycle in increasing line order. X1 walks the
// lines from the flit's first line in steps of one line (stride below 16) or stride/16 lines, and
// works out for every lane which element of the flit lands there. X2 registers those selects with
// the flit data, so its crossbar is a plain 32:1 mux per lane, followed by the BF16 widening.
// A flit starts only when its bank can take it, and a line of a draining bank waits for the drain.
module sae_expander (
  input              clk,
  input              reset_n,
  input              scan_en,

  input              head_valid,
  input      [511:0] head_data,
  input      [1:0]   head_op,
  input      [4:0]   head_row,
  input      [5:0]   head_col,
  input      [2:0]   head_stride,
  input      [5:0]   head_seq,
  input              head_epoch,
  input      [6:0]   head_end_line,
  input      [4:0]   head_dropped,
  output             pop,

  input              stall,
  input      [1:0]   bank_open,
  input      [1:0]   bank_last,
  input      [1:0]   bank_draining,
  input      [7:0]   drain_lines,

  output reg         x2_valid,
  output             x2_bank,
  output     [6:0]   x2_line,
  output     [5:0]   x2_seq,
  output             x2_store,
  output     [15:0]  x2_mask,
  output     [511:0] x2_data,

  output reg [1:0]   update_emitted,
  output reg [1:0]   flit_done,
  output reg [4:0]   flit_dropped
);

  localparam LANES = 16;
  localparam GROUP_BITS = 64;
  localparam CONTROL_BITS = 16 + 7 + 6 + 1 + 1 + 1 + LANES * 5 + LANES * 4;
  localparam CONTROL_GROUPS = (CONTROL_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam DATA_GROUPS = 512 / GROUP_BITS;

  // Flit decode
  wire [3:0]  offset = head_col[3:0];
  wire [6:0]  first_line = {head_row, head_col[5:4]};
  wire        bf16 = head_op[0];
  wire        wide_stride = head_stride[2];
  wire [6:0]  line_step = wide_stride ? (7'd1 << head_stride[1:0]) : 7'd1;
  wire [5:0]  element_step = wide_stride ? 6'd1 : (6'd16 >> head_stride[1:0]);
  wire [3:0]  align_mask = wide_stride ? 4'b1111 : ((4'b0001 << head_stride[1:0]) - 4'b0001);
  wire [1:0]  lane_shift = wide_stride ? 2'd0 : head_stride[1:0];

  // Line walk
  reg       walk_active;
  reg [6:0] walk_line;
  reg [5:0] walk_element;

  wire [6:0] current_line = walk_active ? walk_line : first_line;
  wire [5:0] current_element = walk_active ? walk_element : 6'd0;
  wire [6:0] next_line = current_line + line_step;
  wire       final_line = current_line == head_end_line;

  // Bank acceptance. The bank counts a flit one cycle after its pop, so a flit that follows the
  // F-th flit of its bank at once is held here on bank_last.
  wire flit_may_start = bank_open[head_epoch] & ~(flit_done[head_epoch] & bank_last[head_epoch]);
  wire line_may_pass = ~bank_draining[head_epoch] | ({1'b0, current_line} < drain_lines);
  wire accept = line_may_pass & (walk_active | flit_may_start);
  wire emit = head_valid & accept & ~stall;
  wire load_data = emit & ~walk_active;

  assign pop = emit & final_line;

  always @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b0;
      walk_line <= 7'd0;
      walk_element <= 6'd0;
    end else if (emit) begin
      walk_active <= ~final_line;
      walk_line <= next_line;
      walk_element <= current_element + element_step;
    end
  end

  // Lane selects
  wire [LANES-1:0]   lane_mask;
  wire [LANES*5-1:0] upper_select;
  wire [LANES*4-1:0] lower_select;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_select
      localparam [4:0] LANE_NUMBER = lane;
      wire [4:0] lane_offset = LANE_NUMBER - {1'b0, offset};
      wire       aligned = (lane_offset[3:0] & align_mask) == 4'd0;
      reg  [4:0] lane_base;

      always @(*) begin
        case (lane_shift)
          2'd0: lane_base = lane_offset;
          2'd1: lane_base = {lane_offset[4], lane_offset[4:1]};
          2'd2: lane_base = {{2{lane_offset[4]}}, lane_offset[4:2]};
          default: lane_base = {{3{lane_offset[4]}}, lane_offset[4:3]};
        endcase
      end

      // Indices from 64 up share bit 6 with the negative ones, and both are out of range.
      wire [6:0] index = {1'b0, current_element} + {{2{lane_base[4]}}, lane_base};

      assign lane_mask[lane] = aligned & ~index[6] & ~index[5] & (bf16 | ~index[4]);
      assign upper_select[lane*5+4:lane*5] = bf16 ? index[4:0] : {index[3:0], 1'b1};
      assign lower_select[lane*4+3:lane*4] = index[3:0];
    end
  endgenerate

  // X2 register
  wire [CONTROL_BITS-1:0] control_next = {lower_select, upper_select, bf16, head_op[1], head_epoch,
                                          head_seq, current_line, lane_mask};
  wire [CONTROL_BITS-1:0] control;
  wire [511:0]            flit;

  always @(posedge clk) begin
    if (!reset_n)
      x2_valid <= 1'b0;
    else if (!stall)
      x2_valid <= emit;
  end

  genvar group;
  generate
    for (group = 0; group < CONTROL_GROUPS; group = group + 1) begin : g_control
      localparam LOW = group * GROUP_BITS;
      localparam HIGH = (LOW + GROUP_BITS > CONTROL_BITS) ? CONTROL_BITS - 1 : LOW + GROUP_BITS - 1;
      wire gated_clock;
      reg [HIGH:LOW] bits;

      sae_icg u_gate (
        .clk(clk),
        .enable(emit),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        bits <= control_next[HIGH:LOW];
      end

      assign control[HIGH:LOW] = bits;
    end

    for (group = 0; group < DATA_GROUPS; group = group + 1) begin : g_data
      wire gated_clock;
      reg [GROUP_BITS-1:0] bits;

      sae_icg u_gate (
        .clk(clk),
        .enable(load_data),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        bits <= head_data[group*GROUP_BITS +: GROUP_BITS];
      end

      assign flit[group*GROUP_BITS +: GROUP_BITS] = bits;
    end
  endgenerate

  assign x2_mask = control[15:0];
  assign x2_line = control[22:16];
  assign x2_seq = control[28:23];
  assign x2_bank = control[29];
  assign x2_store = control[30];

  wire               x2_bf16 = control[31];
  wire [LANES*5-1:0] x2_upper_select = control[32+LANES*5-1:32];
  wire [LANES*4-1:0] x2_lower_select = control[CONTROL_BITS-1:32+LANES*5];

  // X2 crossbar and BF16 widening
  wire [15:0] half [0:31];

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_half
      assign half[position] = flit[position*16+15:position*16];
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [4:0]  upper_index = x2_upper_select[lane*5+4:lane*5];
      wire [3:0]  lower_index = x2_lower_select[lane*4+3:lane*4];
      wire [15:0] upper = half[upper_index];
      wire [15:0] lower = x2_bf16 ? 16'd0 : half[{lower_index, 1'b0}];

      assign x2_data[lane*32+31:lane*32] = x2_mask[lane] ? {upper, lower} : 32'd0;
    end
  endgenerate

  // Flit count and drop pulses
  always @(posedge clk) begin
    if (!reset_n) begin
      update_emitted <= 2'b00;
      flit_done <= 2'b00;
    end else begin
      update_emitted <= {emit & head_epoch, emit & ~head_epoch};
      flit_done <= {pop & head_epoch, pop & ~head_epoch};
    end
  end

  always @(posedge clk) begin
    if (pop)
      flit_dropped <= head_dropped;
  end

endmodule
