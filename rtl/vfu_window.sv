module vfu_window
  import vfu_pkg::*;
(
  input  logic [VECTOR_WIDTH-1:0]  entry_a,
  input  logic [VECTOR_WIDTH-1:0]  entry_b,
  input  logic [LANES:0]           offset_select,
  output logic [VECTOR_WIDTH-1:0]  window
);

  // elements 0 to 7 from entry a, 8 to 15 from entry b
  logic [2*VECTOR_WIDTH-1:0] joined;

  assign joined = {entry_b, entry_a};

  always_comb begin
    window = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset <= LANES; offset++) begin
        window[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH] = window[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH]
          | (joined[(lane+offset)*SAMPLE_WIDTH +: SAMPLE_WIDTH] & {SAMPLE_WIDTH{offset_select[offset]}});
      end
    end
  end

endmodule
