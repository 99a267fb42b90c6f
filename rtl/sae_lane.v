// One FP32 element of the staging read-modify-write pipeline. The lane takes the element of
// an update with its line's old value (read data, a forwarded result or +0) and produces the
// sum, the element itself for a store, or the old value where the update has no element.
// The add takes three stages (align, add and count, normalize and round), and W, P1 and P2 hold
// each result for the updates to the same line that issue before the write can be read back.
module sae_lane (
  input         clk,
  input         scan_en,
  input         r_valid,
  input  [31:0] r_data,
  input         m_valid,
  input         m_bank,
  input  [31:0] rdata0,
  input  [31:0] rdata1,
  input         a1_valid,
  input         a1_zero,
  input  [1:0]  a1_forward,
  input         a1_store,
  input         a1_mask,
  input         a2_valid,
  input         a3_valid,
  input         w_valid,
  input         p1_valid,
  output [31:0] w_result
);

  // Stage clock gates
  wire m_clock;
  wire a1_clock;
  wire a2_clock;
  wire a3_clock;
  wire w_clock;
  wire p1_clock;
  wire p2_clock;

  sae_icg u_m_gate (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gclk(m_clock)
  );

  sae_icg u_a1_gate (
    .clk(clk),
    .enable(m_valid),
    .test_enable(scan_en),
    .gclk(a1_clock)
  );

  sae_icg u_a2_gate (
    .clk(clk),
    .enable(a1_valid),
    .test_enable(scan_en),
    .gclk(a2_clock)
  );

  sae_icg u_a3_gate (
    .clk(clk),
    .enable(a2_valid),
    .test_enable(scan_en),
    .gclk(a3_clock)
  );

  sae_icg u_w_gate (
    .clk(clk),
    .enable(a3_valid),
    .test_enable(scan_en),
    .gclk(w_clock)
  );

  sae_icg u_p1_gate (
    .clk(clk),
    .enable(w_valid),
    .test_enable(scan_en),
    .gclk(p1_clock)
  );

  sae_icg u_p2_gate (
    .clk(clk),
    .enable(p1_valid),
    .test_enable(scan_en),
    .gclk(p2_clock)
  );

  // M stage
  reg [31:0] m_element;

  always @(posedge m_clock)
    m_element <= r_data;

  // A1 stage registers
  reg [31:0] a1_element;
  reg [31:0] a1_read_data;

  always @(posedge a1_clock) begin
    a1_element <= m_element;
    a1_read_data <= m_bank ? rdata1 : rdata0;
  end

  // Result registers for write-back and forwarding
  reg [31:0] w_register;
  reg [31:0] p1_register;
  reg [31:0] p2_register;

  assign w_result = w_register;

  // Operand select
  reg [31:0] a1_forwarded;

  always @* begin
    case (a1_forward)
      2'd0: a1_forwarded = a1_read_data;
      2'd1: a1_forwarded = w_register;
      2'd2: a1_forwarded = p1_register;
      default: a1_forwarded = p2_register;
    endcase
  end

  wire [31:0] operand = a1_zero ? 32'd0 : a1_forwarded;

  // Operand and element classes
  wire        operand_sign = operand[31];
  wire [7:0]  operand_exponent = operand[30:23];
  wire [22:0] operand_fraction = operand[22:0];
  wire        element_sign = a1_element[31];
  wire [7:0]  element_exponent = a1_element[30:23];
  wire [22:0] element_fraction = a1_element[22:0];

  wire operand_normal = |operand_exponent;
  wire element_normal = |element_exponent;
  wire operand_exponent_max = &operand_exponent;
  wire element_exponent_max = &element_exponent;
  wire operand_nan = operand_exponent_max & |operand_fraction;
  wire element_nan = element_exponent_max & |element_fraction;
  wire operand_infinite = operand_exponent_max & ~|operand_fraction;
  wire element_infinite = element_exponent_max & ~|element_fraction;

  // Subnormal inputs enter the add as zeros of the same sign.
  wire [23:0] operand_significand = {operand_normal, operand_fraction & {23{operand_normal}}};
  wire [23:0] element_significand = {element_normal, element_fraction & {23{element_normal}}};

  // Results that bypass the add
  wire        subtract = operand_sign ^ element_sign;
  wire        pass = ~a1_mask | a1_store;
  wire        nan_result = operand_nan | element_nan | (operand_infinite & element_infinite & subtract);
  wire        infinite_result = operand_infinite | element_infinite;
  wire        infinite_sign = operand_infinite ? operand_sign : element_sign;
  wire        bypass = pass | nan_result | infinite_result;
  reg  [31:0] bypass_value;

  always @* begin
    if (~a1_mask)
      bypass_value = operand;
    else if (a1_store)
      bypass_value = a1_element;
    else if (nan_result)
      bypass_value = 32'h7FC0_0000;
    else
      bypass_value = {infinite_sign, 8'hFF, 23'd0};
  end

  // Exponent compare and swap
  wire        operand_larger = operand[30:0] >= a1_element[30:0];
  wire [8:0]  exponent_difference = {1'b0, operand_exponent} - {1'b0, element_exponent};
  wire [7:0]  exponent_difference_reversed = element_exponent - operand_exponent;
  wire [7:0]  alignment_distance = exponent_difference[8] ? exponent_difference_reversed : exponent_difference[7:0];
  wire        large_sign = operand_larger ? operand_sign : element_sign;
  wire [7:0]  large_exponent = operand_larger ? operand_exponent : element_exponent;
  wire [23:0] large_significand = operand_larger ? operand_significand : element_significand;
  wire [23:0] small_significand = operand_larger ? element_significand : operand_significand;

  // Alignment with guard, round and sticky
  // Distances of 32 and more are cut to 31, which already moves every bit into sticky.
  wire [4:0]  shift = |alignment_distance[7:5] ? 5'd31 : alignment_distance[4:0];
  wire [25:0] aligned_0 = {small_significand, 2'b00};
  wire [25:0] aligned_16 = shift[4] ? {16'd0, aligned_0[25:16]} : aligned_0;
  wire        sticky_16 = shift[4] & |aligned_0[15:0];
  wire [25:0] aligned_8 = shift[3] ? {8'd0, aligned_16[25:8]} : aligned_16;
  wire        sticky_8 = shift[3] & |aligned_16[7:0];
  wire [25:0] aligned_4 = shift[2] ? {4'd0, aligned_8[25:4]} : aligned_8;
  wire        sticky_4 = shift[2] & |aligned_8[3:0];
  wire [25:0] aligned_2 = shift[1] ? {2'd0, aligned_4[25:2]} : aligned_4;
  wire        sticky_2 = shift[1] & |aligned_4[1:0];
  wire [25:0] aligned_1 = shift[0] ? {1'd0, aligned_2[25:1]} : aligned_2;
  wire        sticky_1 = shift[0] & aligned_2[0];
  wire        sticky = sticky_16 | sticky_8 | sticky_4 | sticky_2 | sticky_1;

  // A2 stage registers
  // A bypassed value travels as the large operand with a zero small operand, so the adder
  // hands its fraction bits through unchanged.
  reg        a2_bypass;
  reg        a2_subtract;
  reg        a2_sign;
  reg [7:0]  a2_exponent;
  reg [23:0] a2_large;
  reg [26:0] a2_small;

  always @(posedge a2_clock) begin
    a2_bypass <= bypass;
    a2_subtract <= subtract & ~bypass;
    a2_sign <= bypass ? bypass_value[31] : large_sign;
    a2_exponent <= bypass ? bypass_value[30:23] : large_exponent;
    a2_large <= bypass ? {1'b1, bypass_value[22:0]} : large_significand;
    a2_small <= bypass ? 27'd0 : {aligned_1, sticky};
  end

  // Significand add
  // The large operand is never below the small one, so a difference is never negative.
  wire [27:0] large_extended = {1'b0, a2_large, 3'b000};
  wire [27:0] small_extended = {1'b0, a2_small};
  wire [27:0] sum = a2_subtract ? large_extended - small_extended : large_extended + small_extended;

  // Leading-zero count
  // The marker bit below the sum makes a zero sum count 28.
  wire [31:0] count_input = {sum, 4'b1000};
  wire [15:0] found_2;
  wire [15:0] zeros_2;
  wire [7:0]  found_4;
  wire [15:0] zeros_4;
  wire [3:0]  found_8;
  wire [11:0] zeros_8;
  wire        found_16;
  wire [7:0]  zeros_16;
  wire [4:0]  leading_zeros;

  genvar group;

  generate
    for (group = 0; group < 16; group = group + 1) begin : count_2
      assign found_2[group] = count_input[2*group+1] | count_input[2*group];
      assign zeros_2[group] = ~count_input[2*group+1];
    end

    for (group = 0; group < 8; group = group + 1) begin : count_4
      assign found_4[group] = found_2[2*group+1] | found_2[2*group];
      assign zeros_4[2*group+1:2*group] = found_2[2*group+1] ? {1'b0, zeros_2[2*group+1]} : {1'b1, zeros_2[2*group]};
    end

    for (group = 0; group < 4; group = group + 1) begin : count_8
      assign found_8[group] = found_4[2*group+1] | found_4[2*group];
      assign zeros_8[3*group+2:3*group] = found_4[2*group+1] ? {1'b0, zeros_4[4*group+3:4*group+2]} : {1'b1, zeros_4[4*group+1:4*group]};
    end

    for (group = 0; group < 2; group = group + 1) begin : count_16
      assign zeros_16[4*group+3:4*group] = found_8[2*group+1] ? {1'b0, zeros_8[6*group+5:6*group+3]} : {1'b1, zeros_8[6*group+2:6*group]};
    end
  endgenerate

  assign found_16 = found_8[3] | found_8[2];
  assign leading_zeros = found_16 ? {1'b0, zeros_16[7:4]} : {1'b1, zeros_16[3:0]};

  // A3 stage registers
  reg        a3_bypass;
  reg        a3_subtract;
  reg        a3_sign;
  reg [7:0]  a3_exponent;
  reg [26:0] a3_sum;
  reg [4:0]  a3_zeros;

  always @(posedge a3_clock) begin
    a3_bypass <= a2_bypass;
    a3_subtract <= a2_subtract;
    a3_sign <= a2_sign;
    a3_exponent <= a2_exponent;
    a3_sum <= sum[26:0];
    a3_zeros <= leading_zeros;
  end

  // Normalize
  // The count runs over the carry bit too, so one left shift covers the carry and the
  // cancellation cases, and the carry bit itself need not be kept.
  wire [26:0] normalized = a3_sum << a3_zeros;
  wire [7:0]  result_exponent = a3_exponent + 8'd1 - {3'b000, a3_zeros};
  wire        zero_sum = a3_zeros[4] & a3_zeros[3] & a3_zeros[2];
  wire        tiny = {3'b000, a3_zeros} > a3_exponent;

  // Round to nearest even
  // Rounding adds into the exponent and fraction together, so a carry out of the fraction
  // raises the exponent and can reach infinity on its own.
  wire        guard = normalized[3];
  wire        round_sticky = |normalized[2:0];
  wire        round_up = guard & (normalized[4] | round_sticky);
  wire [31:0] rounded = {1'b0, result_exponent, normalized[26:4]} + {31'd0, round_up};
  wire        overflow = rounded[31] | &rounded[30:23];

  // Result select
  reg [31:0] a3_result;

  always @* begin
    if (a3_bypass)
      a3_result = {a3_sign, a3_exponent, a3_sum[25:3]};
    else if (zero_sum)
      a3_result = {a3_sign & ~a3_subtract, 31'd0};
    else if (tiny)
      a3_result = {a3_sign, 31'd0};
    else if (overflow)
      a3_result = {a3_sign, 8'hFF, 23'd0};
    else
      a3_result = {a3_sign, rounded[30:0]};
  end

  // W, P1 and P2
  always @(posedge w_clock)
    w_register <= a3_result;

  always @(posedge p1_clock)
    p1_register <= w_register;

  always @(posedge p2_clock)
    p2_register <= p1_register;

endmodule
