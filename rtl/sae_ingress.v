// Link input register, eight-flit FIFO and credit return. Every rx_* input lands in the I0
// register, and a valid flit is written into the FIFO entry at the write pointer unless the FIFO
// is full, which is an overrun. An overrun halts the ingress until the core reset, so it takes no
// flit and sends no credit. After the core reset releases, the credit counter waits CREDIT_DELAY
// cycles, then owes eight credits and one more for every pop, and sends one a cycle.
module sae_ingress (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          rx_valid,
  input  [511:0] rx_data,
  input  [1:0]   rx_op,
  input  [4:0]   rx_row,
  input  [5:0]   rx_col,
  input  [2:0]   rx_stride,
  input  [5:0]   rx_seq,
  input          rx_epoch,
  output reg     rx_credit,

  output         head_valid,
  output [511:0] head_data,
  output [1:0]   head_op,
  output [4:0]   head_row,
  output [5:0]   head_col,
  output [2:0]   head_stride,
  output [5:0]   head_seq,
  output         head_epoch,
  output [6:0]   head_end_line,
  output [4:0]   head_dropped,
  input          pop,

  output reg     overrun
);

  localparam ENTRY_BITS = 547;
  localparam DEPTH = 8;
  localparam GROUP_BITS = 64;
  localparam GROUPS = (ENTRY_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam CREDIT_DELAY = 16;

  // I0 register
  reg         input_valid;
  reg [511:0] input_data;
  reg [1:0]   input_op;
  reg [4:0]   input_row;
  reg [5:0]   input_col;
  reg [2:0]   input_stride;
  reg [5:0]   input_seq;
  reg         input_epoch;

  always @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= rx_valid;
  end

  always @(posedge clk) begin
    input_data <= rx_data;
    input_op <= rx_op;
    input_row <= rx_row;
    input_col <= rx_col;
    input_stride <= rx_stride;
    input_seq <= rx_seq;
    input_epoch <= rx_epoch;
  end

  // Last in-range element, worked out here to keep the adder off X1. ~base is 2047 - base.
  wire [10:0] base = {input_row, input_col};
  wire [4:0]  last_index = input_op[0] ? 5'd31 : 5'd15;
  wire [10:0] room_elements = (~base) >> input_stride;
  wire        all_fit = (room_elements[10:5] != 6'd0) | (room_elements[4:0] >= last_index);
  wire [4:0]  last_element = all_fit ? last_index : room_elements[4:0];
  wire [10:0] last_position = base + ({6'd0, last_element} << input_stride);
  wire [4:0]  dropped = last_index - last_element;

  wire [ENTRY_BITS-1:0] input_entry = {dropped, last_position[10:4], input_epoch, input_seq,
                                       input_stride, input_col, input_row, input_op, input_data};

  // FIFO pointers and count
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] fill_count;
  reg       not_empty;

  wire fifo_full = fill_count[3];
  wire overrun_flit = input_valid & fifo_full;
  wire push = input_valid & ~fifo_full & ~overrun;
  wire [3:0] fill_count_next = fill_count + {3'd0, push} - {3'd0, pop};

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_count <= 4'd0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fill_count <= fill_count_next;
      not_empty <= fill_count_next != 4'd0;
    end
  end

  // Once a flit is lost, the epochs of its bank can no longer be told apart by the flit count,
  // so the ingress stops until the core reset rather than let later epochs shift by one flit.
  always @(posedge clk) begin
    if (!reset_n)
      overrun <= 1'b0;
    else if (overrun_flit)
      overrun <= 1'b1;
  end

  // FIFO entries, gated per group
  wire [DEPTH*ENTRY_BITS-1:0] storage;

  genvar entry;
  genvar group;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire write_entry = push & (write_pointer == entry);
      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        localparam LOW = group * GROUP_BITS;
        localparam HIGH = (LOW + GROUP_BITS > ENTRY_BITS) ? ENTRY_BITS - 1 : LOW + GROUP_BITS - 1;
        wire gated_clock;
        reg [HIGH:LOW] bits;

        sae_icg u_gate (
          .clk(clk),
          .enable(write_entry),
          .test_enable(scan_en),
          .gclk(gated_clock)
        );

        always @(posedge gated_clock) begin
          bits <= input_entry[HIGH:LOW];
        end

        assign storage[entry*ENTRY_BITS+HIGH:entry*ENTRY_BITS+LOW] = bits;
      end
    end
  endgenerate

  // Head data select
  reg [511:0] head_word;

  always @(*) begin
    case (read_pointer)
      3'd0: head_word = storage[0*ENTRY_BITS +: 512];
      3'd1: head_word = storage[1*ENTRY_BITS +: 512];
      3'd2: head_word = storage[2*ENTRY_BITS +: 512];
      3'd3: head_word = storage[3*ENTRY_BITS +: 512];
      3'd4: head_word = storage[4*ENTRY_BITS +: 512];
      3'd5: head_word = storage[5*ENTRY_BITS +: 512];
      3'd6: head_word = storage[6*ENTRY_BITS +: 512];
      default: head_word = storage[7*ENTRY_BITS +: 512];
    endcase
  end

  // Head control register. X1 decodes the head's control fields from flops, because the
  // FIFO read mux with its 547-bit fanout would take half the cycle. The register preloads
  // the next head, and the late pop only picks it.
  localparam CONTROL_BITS = ENTRY_BITS - 512;

  wire [2:0] read_pointer_next = read_pointer + 3'd1;
  reg  [CONTROL_BITS-1:0] following_control;
  reg  [CONTROL_BITS-1:0] head_control;

  always @(*) begin
    case (read_pointer_next)
      3'd0: following_control = storage[0*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd1: following_control = storage[1*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd2: following_control = storage[2*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd3: following_control = storage[3*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd4: following_control = storage[4*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd5: following_control = storage[5*ENTRY_BITS+512 +: CONTROL_BITS];
      3'd6: following_control = storage[6*ENTRY_BITS+512 +: CONTROL_BITS];
      default: following_control = storage[7*ENTRY_BITS+512 +: CONTROL_BITS];
    endcase
  end

  wire [CONTROL_BITS-1:0] input_control = input_entry[ENTRY_BITS-1:512];
  wire [CONTROL_BITS-1:0] popped_control = (fill_count > 4'd1) ? following_control : input_control;
  wire [CONTROL_BITS-1:0] held_control = not_empty ? head_control : input_control;

  always @(posedge clk) begin
    head_control <= pop ? popped_control : held_control;
  end

  assign head_valid = not_empty;
  assign head_data = head_word;
  assign head_op = head_control[1:0];
  assign head_row = head_control[6:2];
  assign head_col = head_control[12:7];
  assign head_stride = head_control[15:13];
  assign head_seq = head_control[21:16];
  assign head_epoch = head_control[22];
  assign head_end_line = head_control[29:23];
  assign head_dropped = head_control[34:30];

  // Credits
  reg [4:0] credit_wait;
  reg [3:0] credits_owed;

  // The first credit is sent in the cycle before it reaches the pin, because rx_credit is a
  // flop, so the wait ends one count early and rx_credit rises CREDIT_DELAY cycles after release.
  // The flit in I0 stops the credits as well as the overrun flop, so that rx_credit is low from
  // the edge after the one that took the overrun flit.
  wire credits_enabled = credit_wait == CREDIT_DELAY - 1;
  wire send_credit = credits_enabled & (credits_owed != 4'd0) & ~overrun & ~overrun_flit;

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_wait <= 5'd0;
      credits_owed <= 4'd8;
      rx_credit <= 1'b0;
    end else begin
      if (!credits_enabled)
        credit_wait <= credit_wait + 5'd1;
      credits_owed <= credits_owed + {3'd0, pop} - {3'd0, send_credit};
      rx_credit <= send_credit;
    end
  end

endmodule
