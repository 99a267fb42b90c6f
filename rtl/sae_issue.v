// Issue of line updates into the broadcast register R, and the control pipe that follows them
// through the lanes. A replay from the parking buffer takes R before the update in S, which the
// scoreboard never issues in the same cycle. From M onwards every stage moves on its own valid
// bit, and the operand source of each update is chosen from the line of the stages ahead of it.
// With eight lanes R holds each update for two beats, lower half first, and forwarding and the
// write then work on the half of each beat.
module sae_issue #(
  parameter LANES = 16
) (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          s_issue,
  input          s_bank,
  input  [6:0]   s_line,
  input          s_store,
  input          s_zero,
  input  [15:0]  s_mask,
  input  [511:0] s_data,

  input          replay_valid,
  input          replay_bank,
  input  [6:0]   replay_line,
  input          replay_store,
  input  [15:0]  replay_mask,
  input  [511:0] replay_data,

  output reg         r_valid,
  output reg         r_bank,
  output reg [6:0]   r_line,
  output reg         r_zero,
  output     [511:0] r_data,

  output reg         m_valid,
  output reg         m_bank,
  output reg [6:0]   m_line,

  output reg         a1_valid,
  output reg         a1_zero,
  output reg [1:0]   a1_forward,
  output reg         a1_store,
  output reg [15:0]  a1_mask,

  output reg         a2_valid,
  output reg         a3_valid,

  output reg         w_valid,
  output reg         w_bank,
  output reg [6:0]   w_line,
  output reg [15:0]  w_mask,

  output reg         p1_valid,

  output             r_upper,
  output             m_upper,
  output             a1_upper
);

  localparam GROUP_BITS = 64;
  localparam DATA_GROUPS = 512 / GROUP_BITS;

  localparam FORWARD_READ = 2'd0;
  localparam FORWARD_W = 2'd1;
  localparam FORWARD_P1 = 2'd2;
  localparam FORWARD_P2 = 2'd3;

  // Source select
  wire issue_enable = s_issue | replay_valid;
  wire r_enter;

  // R control
  reg        r_store;
  reg [15:0] r_mask;

  always @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_bank <= 1'b0;
      r_line <= 7'd0;
      r_zero <= 1'b0;
      r_store <= 1'b0;
      r_mask <= 16'd0;
    end else begin
      r_valid <= r_enter;
      if (issue_enable) begin
        r_bank <= replay_valid ? replay_bank : s_bank;
        r_line <= replay_valid ? replay_line : s_line;
        r_zero <= ~replay_valid & s_zero;
        r_store <= replay_valid ? replay_store : s_store;
        r_mask <= replay_valid ? replay_mask : s_mask;
      end
    end
  end

  // R data
  genvar group;
  generate
    for (group = 0; group < DATA_GROUPS; group = group + 1) begin : g_data
      wire gated_clock;
      reg [GROUP_BITS-1:0] bits;

      sae_icg u_gate (
        .clk(clk),
        .enable(issue_enable),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        bits <= replay_valid ? replay_data[group*GROUP_BITS +: GROUP_BITS]
                             : s_data[group*GROUP_BITS +: GROUP_BITS];
      end

      assign r_data[group*GROUP_BITS +: GROUP_BITS] = bits;
    end
  endgenerate

  // M stage
  reg        m_zero;
  reg        m_store;
  reg [15:0] m_mask;

  always @(posedge clk) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
      m_bank <= 1'b0;
      m_line <= 7'd0;
      m_zero <= 1'b0;
      m_store <= 1'b0;
      m_mask <= 16'd0;
    end else begin
      m_valid <= r_valid;
      m_bank <= r_bank;
      m_line <= r_line;
      m_zero <= r_zero;
      m_store <= r_store;
      m_mask <= r_mask;
    end
  end

  // Forward select
  // An earlier update of the line that is now in A3, W or P1 will be in W, P1 or P2 when this
  // one reaches A1. The hazard stall keeps two updates of a line three cycles apart, so at most
  // one of the three matches.
  reg       a3_bank;
  reg [6:0] a3_line;
  reg       p1_bank;
  reg [6:0] p1_line;

  wire hit_a3;
  wire hit_w;
  wire hit_p1;

  wire [1:0] forward_next = hit_a3 ? FORWARD_W :
                            hit_w  ? FORWARD_P1 :
                            hit_p1 ? FORWARD_P2 : FORWARD_READ;

  // A1 stage
  reg       a1_bank;
  reg [6:0] a1_line;

  always @(posedge clk) begin
    if (!reset_n) begin
      a1_valid <= 1'b0;
      a1_bank <= 1'b0;
      a1_line <= 7'd0;
      a1_zero <= 1'b0;
      a1_store <= 1'b0;
      a1_mask <= 16'd0;
      a1_forward <= FORWARD_READ;
    end else begin
      a1_valid <= m_valid;
      a1_bank <= m_bank;
      a1_line <= m_line;
      a1_zero <= m_zero;
      a1_store <= m_store;
      a1_mask <= m_mask;
      a1_forward <= forward_next;
    end
  end

  // A2 and A3 stages
  reg        a2_bank;
  reg [6:0]  a2_line;
  reg        a2_zero;
  reg [15:0] a2_mask;
  reg        a3_zero;
  reg [15:0] a3_mask;

  always @(posedge clk) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
      a2_bank <= 1'b0;
      a2_line <= 7'd0;
      a2_zero <= 1'b0;
      a2_mask <= 16'd0;
      a3_valid <= 1'b0;
      a3_bank <= 1'b0;
      a3_line <= 7'd0;
      a3_zero <= 1'b0;
      a3_mask <= 16'd0;
    end else begin
      a2_valid <= a1_valid;
      a2_bank <= a1_bank;
      a2_line <= a1_line;
      a2_zero <= a1_zero;
      a2_mask <= a1_mask;
      a3_valid <= a2_valid;
      a3_bank <= a2_bank;
      a3_line <= a2_line;
      a3_zero <= a2_zero;
      a3_mask <= a2_mask;
    end
  end

  // W and P1 stages
  wire [15:0] w_lanes;

  always @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
      w_bank <= 1'b0;
      w_line <= 7'd0;
      w_mask <= 16'd0;
      p1_valid <= 1'b0;
      p1_bank <= 1'b0;
      p1_line <= 7'd0;
    end else begin
      w_valid <= a3_valid;
      w_bank <= a3_bank;
      w_line <= a3_line;
      w_mask <= w_lanes;
      p1_valid <= w_valid;
      p1_bank <= w_bank;
      p1_line <= w_line;
    end
  end

  generate
    if (LANES == 8) begin : g_two_beats
      // Upper-half beats, one bit per stage from R (bit 0) to P1 (bit 6)
      // The scoreboard issues nothing in the cycle after an issue, so the second beat always
      // finds R free of a new update.
      reg [6:0] upper;

      wire second_beat = r_valid & ~upper[0];

      always @(posedge clk) begin
        if (!reset_n)
          upper <= 7'd0;
        else
          upper <= {upper[5:0], second_beat};
      end

      assign r_enter = issue_enable | second_beat;
      assign r_upper = upper[0];
      assign m_upper = upper[1];
      assign a1_upper = upper[2];

      // Forwarding by half
      // Both halves of a line pass the compared stages a cycle apart, so a source matches only
      // on the same half.
      assign hit_a3 = a3_valid & (upper[4] == upper[1]) & (a3_bank == m_bank) & (a3_line == m_line);
      assign hit_w = w_valid & (upper[5] == upper[1]) & (w_bank == m_bank) & (w_line == m_line);
      assign hit_p1 = p1_valid & (upper[6] == upper[1]) & (p1_bank == m_bank) & (p1_line == m_line);

      // Written half
      // A line that read as zero is written in every lane of the half, so the unmasked lanes
      // get +0.
      assign w_lanes = (a3_mask | {16{a3_zero}}) & (upper[4] ? 16'hFF00 : 16'h00FF);
    end else begin : g_one_beat
      assign r_enter = issue_enable;
      assign r_upper = 1'b0;
      assign m_upper = 1'b0;
      assign a1_upper = 1'b0;

      assign hit_a3 = a3_valid & (a3_bank == m_bank) & (a3_line == m_line);
      assign hit_w = w_valid & (w_bank == m_bank) & (w_line == m_line);
      assign hit_p1 = p1_valid & (p1_bank == m_bank) & (p1_line == m_line);

      // A line that read as zero is written in every lane, so the unmasked lanes get +0.
      assign w_lanes = a3_mask | {16{a3_zero}};
    end
  endgenerate

endmodule
