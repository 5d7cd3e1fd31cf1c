module vfu_collector
  import vfu_pkg::*;
  import vfu_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [TILES-1:0]                    tile_valid,
  input  logic [TILES-1:0][VECTOR_WIDTH-1:0]  tile_data,

  output logic                                beat_valid,
  output logic [TAG_BITS-1:0]                 beat_tag,
  output logic [VECTOR_WIDTH-1:0]             beat_data
);

  // the issue's result slot lets one tile drive in any cycle, and an idle tile drives 0
  logic                       any_valid;
  logic [TAG_BITS-1:0]        tag;
  logic [VECTOR_WIDTH-1:0]    merged;

  assign any_valid = |tile_valid;

  always_comb begin
    tag = '0;
    merged = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_valid[tile]) begin
        tag = TAG_BITS'(tile);
      end
      merged = merged | tile_data[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= any_valid;
    end
  end

  logic data_clock;

  vfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_tag <= tag;
    beat_data <= merged;
  end

endmodule
