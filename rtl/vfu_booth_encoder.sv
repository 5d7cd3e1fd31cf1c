module vfu_booth_encoder
  import vfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     capture_enable,
  input  logic                     encode_enable,
  input  logic [SAMPLE_WIDTH-1:0]  coefficient,
  output logic [LANES-1:0]         digit_one,
  output logic [LANES-1:0]         digit_two,
  output logic [LANES-1:0]         digit_negative
);

  logic                    capture_clock;
  logic                    encode_clock;
  logic [SAMPLE_WIDTH-1:0] held;
  logic [SAMPLE_WIDTH:0]   padded;
  logic [LANES-1:0]        next_one;
  logic [LANES-1:0]        next_two;
  logic [LANES-1:0]        next_negative;

  // coefficient register
  vfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    held <= coefficient;
  end

  // radix-4 digits, shared by all lanes
  assign padded = {held, 1'b0};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      next_one[i] = padded[2*i+1] ^ padded[2*i];
      next_two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                  | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
      next_negative[i] = padded[2*i+2];
    end
  end

  vfu_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (encode_enable),
    .test_enable (scan_en),
    .gated_clock (encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    digit_one <= next_one;
    digit_two <= next_two;
    digit_negative <= next_negative;
  end

endmodule
