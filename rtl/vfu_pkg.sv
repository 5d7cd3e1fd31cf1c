package vfu_pkg;

  // register-file entries, 6 to 12
  localparam int VFU_ENTRIES = 12;

  localparam int LANES = 8;
  localparam int SAMPLE_WIDTH = 16;
  localparam int VECTOR_WIDTH = LANES * SAMPLE_WIDTH;
  localparam int ACCUMULATOR_WIDTH = 40;
  localparam int OP_WIDTH = 48;
  localparam int ENTRY_WIDTH = 4;

  // opcodes, bits 47:45
  localparam logic [2:0] OPCODE_FIRU = 3'b000;
  localparam logic [2:0] OPCODE_FIRD = 3'b001;
  localparam logic [2:0] OPCODE_MOVE = 3'b010;

  // fir fields, lowest bit and width
  localparam int OPCODE_LSB = 45;
  localparam int OPCODE_BITS = 3;
  localparam int TAPS_LSB = 37;
  localparam int TAPS_BITS = 8;
  localparam int CBASE_LSB = 29;
  localparam int BASE_LSB = 25;
  localparam int BASE_BITS = 4;
  localparam int CLEAR_BIT = 24;
  localparam int DRAIN_BIT = 23;
  localparam int SHIFT_LSB = 18;
  localparam int SHIFT_BITS = 5;
  localparam int WB_LSB = 0;
  localparam int WB_BITS = 4;

  // move entry
  localparam int ENTRY_LSB = BASE_LSB;

  /* verilator lint_off UNUSEDPARAM */
  // read by the top alone
  localparam int TILES = 8;
  localparam int STORE_VECTORS = 64;
  localparam logic [2:0] OPCODE_LOADC = 3'b011;
  localparam logic [2:0] OPCODE_SWAP = 3'b100;
  localparam int CBASE_BITS = 8;
  localparam int LCOUNT_LSB = 14;
  localparam int LCOUNT_BITS = 4;
  localparam int LENTRY_LSB = 10;
  localparam int LENTRY_BITS = 4;
  localparam int LVEC_LSB = 4;
  localparam int LVEC_BITS = 6;
  localparam int COUNT_LSB = TAPS_LSB;
  localparam int FIRST_LSB = CBASE_LSB;
  localparam logic [3:0] WB_NONE = 4'd15;
  /* verilator lint_on UNUSEDPARAM */

endpackage
