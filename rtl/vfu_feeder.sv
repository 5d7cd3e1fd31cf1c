module vfu_feeder
  import vfu_pkg::*;
  import vfu_top_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         loads_issued,
  /* verilator lint_off UNUSEDSIGNAL */
  // load fields only
  input  logic [OP_WIDTH-1:0]          issued_op,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         read_valid,
  output logic [TAG_BITS-1:0]          read_tile,
  output logic [POSITION_BITS-1:0]     read_position,

  output logic                         beat_valid,
  output logic [TAG_BITS-1:0]          beat_tile,
  output logic [ENTRY_WIDTH-1:0]       beat_entry
);

  // loads_issued comes the cycle after the issue; beat 0 is read START_DELAY + 2 cycles after the issue
  // and reaches spine stage 0 two cycles later
  localparam int START_DELAY = LOAD_BEAT_START - 4;
  localparam logic [TAG_BITS-1:0] LAST_TILE = TAG_BITS'(TILES - 1);
  localparam logic [ENTRY_WIDTH-1:0] LAST_ENTRY = ENTRY_WIDTH'(ENTRIES - 1);

  // loads of the last op issued, waiting for the loads before them
  logic                         waiting_downward;
  logic [LVEC_BITS-1:0]         waiting_vector;
  logic [LENTRY_BITS-1:0]       waiting_entry;
  logic [LCOUNT_BITS-1:0]       waiting_count;
  logic [START_DELAY-1:0]       start_line;
  logic                         start;

  always_ff @(posedge clk) begin
    if (loads_issued) begin
      waiting_downward <= issued_op[OPCODE_LSB +: OPCODE_BITS] == OPCODE_FIRD;
      waiting_vector <= issued_op[LVEC_LSB +: LVEC_BITS];
      waiting_entry <= issued_op[LENTRY_LSB +: LENTRY_BITS];
      waiting_count <= issued_op[LCOUNT_LSB +: LCOUNT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[START_DELAY-2:0], loads_issued};
    end
  end

  assign start = start_line[START_DELAY-1];

  // beats go tile 0 to 7 for each load
  logic                         downward;
  logic [LCOUNT_BITS-1:0]       loads_left;
  logic [ENTRY_WIDTH-1:0]       entry;
  logic                         last_tile;
  logic [ENTRY_WIDTH-1:0]       entry_up;
  logic [ENTRY_WIDTH-1:0]       entry_down;

  assign last_tile = read_tile == LAST_TILE;
  assign entry_up = (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  assign entry_down = (entry == '0) ? LAST_ENTRY : entry - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b1;
    end else if (read_valid & last_tile & (loads_left == '0)) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      downward <= waiting_downward;
      loads_left <= waiting_count - 1'b1;
      read_tile <= '0;
      read_position <= waiting_vector;
      entry <= waiting_entry;
    end else if (read_valid) begin
      read_tile <= read_tile + 1'b1;
      if (last_tile) begin
        loads_left <= loads_left - 1'b1;
        read_position <= downward ? read_position - 1'b1 : read_position + 1'b1;
        entry <= downward ? entry_down : entry_up;
      end
    end
  end

  // beat of the read, beside the sram's data in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      beat_tile <= read_tile;
      beat_entry <= entry;
    end
  end

endmodule
