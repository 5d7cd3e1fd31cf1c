module vfu_issue
  import vfu_pkg::*;
  import vfu_top_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 pause,

  input  logic                                 head_valid,
  input  logic [OP_WIDTH-1:0]                  head_op,
  output logic                                 pop,

  input  logic                                 loadc_active,
  input  logic [TILES-1:0][FILL_BITS-1:0]      filled,
  input  logic                                 beat_taken,

  output logic                                 tile_issue,
  output logic                                 fir_issue,

  output logic [OP_WIDTH-1:0]                  issued_op,
  output logic                                 fir_issued,
  output logic                                 loads_issued,
  output logic                                 loadc_issued,
  output logic                                 swap_issued,
  output logic                                 error_issued
);

  localparam int LOAD_COUNT_BITS = 7;
  localparam int WRITEBACK_COUNT_BITS = 9;
  localparam int SLOT_BITS = 10;

  // slot is the first free collector cycle counted from now, less FIR_COLLECTOR_EXTRA + 1, so that a
  // FIR compares its taps field with it directly
  localparam logic signed [SLOT_BITS-1:0] SLOT_FLOOR = SLOT_BITS'(-(FIR_COLLECTOR_EXTRA + 1));
  localparam logic signed [SLOT_BITS-1:0] MOVE_LATEST = SLOT_BITS'(MOVE_COLLECTOR_OFFSET - FIR_COLLECTOR_EXTRA - 1);
  localparam int SLOT_AFTER_FIR = RESULT_SPACING - 1;
  localparam int SLOT_AFTER_MOVE = MOVE_COLLECTOR_OFFSET + RESULT_SPACING - 1 - (FIR_COLLECTOR_EXTRA + 1);

  // (to - from) mod ENTRIES, both below ENTRIES
  function automatic logic [ENTRY_WIDTH-1:0] distance(
    input logic [ENTRY_WIDTH-1:0] from,
    input logic [ENTRY_WIDTH-1:0] to
  );
    logic [ENTRY_WIDTH:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[ENTRY_WIDTH]) begin
      difference = difference + (ENTRY_WIDTH + 1)'(ENTRIES);
    end
    return difference[ENTRY_WIDTH-1:0];
  endfunction

  // op at the head
  logic                     is_fir;
  logic                     is_move;
  logic                     is_loadc;
  logic                     is_swap;
  logic                     downward;
  logic                     illegal;
  logic                     returns_results;
  logic                     has_loads;
  logic [ENTRIES-1:0]       read_mask;
  logic [ENTRIES-1:0]       load_mask;
  logic [ENTRIES-1:0]       writeback_mask;
  logic [1:0]               touches_half;
  logic [TAPS_BITS-1:0]     taps;
  logic [LCOUNT_BITS-1:0]   load_count;
  logic [LVEC_BITS-1:0]     load_vector;

  vfu_op_decode #(
    .ENTRIES (ENTRIES)
  ) u_head_decode (
    .op              (head_op),
    .is_fir          (is_fir),
    .is_move         (is_move),
    .is_loadc        (is_loadc),
    .is_swap         (is_swap),
    .downward        (downward),
    .illegal         (illegal),
    .returns_results (returns_results),
    .has_loads       (has_loads),
    .read_mask       (read_mask),
    .load_mask       (load_mask),
    .writeback_mask  (writeback_mask),
    .touches_half    (touches_half)
  );

  assign taps = head_op[TAPS_LSB +: TAPS_BITS];
  assign load_count = head_op[LCOUNT_LSB +: LCOUNT_BITS];
  assign load_vector = head_op[LVEC_LSB +: LVEC_BITS];

  // the op that issued in the last cycle: strobes set by the issue decision, and copies of the head
  // taken every cycle; the counters below take the op's effects from these, so that the issue
  // decision drives only a few registers and each hold reads them through a gate or two
  logic                     results_issued;
  logic [ENTRIES-1:0]       issued_load_mask;
  logic [ENTRIES-1:0]       issued_writeback_mask;
  logic [1:0]               issued_touches_half;
  logic [TAPS_BITS-1:0]     issued_taps;
  logic [LCOUNT_BITS-1:0]   issued_load_count;
  logic [LENTRY_BITS-1:0]   issued_load_entry;
  logic                     issued_downward;
  logic                     issued_fir_kind;

  always_ff @(posedge clk) begin
    issued_op <= head_op;
    issued_load_mask <= load_mask;
    issued_writeback_mask <= writeback_mask;
    issued_touches_half <= touches_half;
  end

  assign issued_taps = issued_op[TAPS_LSB +: TAPS_BITS];
  assign issued_load_count = issued_op[LCOUNT_LSB +: LCOUNT_BITS];
  assign issued_load_entry = issued_op[LENTRY_LSB +: LENTRY_BITS];
  assign issued_downward = issued_op[OPCODE_LSB +: OPCODE_BITS] == OPCODE_FIRD;
  assign issued_fir_kind = issued_op[OPCODE_LSB + 1 +: OPCODE_BITS - 1] == '0;

  // tile and coefficient reads: the next tile op may follow T cycles after a FIR
  logic tile_busy;

  vfu_countdown #(
    .WIDTH (TAPS_BITS)
  ) u_tile_countdown (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (fir_issued & (issued_taps != '0)),
    .value (issued_taps),
    .busy  (tile_busy)
  );

  // load slot: the next op with loads follows 8 cycles a load later
  logic load_slot_busy;

  vfu_countdown #(
    .WIDTH (LOAD_COUNT_BITS)
  ) u_load_slot_countdown (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (loads_issued),
    .value ({issued_load_count, 3'b000} - LOAD_COUNT_BITS'(1)),
    .busy  (load_slot_busy)
  );

  // halves of the store that loads still read, for swap
  logic [1:0] half_busy;

  for (genvar half = 0; half < 2; half++) begin : g_half
    vfu_countdown #(
      .WIDTH (LOAD_COUNT_BITS)
    ) u_half_countdown (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (loads_issued & issued_touches_half[half]),
      .value ({issued_load_count, 3'b000} + LOAD_COUNT_BITS'(LOAD_READ_EXTRA - 1)),
      .busy  (half_busy[half])
    );
  end

  // loads and write-backs in flight, per entry
  logic [ENTRIES-1:0] load_busy;
  logic [ENTRIES-1:0] writeback_busy;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam logic [ENTRY_WIDTH-1:0] THIS_ENTRY = ENTRY_WIDTH'(entry);
    logic [ENTRY_WIDTH-1:0] load_index;

    // load i of the issued op lands in its entry 16 + 8i cycles after the issue, in tile 7
    assign load_index = issued_downward ? distance(THIS_ENTRY, issued_load_entry) : distance(issued_load_entry, THIS_ENTRY);

    vfu_countdown #(
      .WIDTH (LOAD_COUNT_BITS)
    ) u_load_countdown (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (loads_issued & issued_load_mask[entry]),
      .value ({load_index, 3'b000} + LOAD_COUNT_BITS'(LOAD_LANDED_BASE - 1)),
      .busy  (load_busy[entry])
    );

    vfu_countdown #(
      .WIDTH (WRITEBACK_COUNT_BITS)
    ) u_writeback_countdown (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (results_issued & issued_writeback_mask[entry]),
      .value ({1'b0, issued_taps} + WRITEBACK_COUNT_BITS'(WRITEBACK_LANDED_EXTRA)),
      .busy  (writeback_busy[entry])
    );
  end

  // result slot
  logic signed [SLOT_BITS-1:0]  slot;
  logic signed [SLOT_BITS-1:0]  slot_now;

  assign slot_now = ~results_issued ? slot
                  : (issued_fir_kind ? SLOT_BITS'(issued_taps) + SLOT_BITS'(SLOT_AFTER_FIR) : SLOT_BITS'(SLOT_AFTER_MOVE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_FLOOR;
    end else begin
      slot <= (slot_now == SLOT_FLOOR) ? SLOT_FLOOR : slot_now - 1'b1;
    end
  end

  // result credit, returned one cycle after each beat leaves the port
  logic [CREDIT_BITS-1:0]  credit;
  logic [CREDIT_BITS-1:0]  credit_next;
  logic                    credit_eight;
  logic                    credit_sixteen;
  logic                    credit_ok;

  assign credit_next = credit + CREDIT_BITS'(beat_taken) - (results_issued ? CREDIT_BITS'(TILES) : '0);
  assign credit_ok = results_issued ? credit_sixteen : credit_eight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(RESULT_ENTRIES);
      credit_eight <= 1'b1;
      credit_sixteen <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_eight <= credit_next >= CREDIT_BITS'(TILES);
      credit_sixteen <= credit_next >= CREDIT_BITS'(2 * TILES);
    end
  end

  // window of the sample store
  logic window_half;
  logic window_half_now;

  assign window_half_now = window_half ^ swap_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_half <= 1'b0;
    end else begin
      window_half <= window_half_now;
    end
  end

  // sample vectors named by the loads, relative to the window start
  logic [LVEC_BITS-1:0]     relative_start;
  logic [LCOUNT_BITS-1:0]   count_minus_one;
  logic [LVEC_BITS:0]       upward_end;
  logic [LVEC_BITS:0]       downward_end;
  logic                     window_wraps;
  logic [LVEC_BITS-1:0]     last_needed;
  logic [TILES-1:0]         tile_missing;

  assign relative_start = {load_vector[LVEC_BITS-1] ^ window_half_now, load_vector[LVEC_BITS-2:0]};
  assign count_minus_one = load_count - 1'b1;
  assign upward_end = {1'b0, relative_start} + {3'b0, count_minus_one};
  assign downward_end = {1'b0, relative_start} - {3'b0, count_minus_one};
  assign window_wraps = downward ? downward_end[LVEC_BITS] : upward_end[LVEC_BITS];
  assign last_needed = window_wraps ? '1 : (downward ? relative_start : upward_end[LVEC_BITS-1:0]);

  // the fill counts take a swap one cycle after its issue, so in that cycle the op needs 32 more
  logic [FILL_BITS-1:0]     needed_count;

  assign needed_count = {{(FILL_BITS - LVEC_BITS){1'b0}}, last_needed} + (swap_issued ? FILL_BITS'(HALF_VECTORS) : '0);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_sample
    assign tile_missing[tile] = $signed(needed_count) >= $signed(filled[tile]);
  end

  // holds
  logic hold_entries;
  logic hold_credit;
  logic hold_slot;
  logic hold_tile;
  logic hold_load_slot;
  logic hold_sample;
  logic hold_coefficients;
  logic hold_swap;
  logic hold;
  logic issue;

  assign hold_entries = |(read_mask & (load_busy | writeback_busy))
                      | |(load_mask & writeback_busy)
                      | |(writeback_mask & load_busy);
  assign hold_credit = returns_results & ~credit_ok;
  assign hold_slot = returns_results & (is_fir ? ($signed({2'b0, taps}) < slot_now) : (slot_now > MOVE_LATEST));
  assign hold_tile = ~illegal & (is_fir | is_move) & tile_busy;
  assign hold_load_slot = has_loads & load_slot_busy;
  assign hold_sample = has_loads & |tile_missing;
  assign hold_coefficients = loadc_active | loadc_issued | (is_loadc & tile_busy);
  assign hold_swap = is_swap & half_busy[window_half_now];

  assign hold = pause
              | hold_entries
              | hold_credit
              | hold_slot
              | hold_tile
              | hold_load_slot
              | hold_sample
              | hold_coefficients
              | hold_swap;

  assign issue = head_valid & ~hold;
  assign pop = issue;
  assign tile_issue = issue & ~illegal & (is_fir | is_move);
  assign fir_issue = issue & ~illegal & is_fir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fir_issued <= 1'b0;
      loads_issued <= 1'b0;
      loadc_issued <= 1'b0;
      swap_issued <= 1'b0;
      error_issued <= 1'b0;
      results_issued <= 1'b0;
    end else begin
      fir_issued <= fir_issue;
      loads_issued <= issue & has_loads;
      loadc_issued <= issue & is_loadc;
      swap_issued <= issue & is_swap;
      error_issued <= issue & illegal;
      results_issued <= issue & returns_results;
    end
  end

endmodule
