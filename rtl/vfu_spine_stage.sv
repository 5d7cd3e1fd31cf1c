module vfu_spine_stage
  import vfu_pkg::*;
  import vfu_top_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         reset_in_n,
  output logic                         reset_out_n,

  input  logic                         op_enable,
  input  logic                         op_valid_in,
  input  logic [OP_WIDTH-1:0]          op_data_in,
  output logic                         op_valid_out,
  output logic [OP_WIDTH-1:0]          op_data_out,

  input  logic                         coef_valid_in,
  /* verilator lint_off UNUSEDSIGNAL */
  // slices of the tiles north of this one are not carried
  input  logic [VECTOR_WIDTH-1:0]      coef_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         coef_valid_out,
  output logic [VECTOR_WIDTH-1:0]      coef_out,

  input  logic                         beat_valid_in,
  input  logic [TAG_BITS-1:0]          beat_tile_in,
  input  logic [ENTRY_WIDTH-1:0]       beat_entry_in,
  input  logic [VECTOR_WIDTH-1:0]      beat_data_in,
  output logic                         beat_valid_out,
  output logic [TAG_BITS-1:0]          beat_tile_out,
  output logic [ENTRY_WIDTH-1:0]       beat_entry_out,
  output logic [VECTOR_WIDTH-1:0]      beat_data_out,

  output logic [SAMPLE_WIDTH-1:0]      tile_coef_data,
  output logic                         tile_smp_valid
);

  localparam logic [TAG_BITS-1:0] THIS_TILE = TAG_BITS'(INDEX);

  // the core reset travels beside the op, one stage per tile
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // valid bits
  logic beat_here;
  logic beat_beyond;

  assign beat_here = beat_valid_in & (beat_tile_in == THIS_TILE);

  if (INDEX < TILES - 1) begin : g_passing
    assign beat_beyond = beat_valid_in & (beat_tile_in > THIS_TILE);
  end else begin : g_last
    assign beat_beyond = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      op_valid_out <= 1'b0;
      coef_valid_out <= 1'b0;
      tile_smp_valid <= 1'b0;
      beat_valid_out <= 1'b0;
    end else begin
      op_valid_out <= op_valid_in;
      coef_valid_out <= coef_valid_in;
      tile_smp_valid <= beat_here;
      beat_valid_out <= beat_beyond;
    end
  end

  // op
  logic op_clock;

  vfu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_enable),
    .test_enable (scan_en),
    .gated_clock (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_data_out <= op_data_in;
  end

  // coefficient slices of this tile and the tiles south of it
  logic coef_clock;

  vfu_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_valid_in),
    .test_enable (scan_en),
    .gated_clock (coef_clock)
  );

  for (genvar slice = 0; slice < TILES; slice++) begin : g_slice
    if (slice >= INDEX) begin : g_carried
      always_ff @(posedge coef_clock) begin
        coef_out[slice*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= coef_in[slice*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end
    end else begin : g_dropped
      assign coef_out[slice*SAMPLE_WIDTH +: SAMPLE_WIDTH] = '0;
    end
  end

  assign tile_coef_data = coef_out[INDEX*SAMPLE_WIDTH +: SAMPLE_WIDTH];

  // load beat for this tile or a tile south of it
  logic beat_clock;

  vfu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_here | beat_beyond),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_tile_out <= beat_tile_in;
    beat_entry_out <= beat_entry_in;
    beat_data_out <= beat_data_in;
  end

endmodule
