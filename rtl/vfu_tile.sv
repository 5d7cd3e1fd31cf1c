module vfu_tile
  import vfu_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     op_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // coefficient and load fields are read by the top alone
  input  logic [OP_WIDTH-1:0]      op_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [SAMPLE_WIDTH-1:0]  coef_data,

  input  logic                     smp_valid,
  input  logic [ENTRY_WIDTH-1:0]   smp_entry,
  input  logic [VECTOR_WIDTH-1:0]  smp_data,

  output logic                     res_valid,
  output logic [VECTOR_WIDTH-1:0]  res_data,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out
);

  logic                     present_valid;
  logic                     read_valid;
  logic [ENTRIES-1:0]       read_select_a;
  logic [ENTRIES-1:0]       read_select_b;
  logic [LANES:0]           offset_select;
  logic                     partial_valid;
  logic                     final_valid;
  logic [1:0]               bank_write;
  logic [1:0]               bank_hold;
  logic                     shift_valid;
  logic                     shift_bank;
  logic [SHIFT_BITS-1:0]    shift_amount;
  logic                     round_valid;
  logic [ENTRIES-1:0]       writeback_select;
  logic                     move_valid;
  logic [ENTRIES-1:0]       move_select;
  logic                     move_result_valid;

  logic [VECTOR_WIDTH-1:0]  read_data_a;
  logic [VECTOR_WIDTH-1:0]  read_data_b;
  logic [VECTOR_WIDTH-1:0]  read_data_c;
  logic [VECTOR_WIDTH-1:0]  window;
  logic [LANES-1:0]         digit_one;
  logic [LANES-1:0]         digit_two;
  logic [LANES-1:0]         digit_negative;
  logic [VECTOR_WIDTH-1:0]  converted;

  logic                     move_clock;
  logic [VECTOR_WIDTH-1:0]  move_data;
  logic                     result_clock;
  logic                     result_enable;
  logic                     next_valid;
  logic [VECTOR_WIDTH-1:0]  next_data;

  assign scan_out = '0;

  vfu_sequencer #(
    .ENTRIES (ENTRIES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .op_valid          (op_valid),
    .op_data           (op_data),
    .present_valid     (present_valid),
    .read_valid        (read_valid),
    .read_select_a     (read_select_a),
    .read_select_b     (read_select_b),
    .offset_select     (offset_select),
    .partial_valid     (partial_valid),
    .final_valid       (final_valid),
    .bank_write        (bank_write),
    .bank_hold         (bank_hold),
    .shift_valid       (shift_valid),
    .shift_bank        (shift_bank),
    .shift_amount      (shift_amount),
    .round_valid       (round_valid),
    .writeback_select  (writeback_select),
    .move_valid        (move_valid),
    .move_select       (move_select),
    .move_result_valid (move_result_valid)
  );

  vfu_register_file #(
    .ENTRIES (ENTRIES)
  ) u_register_file (
    .clk              (clk),
    .scan_en          (scan_en),
    .load_valid       (smp_valid),
    .load_entry       (smp_entry),
    .load_data        (smp_data),
    .writeback_select (writeback_select),
    .writeback_data   (res_data),
    .read_select_a    (read_select_a),
    .read_select_b    (read_select_b),
    .read_select_c    (move_select),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .read_data_c      (read_data_c)
  );

  vfu_window u_window (
    .entry_a       (read_data_a),
    .entry_b       (read_data_b),
    .offset_select (offset_select),
    .window        (window)
  );

  vfu_booth_encoder u_booth_encoder (
    .clk            (clk),
    .scan_en        (scan_en),
    .capture_enable (present_valid),
    .encode_enable  (read_valid),
    .coefficient    (coef_data),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .digit_negative (digit_negative)
  );

  // lanes, north to south
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2*SAMPLE_WIDTH-1:0]     product;
    logic [ACCUMULATOR_WIDTH-1:0]  drained;

    vfu_multiplier u_multiplier (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_enable (read_valid),
      .partial_enable (partial_valid),
      .final_enable   (final_valid),
      .window_sample  (window[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
      .digit_one      (digit_one),
      .digit_two      (digit_two),
      .digit_negative (digit_negative),
      .product        (product)
    );

    vfu_accumulator u_accumulator (
      .clk        (clk),
      .scan_en    (scan_en),
      .bank_write (bank_write),
      .bank_hold  (bank_hold),
      .product    (product),
      .drain_bank (shift_bank),
      .drained    (drained)
    );

    vfu_convert u_convert (
      .clk          (clk),
      .scan_en      (scan_en),
      .shift_enable (shift_valid),
      .shift_amount (shift_amount),
      .value        (drained),
      .result       (converted[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH])
    );
  end

  // move data, read in tile cycle 2
  vfu_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move_valid),
    .test_enable (scan_en),
    .gated_clock (move_clock)
  );

  always_ff @(posedge move_clock) begin
    move_data <= read_data_c;
  end

  // result register; data is 0 whenever valid is low, because the top ors the tiles
  assign next_valid = rst_n & (round_valid | move_result_valid);
  assign next_data = ({VECTOR_WIDTH{rst_n & round_valid}} & converted)
                   | ({VECTOR_WIDTH{rst_n & move_result_valid}} & move_data);
  assign result_enable = next_valid | res_valid | ~rst_n;

  vfu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge clk) begin
    res_valid <= next_valid;
  end

  always_ff @(posedge result_clock) begin
    res_data <= next_data;
  end

endmodule
