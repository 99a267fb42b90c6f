`timescale 1ns/1ps

// Reference model of the scatter-add engine, written from the specification
package sae_model;

  localparam int LINES = 128;
  localparam int LANES = 16;
  localparam int LAST_POSITION = 2047;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam logic [1:0] OP_FP32_ADD = 2'd0;
  localparam logic [1:0] OP_BF16_ADD = 2'd1;
  localparam logic [1:0] OP_FP32_STORE = 2'd2;
  localparam logic [1:0] OP_BF16_STORE = 2'd3;

  // Bench status
  longint unsigned cycle = 0;
  int unsigned failures = 0;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $fatal(1);
  endfunction

  function automatic void bench_check(bit condition, string reason);
    if (!condition)
      bench_fail(reason);
  endfunction

  // FP32 add
  //
  // Integer arithmetic only. The smaller operand is aligned into a 64-bit word with 32 bits
  // below its significand, and every bit shifted out past bit 0 is ORed into bit 0. Rounding
  // happens at least 8 bits above bit 0, so the sticky bit can never turn an exact sum into a
  // tie or move it across a rounding boundary.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic a_sign, b_sign, big_sign, small_sign;
    logic [7:0] a_exponent, b_exponent;
    logic [22:0] a_fraction, b_fraction;
    logic [63:0] big_word, small_word, sum, rest, half;
    logic [24:0] kept;
    int big_exponent, small_exponent, shift, lead, exponent, dropped;
    bit a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;

    a_sign = a[31];
    a_exponent = a[30:23];
    a_fraction = a[22:0];
    b_sign = b[31];
    b_exponent = b[30:23];
    b_fraction = b[22:0];
    a_nan = a_exponent == 8'hFF && a_fraction != 0;
    b_nan = b_exponent == 8'hFF && b_fraction != 0;
    a_inf = a_exponent == 8'hFF && a_fraction == 0;
    b_inf = b_exponent == 8'hFF && b_fraction == 0;
    a_zero = a_exponent == 0;
    b_zero = b_exponent == 0;

    // Specials, zeros and flushed subnormals
    if (a_nan || b_nan)
      return CANONICAL_NAN;
    if (a_inf && b_inf)
      return a_sign == b_sign ? a : CANONICAL_NAN;
    if (a_inf)
      return a;
    if (b_inf)
      return b;
    if (a_zero && b_zero)
      return {a_sign & b_sign, 31'b0};
    if (a_zero)
      return b;
    if (b_zero)
      return a;

    // Order by magnitude
    if (a[30:0] >= b[30:0]) begin
      big_sign = a_sign;
      big_exponent = int'(a_exponent);
      big_word = {8'b0, 1'b1, a_fraction, 32'b0};
      small_sign = b_sign;
      small_exponent = int'(b_exponent);
      small_word = {8'b0, 1'b1, b_fraction, 32'b0};
    end else begin
      big_sign = b_sign;
      big_exponent = int'(b_exponent);
      big_word = {8'b0, 1'b1, b_fraction, 32'b0};
      small_sign = a_sign;
      small_exponent = int'(a_exponent);
      small_word = {8'b0, 1'b1, a_fraction, 32'b0};
    end

    // Align
    shift = big_exponent - small_exponent;
    if (shift > 56)
      small_word = 64'd1;
    else if (shift > 0)
      small_word = (small_word >> shift) | 64'((small_word & ((64'd1 << shift) - 64'd1)) != 0);

    // Add or subtract
    if (big_sign == small_sign)
      sum = big_word + small_word;
    else
      sum = big_word - small_word;
    if (sum == 0)
      return 32'h0000_0000;

    // Normalize, flush tiny sums
    lead = 63;
    while (!sum[lead])
      lead--;
    exponent = big_exponent + lead - 55;
    if (exponent <= 0)
      return {big_sign, 31'b0};

    // Round to nearest even
    dropped = lead - 23;
    kept = 25'(sum >> dropped);
    rest = sum & ((64'd1 << dropped) - 64'd1);
    half = 64'd1 << (dropped - 1);
    if (rest > half || (rest == half && kept[0]))
      kept++;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {big_sign, 8'hFF, 23'b0};
    return {big_sign, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] bf16_widen(logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  // One flit as the sender puts it on the link
  class sae_flit;
    logic [511:0] data;
    logic [1:0] op;
    logic [4:0] row;
    logic [5:0] col;
    logic [2:0] stride_log;
    logic [5:0] seq;
    logic bank;
    // sequence number before the 6-bit wrap
    int number;
    // idle cycles the sender inserts before this flit
    int idle_before;
    // sent without a credit, into a full FIFO or a halted ingress, so the engine drops it
    bit overrun;
    // updates the engine discards after a flush
    bit discarded;

    function new();
      data = '0;
      op = OP_FP32_ADD;
      row = 0;
      col = 0;
      stride_log = 0;
      seq = 0;
      bank = 0;
      number = 0;
      idle_before = 0;
      overrun = 0;
      discarded = 0;
    endfunction

    function int elements();
      return op[0] ? 32 : 16;
    endfunction

    function logic [31:0] element(int index);
      if (op[0])
        return bf16_widen(data[16*index +: 16]);
      return data[32*index +: 32];
    endfunction

    function int position(int index);
      return int'(row) * 64 + int'(col) + index * (1 << stride_log);
    endfunction

    function int dropped_elements();
      int count = 0;
      for (int index = 0; index < elements(); index++)
        if (position(index) > LAST_POSITION)
          count++;
      return count;
    endfunction

    // Lines touched, in increasing order
    function void touched_lines(ref int lines[$]);
      bit touched[LINES];
      for (int line = 0; line < LINES; line++)
        touched[line] = 0;
      for (int index = 0; index < elements(); index++)
        if (position(index) <= LAST_POSITION)
          touched[position(index) >> 4] = 1;
      lines.delete();
      for (int line = 0; line < LINES; line++)
        if (touched[line])
          lines.push_back(line);
    endfunction

    function string describe();
      return $sformatf("op %0d row %0d col %0d stride %0d seq %0d bank %0d",
                       op, row, col, 1 << stride_log, seq, bank);
    endfunction
  endclass

  // One epoch of one bank: the values that its drain must show and its completion record
  class sae_epoch;
    bit bank;
    int number;
    int flits;
    int dropped;
    int discarded;
    bit flushed;
    // a broken sender rule leaves these lines, and the flush fields, undefined
    bit undefined[LINES];
    bit flush_undefined;
    logic [31:0] value[LINES][LANES];
    int next_seq[LINES];
    sae_flit sent[$];

    function new(bit bank, int number);
      this.bank = bank;
      this.number = number;
      flits = 0;
      dropped = 0;
      discarded = 0;
      flushed = 0;
      flush_undefined = 0;
      for (int line = 0; line < LINES; line++) begin
        undefined[line] = 0;
        next_seq[line] = 0;
        for (int lane = 0; lane < LANES; lane++)
          value[line][lane] = 32'h0000_0000;
      end
    endfunction

    // Every line that one flit touches must have the same next number
    function bit numbering_allows(sae_flit flit);
      int lines[$];
      flit.touched_lines(lines);
      foreach (lines[index])
        if (next_seq[lines[index]] != next_seq[lines[0]])
          return 0;
      return 1;
    endfunction

    // Number the flit as the next update of its lines and count it in this epoch
    function void number_flit(sae_flit flit);
      int lines[$];
      flit.touched_lines(lines);
      flit.bank = bank;
      flit.seq = 6'(next_seq[lines[0]]);
      flit.number = next_seq[lines[0]];
      foreach (lines[index])
        next_seq[lines[index]]++;
      flits++;
      dropped += flit.dropped_elements();
      sent.push_back(flit);
    endfunction

    // Apply the flit's line updates to the staging values, leaving out one line if asked
    function void apply(sae_flit flit, int skipped_line = -1);
      int position;
      int line;
      int lane;
      logic [31:0] element;
      if (flit.discarded) begin
        int lines[$];
        flit.touched_lines(lines);
        discarded += lines.size();
        return;
      end
      for (int index = 0; index < flit.elements(); index++) begin
        position = flit.position(index);
        if (position > LAST_POSITION)
          continue;
        line = position >> 4;
        lane = position & 15;
        if (line == skipped_line)
          continue;
        element = flit.element(index);
        if (flit.op[1])
          value[line][lane] = element;
        else
          value[line][lane] = fp32_add(value[line][lane], element);
      end
    endfunction

    // Number, count and apply in one step, for updates applied in sequence order
    function void add_flit(sae_flit flit);
      number_flit(flit);
      apply(flit);
    endfunction

    function logic [511:0] line_data(int line);
      logic [511:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[32*lane +: 32] = value[line][lane];
      return data;
    endfunction

    // Bits of the record that the model knows
    function logic [63:0] record_mask();
      return flush_undefined ? 64'hFFFD_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function logic [63:0] record(int serial);
      logic [15:0] dropped_field;
      logic [15:0] discarded_field;
      dropped_field = dropped > 16'hFFFF ? 16'hFFFF : 16'(dropped);
      discarded_field = discarded > 16'hFFFF ? 16'hFFFF : 16'(discarded);
      return {14'(serial), flushed, bank, discarded_field, dropped_field, 16'(flits)};
    endfunction
  endclass

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_FLITS = 8'h08;
  localparam logic [7:0] REG_DRAIN_BASE_LO = 8'h0C;
  localparam logic [7:0] REG_DRAIN_BASE_HI = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_DROPPED = 8'h18;
  localparam logic [7:0] REG_EPOCHS = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h5AE1_0010;
  localparam logic [31:0] CTRL_FLUSH = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  localparam int STATUS_STUCK = 16;
  localparam int STATUS_OVERRUN = 17;
  localparam int STATUS_RANGE_ERROR = 18;
  localparam int STATUS_FLUSHED = 19;

  localparam logic [1:0] BANK_ACCUM = 2'd0;
  localparam logic [1:0] BANK_CLOSING = 2'd1;
  localparam logic [1:0] BANK_DRAINING = 2'd2;

  function automatic logic [31:0] status_word(logic [1:0] bank0, logic [1:0] bank1, int parked,
                                              bit stuck, bit overrun, bit range_error,
                                              bit flushed);
    logic [31:0] word;
    word = '0;
    word[1:0] = bank0;
    word[3:2] = bank1;
    word[10:4] = 7'(parked);
    word[STATUS_STUCK] = stuck;
    word[STATUS_OVERRUN] = overrun;
    word[STATUS_RANGE_ERROR] = range_error;
    word[STATUS_FLUSHED] = flushed;
    return word;
  endfunction

  // The epoch of one bank that a FLUSH marks, counted among the bank's epochs whose record is
  // still due: 0 for the first, 1 for the one after it, and -1 for none. An accumulating bank
  // marks its open epoch, which comes after an epoch already drained whose record waits. A
  // draining bank marks the epoch after the one it drains. A bank that has closed and waits for
  // the drain port marks nothing, and its next epoch stays unmarked because its flits wait at the
  // FIFO head until that drain starts. A bank in CLOSING that still holds parked updates has
  // not closed, so its epoch is still open.
  function automatic int flush_target(logic [1:0] state, bit entries_parked, bit head_drained);
    case (state)
      BANK_DRAINING: return 1;
      BANK_CLOSING: return entries_parked ? int'(head_drained) : -1;
      default: return int'(head_drained);
    endcase
  endfunction

  // Register values that the core keeps, as the model sees them
  class sae_registers;
    logic [31:0] id;
    logic [15:0] flits;
    logic [39:14] drain_base;
    longint unsigned dropped;
    int unsigned epochs;
    // An overrun also halts the ingress, and only a core reset clears either
    bit overrun;
    bit range_error;
    bit flushed;

    function new();
      id = ID_VALUE;
      reset();
    endfunction

    function void reset();
      flits = 16'd128;
      drain_base = '0;
      dropped = 0;
      epochs = 0;
      overrun = 0;
      range_error = 0;
      flushed = 0;
    endfunction

    function logic [31:0] dropped_word();
      return dropped > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(dropped);
    endfunction

    // Value of a read where the outcome does not depend on traffic in flight
    function logic [31:0] idle_read(logic [7:0] address);
      case ({address[7:2], 2'b00})
        REG_ID: return id;
        REG_CTRL: return 32'h0;
        REG_FLITS: return {16'h0, flits};
        REG_DRAIN_BASE_LO: return {drain_base[31:14], 14'h0};
        REG_DRAIN_BASE_HI: return {24'h0, drain_base[39:32]};
        REG_STATUS: return status_word(BANK_ACCUM, BANK_ACCUM, 0, 0, overrun, range_error, flushed);
        REG_DROPPED: return dropped_word();
        REG_EPOCHS: return epochs;
        default: return 32'h0;
      endcase
    endfunction

    // Effect of a write on the model
    function void write(logic [7:0] address, logic [31:0] data);
      case ({address[7:2], 2'b00})
        REG_CTRL: begin
          if (data[1]) begin
            range_error = 0;
            flushed = 0;
          end
          if (data[0])
            flushed = 1;
        end
        REG_FLITS: flits = data[15:0] == 0 ? 16'd1 : data[15:0];
        REG_DRAIN_BASE_LO: drain_base[31:14] = data[31:14];
        REG_DRAIN_BASE_HI: drain_base[39:32] = data[7:0];
        default: ;
      endcase
    endfunction
  endclass

endpackage
