package vfu_top_pkg;

  import vfu_pkg::*;

  // sample-port tag of a coefficient word
  localparam logic [3:0] COEF_TAG = 4'd8;

  // internal core reset after the synchroniser releases
  localparam int RESET_HOLD_CYCLES = 12;

  // sample store, per tile
  localparam int HALF_VECTORS = STORE_VECTORS / 2;
  localparam int POSITION_BITS = 6;
  localparam int WRITE_BUFFER_ENTRIES = 4;

  // fill counts relative to the window, signed, so a tile may fall up to 8 swaps behind
  localparam int FILL_BITS = 9;

  // sram words
  localparam int RAM_ADDRESS_BITS = 8;

  // result buffer
  localparam int RESULT_ENTRIES = 512;
  localparam int RESULT_POINTER_BITS = 9;
  localparam int CREDIT_BITS = 10;
  localparam int TAG_BITS = 3;

  // load beat i for tile t reaches spine stage 0 in issue cycle + LOAD_BEAT_START + 8i + t
  localparam int LOAD_BEAT_START = 11;

  // issue counters, each the distance in cycles from an issue to the first allowed later issue
  localparam int LOAD_LANDED_BASE = 16;
  localparam int WRITEBACK_LANDED_EXTRA = 6;
  localparam int LOAD_READ_EXTRA = 8;

  // collector cycle of the first beat, counted from issue
  localparam int FIR_COLLECTOR_EXTRA = 9;
  localparam int MOVE_COLLECTOR_OFFSET = 6;
  localparam int RESULT_SPACING = 8;

  // ring registers
  localparam logic [7:0] RING_IDENTITY = 8'h57;
  localparam logic [7:0] RING_ADDRESS_ID = 8'h00;
  localparam logic [7:0] RING_ADDRESS_PARAM = 8'h01;
  localparam logic [7:0] RING_ADDRESS_CTRL = 8'h02;
  localparam logic [7:0] RING_ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] RING_ADDRESS_OPS_LOW = 8'h04;
  localparam logic [7:0] RING_ADDRESS_OPS_HIGH = 8'h05;
  localparam logic [7:0] RING_ADDRESS_BEATS_LOW = 8'h06;
  localparam logic [7:0] RING_ADDRESS_BEATS_HIGH = 8'h07;
  localparam logic [7:0] RING_ADDRESS_ERRORS = 8'h08;

  // core counters for the ring snapshot
  localparam int COUNTER_BITS = 16;
  localparam int ERROR_BITS = 8;
  localparam int SNAPSHOT_BITS = 2 * COUNTER_BITS + ERROR_BITS;

endpackage
