// Parking buffer for line updates that arrive ahead of their sequence number. The data and tags
// sit in single-port macros and the bank, line and sequence number of every entry in flops, so
// a wake can be matched against all 64 entries in one cycle. The wake is made while the
// predecessor is in R, the entry is read in the next cycle and offered to the issue in the
// cycle after. A flush walks the entries one per cycle and discards those parked before it.
module sae_parking (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          s_park,
  input          s_bank,
  input  [6:0]   s_line,
  input  [5:0]   s_seq,
  input          s_store,
  input  [15:0]  s_mask,
  input  [511:0] s_data,

  input          wake_valid,
  input          wake_bank,
  input  [6:0]   wake_line,
  input  [5:0]   wake_seq,
  output         wake_hit,

  output reg         replay_valid,
  output reg         replay_bank,
  output reg [6:0]   replay_line,
  output reg [5:0]   replay_seq,
  output             replay_store,
  output     [15:0]  replay_mask,
  output     [511:0] replay_data,

  input          flush,
  output reg     flush_discard_valid,
  output reg     flush_discard_bank,
  output reg [6:0] parked_count
);

  localparam ENTRIES = 64;

  // Lowest set bit of a vector
  function [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] bits;
    reg   [ENTRIES-1:0] below;
    integer step;
    begin
      below = bits << 1;
      for (step = 1; step < ENTRIES; step = step * 2)
        below = below | (below << step);
      lowest = bits & ~below;
    end
  endfunction

  // Index of a one-hot vector
  function [5:0] encode;
    input [ENTRIES-1:0] one_hot;
    integer entry;
    begin
      encode = 6'd0;
      for (entry = 0; entry < ENTRIES; entry = entry + 1)
        if (one_hot[entry])
          encode = encode | entry[5:0];
    end
  endfunction

  reg  [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] pending;
  wire [ENTRIES-1:0] entry_bank;
  wire [ENTRIES-1:0] entry_match;
  wire [ENTRIES-1:0] discard_select;
  wire               discard;

  // Free entry choice
  // The entry for the next park is chosen a cycle ahead among the entries free now and not taken
  // now. It is missing only when the buffer will be full, and the scoreboard then holds the park.
  reg  [ENTRIES-1:0] free_select;
  reg  [5:0]         park_index;

  wire [ENTRIES-1:0] park_select = s_park ? free_select : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] free_next = lowest(~valid & ~park_select);

  always @(posedge clk) begin
    if (!reset_n) begin
      free_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      park_index <= 6'd0;
    end else begin
      free_select <= free_next;
      park_index <= encode(free_next);
    end
  end

  // Match fields
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire      gated_clock;
      reg       bank;
      reg [6:0] line;
      reg [5:0] seq;

      sae_icg u_gate (
        .clk(clk),
        .enable(park_select[entry]),
        .test_enable(scan_en),
        .gclk(gated_clock)
      );

      always @(posedge gated_clock) begin
        bank <= s_bank;
        line <= s_line;
        seq <= s_seq;
      end

      assign entry_bank[entry] = bank;
      assign entry_match[entry] = valid[entry] & ~discard_select[entry] & (bank == wake_bank) & (line == wake_line)
                                  & (seq == wake_seq);
    end
  endgenerate

  // Wake match
  // Two entries can match only when the sender numbered one line twice. One of them is woken and
  // the other stays parked until a flush.
  wire [ENTRIES-1:0] wake_select = wake_valid ? lowest(entry_match) : {ENTRIES{1'b0}};

  assign wake_hit = wake_valid & (|entry_match);

  // Flush walk
  // The walk takes the entry at its index before a wake can, so the discard depends on flops only
  // and a woken entry is never discarded as well.
  reg       walk_active;
  reg [5:0] walk_index;

  wire [ENTRIES-1:0] walk_select = {{(ENTRIES-1){1'b0}}, walk_active} << walk_index;
  wire [ENTRIES-1:0] valid_next = (valid | park_select) & ~wake_select & ~discard_select;

  assign discard_select = walk_select & pending;
  assign discard = |discard_select;

  always @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b0;
      walk_index <= 6'd0;
    end else if (flush) begin
      walk_active <= 1'b1;
      walk_index <= 6'd63;
    end else if (walk_active) begin
      walk_active <= walk_index != 6'd0;
      walk_index <= walk_index - 6'd1;
    end
  end

  // Entries valid after the flush edge are marked, so an entry parked later is kept.
  always @(posedge clk) begin
    if (!reset_n) begin
      valid <= {ENTRIES{1'b0}};
      pending <= {ENTRIES{1'b0}};
    end else begin
      valid <= valid_next;
      if (flush)
        pending <= valid_next;
      else
        pending <= pending & valid_next;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      flush_discard_valid <= 1'b0;
      flush_discard_bank <= 1'b0;
    end else begin
      flush_discard_valid <= discard;
      flush_discard_bank <= |(discard_select & entry_bank);
    end
  end

  // The wake comes late, so both counts are ready before it selects one.
  wire [6:0] count_kept = parked_count + {6'd0, s_park} - {6'd0, discard};
  wire [6:0] count_woken = count_kept - 7'd1;

  always @(posedge clk) begin
    if (!reset_n)
      parked_count <= 7'd0;
    else
      parked_count <= wake_hit ? count_woken : count_kept;
  end

  // Replay pipe
  reg       read_valid;
  reg [5:0] read_index;
  reg       read_bank;
  reg [6:0] read_line;
  reg [5:0] read_seq;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_index <= 6'd0;
      read_bank <= 1'b0;
      read_line <= 7'd0;
      read_seq <= 6'd0;
      replay_valid <= 1'b0;
      replay_bank <= 1'b0;
      replay_line <= 7'd0;
      replay_seq <= 6'd0;
    end else begin
      read_valid <= wake_hit;
      if (wake_hit) begin
        read_index <= encode(wake_select);
        read_bank <= wake_bank;
        read_line <= wake_line;
        read_seq <= wake_seq;
      end
      replay_valid <= read_valid;
      if (read_valid) begin
        replay_bank <= read_bank;
        replay_line <= read_line;
        replay_seq <= read_seq;
      end
    end
  end

  // Parking macros
  // The scoreboard holds every park in the read cycle, and the issue takes the read data straight
  // from the macro outputs in the cycle after.
  wire       macro_enable = s_park | read_valid;
  wire [5:0] macro_address = read_valid ? read_index : park_index;

  wire [27:0] tag_read;
  wire [10:0] tag_unused = tag_read[27:17];

  sae_ram_park_tag u_tag (
    .clk(clk),
    .enable(macro_enable),
    .write(s_park),
    .address(macro_address),
    .write_data({11'd0, s_store, s_mask}),
    .read_data(tag_read)
  );

  sae_ram_park_data u_data_low (
    .clk(clk),
    .enable(macro_enable),
    .write(s_park),
    .address(macro_address),
    .write_data(s_data[255:0]),
    .read_data(replay_data[255:0])
  );

  sae_ram_park_data u_data_high (
    .clk(clk),
    .enable(macro_enable),
    .write(s_park),
    .address(macro_address),
    .write_data(s_data[511:256]),
    .read_data(replay_data[511:256])
  );

  assign replay_store = tag_read[16];
  assign replay_mask = tag_read[15:0];

endmodule
