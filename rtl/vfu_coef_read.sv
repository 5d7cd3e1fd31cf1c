module vfu_coef_read
  import vfu_pkg::*;
  import vfu_top_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // FIR fields only
  input  logic [OP_WIDTH-1:0]          head_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         fir_issue,

  /* verilator lint_off UNUSEDSIGNAL */
  // LOADC fields only
  input  logic [OP_WIDTH-1:0]          issued_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         fir_issued,
  input  logic                         loadc_issued,

  input  logic                         coef_beat_valid,
  input  logic [VECTOR_WIDTH-1:0]      coef_beat_data,
  output logic                         coef_take,
  output logic                         loadc_active,

  output logic                         ram_chip_enable,
  output logic                         ram_write_enable,
  output logic [RAM_ADDRESS_BITS-1:0]  ram_address,
  output logic [VECTOR_WIDTH-1:0]      ram_write_data,
  output logic                         read_valid
);

  localparam logic [RAM_ADDRESS_BITS-1:0] PAIR_STEP = RAM_ADDRESS_BITS'(LANES);
  localparam logic [2:0] LAST_OFFSET = 3'(LANES - 1);

  // op at the head of the op buffer
  logic [OPCODE_BITS-1:0]       opcode;
  logic [TAPS_BITS-1:0]         taps;
  logic [CBASE_BITS-1:0]        cbase;
  logic                         head_fir;
  logic                         head_downward;
  logic [RAM_ADDRESS_BITS-1:0]  start_address;

  assign opcode = head_op[OPCODE_LSB +: OPCODE_BITS];
  assign taps = head_op[TAPS_LSB +: TAPS_BITS];
  assign cbase = head_op[CBASE_LSB +: CBASE_BITS];
  assign head_fir = head_valid & ((opcode == OPCODE_FIRU) | (opcode == OPCODE_FIRD));
  assign head_downward = opcode == OPCODE_FIRD;

  // tap 0 of FIRD reads the last pair's word
  assign start_address = head_downward ? cbase + {taps[TAPS_BITS-1:3], 3'b000} : cbase;

  // state of tap 1, taken from the head every cycle; in the cycle after a FIR issues it is that FIR's
  logic                         head_single;
  logic [RAM_ADDRESS_BITS-1:0]  start_pair_down;
  logic                         first_active;
  logic                         first_downward;
  logic [TAPS_BITS-1:0]         first_remaining;
  logic [RAM_ADDRESS_BITS-1:0]  first_address;
  logic [RAM_ADDRESS_BITS-1:0]  first_pair_start;
  logic [2:0]                   first_pair_left;

  assign head_single = taps[2:0] == '0;
  assign start_pair_down = start_address - PAIR_STEP;

  always_ff @(posedge clk) begin
    first_active <= taps != '0;
    first_downward <= head_downward;
    first_remaining <= taps - 1'b1;
    if (!head_downward) begin
      first_address <= cbase + 1'b1;
      first_pair_start <= start_address;
      first_pair_left <= LAST_OFFSET;
    end else if (head_single) begin
      first_address <= start_pair_down;
      first_pair_start <= start_pair_down;
      first_pair_left <= LAST_OFFSET;
    end else begin
      first_address <= start_address + 1'b1;
      first_pair_start <= start_address;
      first_pair_left <= taps[2:0] - 1'b1;
    end
  end

  logic                         active;
  logic                         downward;
  logic [TAPS_BITS-1:0]         remaining;
  logic [RAM_ADDRESS_BITS-1:0]  address;
  logic [RAM_ADDRESS_BITS-1:0]  pair_start;
  logic [2:0]                   pair_left;

  logic                         current_active;
  logic                         current_downward;
  logic [TAPS_BITS-1:0]         current_remaining;
  logic [RAM_ADDRESS_BITS-1:0]  current_address;
  logic [RAM_ADDRESS_BITS-1:0]  current_pair_start;
  logic [2:0]                   current_pair_left;
  logic                         pair_end;

  always_comb begin
    if (fir_issued) begin
      current_active = first_active;
      current_downward = first_downward;
      current_remaining = first_remaining;
      current_address = first_address;
      current_pair_start = first_pair_start;
      current_pair_left = first_pair_left;
    end else begin
      current_active = active;
      current_downward = downward;
      current_remaining = remaining;
      current_address = address;
      current_pair_start = pair_start;
      current_pair_left = pair_left;
    end
  end

  assign pair_end = current_downward & (current_pair_left == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= current_active & (current_remaining != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (current_active) begin
      downward <= current_downward;
      remaining <= current_remaining - 1'b1;
      if (pair_end) begin
        address <= current_pair_start - PAIR_STEP;
        pair_start <= current_pair_start - PAIR_STEP;
        pair_left <= LAST_OFFSET;
      end else begin
        address <= current_address + 1'b1;
        pair_start <= current_pair_start;
        pair_left <= current_pair_left - 1'b1;
      end
    end
  end

  // coefficient words of a LOADC
  logic [RAM_ADDRESS_BITS-1:0]  loadc_address;
  logic [TAPS_BITS-1:0]         loadc_left;

  assign coef_take = loadc_active & coef_beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loadc_active <= 1'b0;
    end else if (loadc_issued) begin
      loadc_active <= 1'b1;
    end else if (coef_take & (loadc_left == '0)) begin
      loadc_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (loadc_issued) begin
      loadc_address <= issued_op[FIRST_LSB +: CBASE_BITS];
      loadc_left <= issued_op[COUNT_LSB +: TAPS_BITS];
    end else if (coef_take) begin
      loadc_address <= loadc_address + 1'b1;
      loadc_left <= loadc_left - 1'b1;
    end
  end

  // the head FIR's tap 0 is read before its holds are known, and dropped if it waits
  assign ram_write_enable = coef_take;
  assign ram_chip_enable = coef_take | current_active | head_fir;
  assign ram_write_data = coef_beat_data;

  always_comb begin
    if (coef_take) begin
      ram_address = loadc_address;
    end else if (current_active) begin
      ram_address = current_address;
    end else begin
      ram_address = start_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fir_issue | current_active;
    end
  end

endmodule
