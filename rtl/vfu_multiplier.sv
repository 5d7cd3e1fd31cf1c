module vfu_multiplier
  import vfu_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       operand_enable,
  input  logic                       partial_enable,
  input  logic                       final_enable,
  input  logic [SAMPLE_WIDTH-1:0]    window_sample,
  input  logic [LANES-1:0]           digit_one,
  input  logic [LANES-1:0]           digit_two,
  input  logic [LANES-1:0]           digit_negative,
  output logic [2*SAMPLE_WIDTH-1:0]  product
);

  localparam int WIDTH = 2 * SAMPLE_WIDTH;
  localparam int LOW_BITS = 6;

  // sign extension of the eight rows folded into one constant
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 32'hAAAB_0000;

  logic                    operand_clock;
  logic                    partial_clock;
  logic                    final_clock;
  logic [SAMPLE_WIDTH-1:0] sample;
  logic [WIDTH-1:0]        rows [LANES+1];
  logic [WIDTH-1:0]        level_one_sum [3];
  logic [WIDTH-1:1]        level_one_carry [3];
  logic [WIDTH-1:0]        level_two_sum [2];
  logic [WIDTH-1:1]        level_two_carry [2];
  logic [WIDTH-1:0]        level_three_sum;
  logic [WIDTH-1:1]        level_three_carry;
  logic [WIDTH-1:0]        level_four_sum;
  logic [WIDTH-1:1]        level_four_carry;
  logic [LOW_BITS:0]       low_sum;
  logic [LOW_BITS-1:0]     low_product;
  logic                    low_carry;
  logic [WIDTH-1:LOW_BITS] partial_sum;
  logic [WIDTH-1:LOW_BITS] partial_carry;

  // full adders across the row; the carry row starts at bit 1
  function automatic logic [2*WIDTH-2:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:1] carry;
    sum = a ^ b ^ c;
    carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {carry, sum};
  endfunction

  // operand register
  vfu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    sample <= window_sample;
  end

  // partial products
  always_comb begin
    logic [SAMPLE_WIDTH:0] magnitude;
    logic [SAMPLE_WIDTH:0] term;
    for (int i = 0; i < LANES; i++) begin
      magnitude = ({SAMPLE_WIDTH+1{digit_one[i]}} & {sample[SAMPLE_WIDTH-1], sample})
                | ({SAMPLE_WIDTH+1{digit_two[i]}} & {sample, 1'b0});
      term = magnitude ^ {SAMPLE_WIDTH+1{digit_negative[i]}};
      rows[i] = WIDTH'({~term[SAMPLE_WIDTH], term[SAMPLE_WIDTH-1:0]}) << (2 * i);
    end
    rows[LANES] = SIGN_CONSTANT;
    for (int i = 0; i < LANES; i++) begin
      rows[LANES][2*i] = digit_negative[i];
    end
  end

  // carry-save tree, nine rows to two
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {level_one_carry[i], level_one_sum[i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    {level_two_carry[0], level_two_sum[0]} = compress(level_one_sum[0], {level_one_carry[0], 1'b0}, level_one_sum[1]);
    {level_two_carry[1], level_two_sum[1]} = compress({level_one_carry[1], 1'b0}, level_one_sum[2], {level_one_carry[2], 1'b0});
    {level_three_carry, level_three_sum} = compress(level_two_sum[0], {level_two_carry[0], 1'b0}, level_two_sum[1]);
    {level_four_carry, level_four_sum} = compress(level_three_sum, {level_three_carry, 1'b0}, {level_two_carry[1], 1'b0});
  end

  // low columns hold few bits, so they are added in this stage
  assign low_sum = (LOW_BITS+1)'(level_four_sum[LOW_BITS-1:0]) + (LOW_BITS+1)'({level_four_carry[LOW_BITS-1:1], 1'b0});

  vfu_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    low_product <= low_sum[LOW_BITS-1:0];
    low_carry <= low_sum[LOW_BITS];
    partial_sum <= level_four_sum[WIDTH-1:LOW_BITS];
    partial_carry <= level_four_carry[WIDTH-1:LOW_BITS];
  end

  // final adder
  vfu_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clock (final_clock)
  );

  always_ff @(posedge final_clock) begin
    product[WIDTH-1:LOW_BITS] <= partial_sum + partial_carry + (WIDTH-LOW_BITS)'(low_carry);
    product[LOW_BITS-1:0] <= low_product;
  end

endmodule
