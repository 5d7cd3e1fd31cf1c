module vfu_op_decode
  import vfu_pkg::*;
  import vfu_top_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  /* verilator lint_off UNUSEDSIGNAL */
  // cbase and shift are read by the coefficient read and the tiles
  input  logic [OP_WIDTH-1:0]     op,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                    is_fir,
  output logic                    is_move,
  output logic                    is_loadc,
  output logic                    is_swap,
  output logic                    downward,
  output logic                    illegal,
  output logic                    returns_results,
  output logic                    has_loads,

  output logic [ENTRIES-1:0]      read_mask,
  output logic [ENTRIES-1:0]      load_mask,
  output logic [ENTRIES-1:0]      writeback_mask,
  output logic [1:0]              touches_half
);

  localparam logic [ENTRY_WIDTH-1:0] ENTRY_LIMIT = ENTRY_WIDTH'(ENTRIES);

  // fields
  logic [OPCODE_BITS-1:0]   opcode;
  logic [TAPS_BITS-4:0]     taps_high;
  logic [BASE_BITS-1:0]     base;
  logic                     drain;
  logic [LCOUNT_BITS-1:0]   load_count;
  logic [LENTRY_BITS-1:0]   load_entry;
  logic [LVEC_BITS-1:0]     load_vector;
  logic [WB_BITS-1:0]       writeback;

  assign opcode = op[OPCODE_LSB +: OPCODE_BITS];
  assign taps_high = op[TAPS_LSB + 3 +: TAPS_BITS - 3];
  assign base = op[BASE_LSB +: BASE_BITS];
  assign drain = op[DRAIN_BIT];
  assign load_count = op[LCOUNT_LSB +: LCOUNT_BITS];
  assign load_entry = op[LENTRY_LSB +: LENTRY_BITS];
  assign load_vector = op[LVEC_LSB +: LVEC_BITS];
  assign writeback = op[WB_LSB +: WB_BITS];

  // kind
  logic writes_back;

  assign is_fir = (opcode == OPCODE_FIRU) | (opcode == OPCODE_FIRD);
  assign is_move = opcode == OPCODE_MOVE;
  assign is_loadc = opcode == OPCODE_LOADC;
  assign is_swap = opcode == OPCODE_SWAP;
  assign downward = opcode == OPCODE_FIRD;

  assign illegal = (opcode > OPCODE_SWAP)
                 | ((is_fir | is_move) & (base >= ENTRY_LIMIT))
                 | (is_fir & (load_count >= ENTRY_LIMIT))
                 | (is_fir & (load_count != '0) & (load_entry >= ENTRY_LIMIT))
                 | (is_fir & (writeback >= ENTRY_LIMIT) & (writeback != WB_NONE));

  assign returns_results = ~illegal & ((is_fir & drain) | is_move);
  assign has_loads = ~illegal & is_fir & (load_count != '0);
  assign writes_back = ~illegal & is_fir & drain & (writeback < ENTRY_LIMIT);

  // entries read by the pairs, loaded and written back: a span of distances from a one-hot start,
  // so that no sum or modulo lies on the path of a hold
  logic [ENTRIES-1:0]       base_select;
  logic [ENTRIES-1:0]       load_select;
  logic [ENTRIES-1:0]       pair_span;
  logic [ENTRIES-1:0]       load_span;

  for (genvar distance_index = 0; distance_index < ENTRIES; distance_index++) begin : g_span
    // distance d lies within pairs 0 to K - 1 when d <= K, K = taps / 8 + 1
    if (distance_index <= 1) begin : g_first
      assign pair_span[distance_index] = 1'b1;
    end else begin : g_later
      assign pair_span[distance_index] = taps_high >= (TAPS_BITS - 3)'(distance_index - 1);
    end
    assign load_span[distance_index] = load_count > LCOUNT_BITS'(distance_index);
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam logic [ENTRY_WIDTH-1:0] THIS_ENTRY = ENTRY_WIDTH'(entry);
    logic [ENTRIES-1:0] read_terms;
    logic [ENTRIES-1:0] load_terms;

    assign base_select[entry] = base == THIS_ENTRY;
    assign load_select[entry] = load_entry == THIS_ENTRY;

    // FIRU pairs run upwards from base, FIRD pairs downwards from base + 1
    for (genvar start = 0; start < ENTRIES; start++) begin : g_start
      localparam int UP = (entry - start + ENTRIES) % ENTRIES;
      localparam int DOWN = (start + 1 - entry + ENTRIES) % ENTRIES;
      localparam int LOAD_DOWN = (start - entry + ENTRIES) % ENTRIES;
      assign read_terms[start] = base_select[start] & (downward ? pair_span[DOWN] : pair_span[UP]);
      assign load_terms[start] = load_select[start] & (downward ? load_span[LOAD_DOWN] : load_span[UP]);
    end

    assign read_mask[entry] = (is_fir & |read_terms) | (is_move & base_select[entry]);
    assign load_mask[entry] = has_loads & |load_terms;
    assign writeback_mask[entry] = writes_back & (writeback == THIS_ENTRY);
  end

  // halves of the sample store that the loads read
  logic [LVEC_BITS-2:0]     half_offset;
  logic                     crosses_half;

  assign half_offset = load_vector[LVEC_BITS-2:0];
  assign crosses_half = downward ? ({2'b0, load_count} > {1'b0, half_offset} + 1'b1)
                                 : ({2'b0, load_count} + {1'b0, half_offset} > 6'(HALF_VECTORS));
  assign touches_half[0] = has_loads & (~load_vector[LVEC_BITS-1] | crosses_half);
  assign touches_half[1] = has_loads & (load_vector[LVEC_BITS-1] | crosses_half);

endmodule
