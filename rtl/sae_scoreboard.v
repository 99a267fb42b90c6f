// Sequence order of the line updates. Every update is looked up in X2 against the expected
// number of its line and held in S, where it issues into R when due, parks when early, or is
// discarded when early in a flushed epoch. The registered stall holds the front for a same-line
// hazard, a full parking buffer or a replay, and is computed one cycle ahead from the update
// that will be in S against those that will be in R and M.
module sae_scoreboard #(
  parameter LANES = 16
) (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          x2_valid,
  input          x2_bank,
  input  [6:0]   x2_line,
  input  [5:0]   x2_seq,
  input          x2_store,
  input  [15:0]  x2_mask,
  input  [511:0] x2_data,
  output reg     stall,

  input  [127:0] zero_flags0,
  input  [127:0] zero_flags1,
  input  [1:0]   seq_clear,
  input  [1:0]   flushed,

  input          r_valid,
  input          r_bank,
  input  [6:0]   r_line,
  input          m_valid,
  input          m_bank,
  input  [6:0]   m_line,

  input          replay_valid,
  input          replay_bank,
  input  [6:0]   replay_line,
  input  [5:0]   replay_seq,

  output         wake_valid,
  output         wake_bank,
  output [6:0]   wake_line,
  output [5:0]   wake_seq,
  input          wake_hit,
  input  [6:0]   parked_count,

  output             s_issue,
  output             s_park,
  output reg         s_bank,
  output reg [6:0]   s_line,
  output reg [5:0]   s_seq,
  output reg         s_store,
  output             s_zero,
  output reg [15:0]  s_mask,
  output     [511:0] s_data,

  output         discard_valid,
  output         discard_bank,
  output reg     stuck
);

  localparam GROUP_BITS = 64;
  localparam DATA_GROUPS = 512 / GROUP_BITS;
  localparam LINES = 256;

  // The issue's R and M outputs are not needed, because R is copied below and what will be in M
  // is what is in R now.
  wire [17:0] stage_unused = {r_valid, r_bank, r_line, m_valid, m_bank, m_line};

  reg s_valid;
  reg s_due;

  // Issued update
  // This copy of R keeps the table write, the wake and the hazard check near the scoreboard.
  reg       issued_valid;
  reg       issued_bank;
  reg [6:0] issued_line;
  reg [5:0] issued_next;

  always @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      issued_bank <= 1'b0;
      issued_line <= 7'd0;
      issued_next <= 6'd0;
    end else begin
      issued_valid <= s_issue | replay_valid;
      if (s_issue | replay_valid) begin
        issued_bank <= replay_valid ? replay_bank : s_bank;
        issued_line <= replay_valid ? replay_line : s_line;
        issued_next <= (replay_valid ? replay_seq : s_seq) + 6'd1;
      end
    end
  end

  assign wake_valid = issued_valid;
  assign wake_bank = issued_bank;
  assign wake_line = issued_line;
  assign wake_seq = issued_next;

  // Expected numbers
  // The table is written at the end of the R cycle, so lookups bypass it from R and from S.
  wire [1:0]         table_clear = {2{~reset_n}} | seq_clear;
  wire [LINES-1:0]   table_select = {{(LINES-1){1'b0}}, issued_valid} << {issued_bank, issued_line};
  wire [6*LINES-1:0] table_values;

  genvar entry;
  generate
    for (entry = 0; entry < LINES; entry = entry + 1) begin : g_expected
      localparam BANK = entry / 128;
      wire      gated_clock;
      reg [5:0] expected;

      sae_icg u_gate (
        .clk(clk),
        .enable(table_clear[BANK] | table_select[entry]),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        expected <= table_clear[BANK] ? 6'd0 : issued_next;
      end

      assign table_values[6*entry +: 6] = expected;
    end
  endgenerate

  // Due test in X2
  wire [5:0] x2_table = table_values[6*{x2_bank, x2_line} +: 6];
  wire       s_ready = s_valid & s_due;
  wire       x2_meets_s = s_ready & (s_bank == x2_bank) & (s_line == x2_line);
  wire       x2_meets_r = issued_valid & (issued_bank == x2_bank) & (issued_line == x2_line);
  wire [5:0] s_next = s_seq + 6'd1;

  wire x2_due = x2_meets_s ? (x2_seq == s_next) :
                x2_meets_r ? (x2_seq == issued_next) : (x2_seq == x2_table);

  // Due test in S
  // A held update becomes due when the replay of its predecessor issues.
  wire replay_meets_s = replay_valid & (replay_bank == s_bank) & (replay_line == s_line);
  wire s_meets_r = issued_valid & (issued_bank == s_bank) & (issued_line == s_line);
  wire s_due_held = s_due | (replay_meets_s & (replay_seq + 6'd1 == s_seq));

  // Stall for the next cycle
  wire buffer_full = parked_count == 7'd64;
  wire buffer_last = parked_count == 7'd63;
  wire s_parks = s_valid & ~s_due & ~flushed[s_bank];

  wire hazard_held = s_valid & s_due_held & (replay_meets_s | s_meets_r);
  wire full_held = s_valid & ~s_due_held & ~flushed[s_bank] & buffer_full;
  wire hazard_moving = x2_valid & x2_due & (x2_meets_s | x2_meets_r);
  wire full_moving = x2_valid & ~x2_due & ~flushed[x2_bank] & (buffer_full | (buffer_last & s_parks));

  // A wake holds the front over the parking read in the next cycle and the issue slot after it.
  // The buffer count leaves out this cycle's wake, which stalls anyway, and the flush walk, which
  // can only add one stalled cycle.
  reg  read_pending;
  wire replay_coming = wake_hit | read_pending;
  wire full_next = stall ? full_held : full_moving;
  wire hazard_next = stall ? hazard_held : hazard_moving;
  wire stall_next;

  generate
    if (LANES == 8) begin : g_two_beats
      // An update holds R for two beats, so nothing leaves S in the cycle after an issue. The
      // hazard check stays as it is, because each half of a dependent update then follows the
      // same half of its predecessor by three cycles.
      assign stall_next = replay_coming | hazard_next | full_next | s_issue | replay_valid;
    end else begin : g_one_beat
      assign stall_next = replay_coming | hazard_next | full_next;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      stall <= 1'b0;
      stuck <= 1'b0;
    end else begin
      read_pending <= wake_hit;
      stall <= stall_next;
      stuck <= full_next & ~replay_coming & ~replay_valid;
    end
  end

  // S register
  wire s_load = ~stall & x2_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
      s_due <= 1'b0;
      s_bank <= 1'b0;
      s_line <= 7'd0;
      s_seq <= 6'd0;
      s_store <= 1'b0;
      s_mask <= 16'd0;
    end else if (stall) begin
      s_due <= s_due_held;
    end else begin
      s_valid <= x2_valid;
      if (x2_valid) begin
        s_due <= x2_due;
        s_bank <= x2_bank;
        s_line <= x2_line;
        s_seq <= x2_seq;
        s_store <= x2_store;
        s_mask <= x2_mask;
      end
    end
  end

  genvar group;
  generate
    for (group = 0; group < DATA_GROUPS; group = group + 1) begin : g_data
      wire gated_clock;
      reg [GROUP_BITS-1:0] bits;

      sae_icg u_gate (
        .clk(clk),
        .enable(s_load),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        bits <= x2_data[group*GROUP_BITS +: GROUP_BITS];
      end

      assign s_data[group*GROUP_BITS +: GROUP_BITS] = bits;
    end
  endgenerate

  // Decision in S
  assign s_issue = s_valid & s_due & ~stall;
  assign s_park = s_valid & ~s_due & ~flushed[s_bank] & ~stall;
  assign discard_valid = s_valid & ~s_due & flushed[s_bank] & ~stall;
  assign discard_bank = s_bank;

  // ZERO flag
  // The bank clears a flag at the end of the R cycle, but an update never issues while one of
  // its line is in R, so the flag it sees needs no bypass.
  assign s_zero = s_bank ? zero_flags1[s_line] : zero_flags0[s_line];

endmodule
