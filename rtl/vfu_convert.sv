module vfu_convert
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          shift_enable,
  input  logic [4:0]                    shift_amount,
  input  logic [ACCUMULATOR_WIDTH-1:0]  value,
  output logic [SAMPLE_WIDTH-1:0]       result
);

  localparam logic [SAMPLE_WIDTH-1:0] MOST_POSITIVE = 16'h7FFF;
  localparam logic [SAMPLE_WIDTH-1:0] MOST_NEGATIVE = 16'h8000;

  logic                         shift_clock;
  logic [ACCUMULATOR_WIDTH:0]   shifted;
  logic                         next_fits;
  logic [SAMPLE_WIDTH-1:0]      low;
  logic                         round;
  logic                         fits;
  logic                         negative;
  logic                         overflow;

  // bit 0 of the shifted word is the rounding bit, value bit shift - 1
  assign shifted = $signed({value, 1'b0}) >>> shift_amount;
  assign next_fits = (&shifted[ACCUMULATOR_WIDTH:SAMPLE_WIDTH]) | ~(|shifted[ACCUMULATOR_WIDTH:SAMPLE_WIDTH]);

  vfu_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    low <= shifted[SAMPLE_WIDTH:1];
    round <= shifted[0];
    fits <= next_fits;
    negative <= shifted[ACCUMULATOR_WIDTH];
  end

  // round half up, then saturate
  assign overflow = round & (low == MOST_POSITIVE);

  always_comb begin
    if (fits & ~overflow) begin
      result = low + SAMPLE_WIDTH'(round);
    end else if (fits | ~negative) begin
      result = MOST_POSITIVE;
    end else begin
      result = MOST_NEGATIVE;
    end
  end

endmodule
