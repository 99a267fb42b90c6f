// Drains closed banks to the drain port, one bank's reads at a time, and sends each bank's
// completion record once its last beat has been taken. The drain reads lines 0 to 127 whenever the
// bank's read port is free and fewer than four beats are held, registers the read data with the
// ZERO flag applied, and passes it through a two-entry skid buffer to the output register. The next
// closed bank starts as soon as the last line of the previous one is read, so beats of two banks
// can be in flight together and each beat carries its bank.
module sae_drain (
  input              clk,
  input              reset_n,
  input              scan_en,

  input      [1:0]   bank_closed,
  output     [1:0]   drain_start,
  output reg [1:0]   drain_done,
  output reg         record_done,
  output             drain_read,
  output reg         drain_bank,
  output     [6:0]   drain_line,
  input      [1:0]   drain_grant,
  input      [1:0]   drain_zero,
  input      [511:0] read_data0,
  input      [511:0] read_data1,
  output     [7:0]   drain_lines,

  input      [15:0]  epoch_flits0,
  input      [15:0]  epoch_dropped0,
  input      [15:0]  epoch_discarded0,
  input              epoch_flushed0,
  input      [15:0]  epoch_flits1,
  input      [15:0]  epoch_dropped1,
  input      [15:0]  epoch_discarded1,
  input              epoch_flushed1,
  input      [25:0]  drain_base,

  output reg         drain_valid,
  output     [39:0]  drain_addr,
  output     [511:0] drain_data,
  input              drain_ready,

  output reg         cpl_valid,
  output     [63:0]  cpl_data,
  input              cpl_ready
);

  localparam IDLE = 1'b0;
  localparam READ = 1'b1;

  localparam WORD_BITS = 26 + 1 + 7 + 512;
  localparam GROUP_BITS = 64;
  localparam GROUPS = (WORD_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Drain sequencer
  reg       drain_state;
  reg [7:0] lines_read;
  reg [2:0] beats_held;
  reg       last_bank;
  reg       record_pending;
  reg       record_bank;
  reg       record_beats_done;
  reg [63:0] record;

  wire pick = (bank_closed[0] & bank_closed[1]) ? ~last_bank : bank_closed[1];
  wire record_waits = (record_pending & (record_bank == pick)) | (cpl_valid & (record[48] == pick));
  wire start = (drain_state == IDLE) & (bank_closed != 2'b00) & ~record_waits;
  wire granted = drain_read & drain_grant[drain_bank];
  wire last_granted = granted & (lines_read[6:0] == 7'd127);
  wire accepted = drain_valid & drain_ready;

  // The last line of a bank waits while the previous bank's record is still pending, so that one
  // record register serves both banks.
  wire last_blocked = (lines_read[6:0] == 7'd127) & record_pending;

  assign drain_start = {start & pick, start & ~pick};
  assign drain_read = (drain_state == READ) & ~lines_read[7] & (beats_held != 3'd4) & ~last_blocked;
  assign drain_line = lines_read[6:0];
  assign drain_lines = lines_read;

  always @(posedge clk) begin
    if (!reset_n) begin
      drain_state <= IDLE;
      drain_bank <= 1'b0;
      lines_read <= 8'd0;
      last_bank <= 1'b1;
    end else begin
      case (drain_state)
        IDLE: begin
          if (start) begin
            drain_state <= READ;
            drain_bank <= pick;
            lines_read <= 8'd0;
          end
        end
        default: begin
          if (granted)
            lines_read <= lines_read + 8'd1;
          if (last_granted) begin
            drain_state <= IDLE;
            last_bank <= drain_bank;
          end
        end
      endcase
    end
  end

  // beats_held counts reads not yet taken at the port, and accepted is the only path from
  // drain_ready into it.
  always @(posedge clk) begin
    if (!reset_n)
      beats_held <= 3'd0;
    else
      beats_held <= beats_held + {2'd0, granted} - {2'd0, accepted};
  end

  // Record fields, taken for each bank when its drain starts
  reg [25:0] base_q [0:1];
  reg [15:0] flits_q [0:1];
  reg [15:0] dropped_q [0:1];
  reg [15:0] discarded_q [0:1];
  reg        flushed_q [0:1];
  reg [13:0] serial;

  always @(posedge clk) begin
    if (start) begin
      base_q[pick] <= drain_base;
      flits_q[pick] <= pick ? epoch_flits1 : epoch_flits0;
      dropped_q[pick] <= pick ? epoch_dropped1 : epoch_dropped0;
      discarded_q[pick] <= pick ? epoch_discarded1 : epoch_discarded0;
      flushed_q[pick] <= pick ? epoch_flushed1 : epoch_flushed0;
    end
  end

  // Completion record
  wire [WORD_BITS-1:0] output_word;
  wire output_bank = output_word[519];
  wire output_last = output_word[518:512] == 7'd127;
  wire record_load = record_pending & record_beats_done & ~cpl_valid;
  wire record_sent = cpl_valid & cpl_ready;

  always @(posedge clk) begin
    if (!reset_n) begin
      record_pending <= 1'b0;
      record_bank <= 1'b0;
      record_beats_done <= 1'b0;
    end else begin
      if (last_granted) begin
        record_pending <= 1'b1;
        record_bank <= drain_bank;
        record_beats_done <= 1'b0;
      end else begin
        if (record_load)
          record_pending <= 1'b0;
        if (accepted & output_last & (output_bank == record_bank))
          record_beats_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (record_load)
      record <= {serial, flushed_q[record_bank], record_bank, discarded_q[record_bank], dropped_q[record_bank], flits_q[record_bank]};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid <= 1'b0;
      serial <= 14'd0;
      drain_done <= 2'b00;
      record_done <= 1'b0;
    end else begin
      cpl_valid <= record_load | (cpl_valid & ~cpl_ready);
      if (record_sent)
        serial <= serial + 14'd1;
      drain_done <= {last_granted & drain_bank, last_granted & ~drain_bank};
      record_done <= record_sent;
    end
  end

  assign cpl_data = record;

  // Read stage
  reg       read_pending;
  reg       read_bank_q;
  reg [6:0] read_line_q;
  reg       read_zero_q;

  always @(posedge clk) begin
    if (!reset_n)
      read_pending <= 1'b0;
    else
      read_pending <= granted;
  end

  always @(posedge clk) begin
    if (granted) begin
      read_bank_q <= drain_bank;
      read_line_q <= drain_line;
      read_zero_q <= drain_zero[drain_bank];
    end
  end

  wire [511:0]         bank_data = read_bank_q ? read_data1 : read_data0;
  wire [WORD_BITS-1:0] read_word = {base_q[read_bank_q], read_bank_q, read_line_q, read_zero_q ? 512'd0 : bank_data};

  // Skid control, driven by drain_ready
  reg       data_valid;
  reg [1:0] skid_count;
  reg       skid_read_pointer;
  reg       skid_write_pointer;

  wire take = ~drain_valid | drain_ready;
  wire skid_pop = take & (skid_count != 2'd0);
  wire data_to_output = take & (skid_count == 2'd0) & data_valid;
  wire data_to_skid = data_valid & ~data_to_output & ((skid_count != 2'd2) | skid_pop);
  wire output_load = skid_pop | data_to_output;
  wire [1:0] skid_write = {data_to_skid & skid_write_pointer, data_to_skid & ~skid_write_pointer};

  always @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      data_valid <= read_pending | (data_valid & ~data_to_output & ~data_to_skid);
      skid_count <= skid_count + {1'b0, data_to_skid} - {1'b0, skid_pop};
      if (skid_pop)
        skid_read_pointer <= ~skid_read_pointer;
      if (data_to_skid)
        skid_write_pointer <= ~skid_write_pointer;
      drain_valid <= output_load | (drain_valid & ~drain_ready);
    end
  end

  // Beat registers, gated per group
  wire [WORD_BITS-1:0] data_word;
  wire [WORD_BITS-1:0] skid_word0;
  wire [WORD_BITS-1:0] skid_word1;

  wire [WORD_BITS-1:0] skid_head = skid_read_pointer ? skid_word1 : skid_word0;
  wire [WORD_BITS-1:0] output_next = (skid_count != 2'd0) ? skid_head : data_word;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam LOW = group * GROUP_BITS;
      localparam HIGH = (LOW + GROUP_BITS > WORD_BITS) ? WORD_BITS - 1 : LOW + GROUP_BITS - 1;
      wire data_clock;
      wire skid_clock0;
      wire skid_clock1;
      wire output_clock;
      reg [HIGH:LOW] data_bits;
      reg [HIGH:LOW] skid_bits0;
      reg [HIGH:LOW] skid_bits1;
      reg [HIGH:LOW] output_bits;

      sae_icg u_data_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gclk(data_clock)
      );

      sae_icg u_skid_gate0 (
        .clk(clk),
        .enable(skid_write[0]),
        .test_enable(scan_en),
        .gclk(skid_clock0)
      );

      sae_icg u_skid_gate1 (
        .clk(clk),
        .enable(skid_write[1]),
        .test_enable(scan_en),
        .gclk(skid_clock1)
      );

      sae_icg u_output_gate (
        .clk(clk),
        .enable(output_load),
        .test_enable(scan_en),
        .gclk(output_clock)
      );

      always @(posedge data_clock) begin
        data_bits <= read_word[HIGH:LOW];
      end

      always @(posedge skid_clock0) begin
        skid_bits0 <= data_word[HIGH:LOW];
      end

      always @(posedge skid_clock1) begin
        skid_bits1 <= data_word[HIGH:LOW];
      end

      always @(posedge output_clock) begin
        output_bits <= output_next[HIGH:LOW];
      end

      assign data_word[HIGH:LOW] = data_bits;
      assign skid_word0[HIGH:LOW] = skid_bits0;
      assign skid_word1[HIGH:LOW] = skid_bits1;
      assign output_word[HIGH:LOW] = output_bits;
    end
  endgenerate

  assign drain_data = output_word[511:0];
  // Each beat carries its own base, so the address pins come straight from the output register
  assign drain_addr = {output_word[545:519], output_word[518:512], 6'd0};

endmodule
