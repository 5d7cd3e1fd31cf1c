module vfu_sequencer
  import vfu_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_valid,
  input  logic [OP_WIDTH-1:0]     op_data,

  output logic                    present_valid,
  output logic                    read_valid,
  output logic [ENTRIES-1:0]      read_select_a,
  output logic [ENTRIES-1:0]      read_select_b,
  output logic [LANES:0]          offset_select,
  output logic                    partial_valid,
  output logic                    final_valid,
  output logic [1:0]              bank_write,
  output logic [1:0]              bank_hold,
  output logic                    shift_valid,
  output logic                    shift_bank,
  output logic [SHIFT_BITS-1:0]   shift_amount,
  output logic                    round_valid,
  output logic [ENTRIES-1:0]      writeback_select,

  output logic                    move_valid,
  output logic [ENTRIES-1:0]      move_select,
  output logic                    move_result_valid
);

  localparam logic [2:0] LAST_OFFSET = 3'(LANES - 1);
  localparam logic [ENTRY_WIDTH-1:0] LAST_ENTRY = ENTRY_WIDTH'(ENTRIES - 1);

  logic [OPCODE_BITS-1:0]  opcode;
  logic                    fir_start;
  logic                    move_start;
  logic                    downward_op;
  logic                    open_bank;
  logic                    op_bank;

  logic [TAPS_BITS-1:0]    remaining;
  logic [ENTRY_WIDTH-1:0]  entry;
  logic [2:0]              offset;
  logic [2:0]              last_offset;
  logic                    downward;
  logic                    first;
  logic                    clear;
  logic                    drain;
  logic                    present_bank;
  logic [SHIFT_BITS-1:0]   present_shift;
  logic [WB_BITS-1:0]      present_writeback;
  logic                    present_last;
  logic                    pair_done;
  logic [ENTRY_WIDTH-1:0]  entry_up;
  logic [ENTRY_WIDTH-1:0]  entry_down;

  logic                    read_restart;
  logic                    read_bank;
  logic                    read_drain;
  logic [SHIFT_BITS-1:0]   read_shift;
  logic [WB_BITS-1:0]      read_writeback;
  logic                    partial_restart;
  logic                    partial_bank;
  logic                    partial_drain;
  logic [SHIFT_BITS-1:0]   partial_shift;
  logic [WB_BITS-1:0]      partial_writeback;
  logic                    final_restart;
  logic                    final_bank;
  logic                    final_drain;
  logic [SHIFT_BITS-1:0]   final_shift;
  logic [WB_BITS-1:0]      final_writeback;
  logic                    accumulate_bank;
  logic                    accumulate_drain;
  logic [SHIFT_BITS-1:0]   accumulate_shift;
  logic [WB_BITS-1:0]      accumulate_writeback;
  logic [WB_BITS-1:0]      shift_writeback;
  logic [WB_BITS-1:0]      round_writeback;

  logic [LANES-1:0]        offset_onehot;
  logic [ENTRY_WIDTH-1:0]  move_entry;
  logic                    move_pending;

  // op decode
  assign opcode = op_data[OPCODE_LSB +: OPCODE_BITS];
  assign downward_op = opcode == OPCODE_FIRD;
  assign fir_start = op_valid & ((opcode == OPCODE_FIRU) | downward_op);
  assign move_start = op_valid & (opcode == OPCODE_MOVE);

  // a clearing op opens the other bank
  assign op_bank = open_bank ^ op_data[CLEAR_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bank <= 1'b0;
    end else if (fir_start) begin
      open_bank <= op_bank;
    end
  end

  // tap presentation
  assign present_last = remaining == '0;
  assign pair_done = offset == last_offset;
  assign entry_up = (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  assign entry_down = (entry == '0) ? LAST_ENTRY : entry - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
    end else if (fir_start) begin
      present_valid <= 1'b1;
    end else if (present_last) begin
      present_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fir_start) begin
      remaining <= op_data[TAPS_LSB +: TAPS_BITS];
      entry <= op_data[BASE_LSB +: BASE_BITS];
      offset <= '0;
      last_offset <= downward_op ? op_data[TAPS_LSB +: 3] : LAST_OFFSET;
      downward <= downward_op;
      first <= 1'b1;
      clear <= op_data[CLEAR_BIT];
      drain <= op_data[DRAIN_BIT];
      present_bank <= op_bank;
      present_shift <= op_data[SHIFT_LSB +: SHIFT_BITS];
      present_writeback <= op_data[WB_LSB +: WB_BITS];
    end else if (present_valid) begin
      remaining <= remaining - 1'b1;
      first <= 1'b0;
      if (pair_done) begin
        offset <= '0;
        last_offset <= LAST_OFFSET;
        entry <= downward ? entry_down : entry_up;
      end else begin
        offset <= offset + 1'b1;
      end
    end
  end

  // one-hot selects for the read a cycle later
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_select_a[e] <= entry == ENTRY_WIDTH'(e);
      read_select_b[e] <= entry_up == ENTRY_WIDTH'(e);
    end
    for (int o = 0; o < LANES; o++) begin
      offset_onehot[o] <= offset == 3'(o);
    end
  end

  // the sequencer never asks for offset 8
  assign offset_select = {1'b0, offset_onehot};

  // tap pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_drain <= 1'b0;
      partial_valid <= 1'b0;
      partial_drain <= 1'b0;
      final_valid <= 1'b0;
      final_drain <= 1'b0;
      bank_write <= '0;
      accumulate_drain <= 1'b0;
      shift_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      read_valid <= present_valid;
      read_drain <= present_valid & present_last & drain;
      partial_valid <= read_valid;
      partial_drain <= read_drain;
      final_valid <= partial_valid;
      final_drain <= partial_drain;
      bank_write <= {final_valid & final_bank, final_valid & ~final_bank};
      accumulate_drain <= final_drain;
      shift_valid <= accumulate_drain;
      round_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_restart <= first & clear;
    read_bank <= present_bank;
    read_shift <= present_shift;
    read_writeback <= present_writeback;
    partial_restart <= read_restart;
    partial_bank <= read_bank;
    partial_shift <= read_shift;
    partial_writeback <= read_writeback;
    final_restart <= partial_restart;
    final_bank <= partial_bank;
    final_shift <= partial_shift;
    final_writeback <= partial_writeback;
    bank_hold <= {~final_restart & final_bank, ~final_restart & ~final_bank};
    accumulate_bank <= final_bank;
    accumulate_shift <= final_shift;
    accumulate_writeback <= final_writeback;
    shift_bank <= accumulate_bank;
    shift_amount <= accumulate_shift;
    shift_writeback <= accumulate_writeback;
    round_writeback <= shift_writeback;
  end

  // write-back in the cycle the result is at the pins
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        writeback_select[e] <= 1'b0;
      end else begin
        writeback_select[e] <= round_valid & (round_writeback == WB_BITS'(e));
      end
    end
  end

  // move through port c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_valid <= 1'b0;
      move_result_valid <= 1'b0;
    end else begin
      move_pending <= move_start;
      move_valid <= move_pending;
      move_result_valid <= move_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move_start) begin
      move_entry <= op_data[ENTRY_LSB +: ENTRY_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      move_select[e] <= move_entry == ENTRY_WIDTH'(e);
    end
  end

endmodule
