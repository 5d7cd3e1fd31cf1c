module vfu_sample_store
  import vfu_pkg::*;
  import vfu_top_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      head_valid,
  input  logic [3:0]                                head_tag,
  input  logic [VECTOR_WIDTH-1:0]                   head_data,
  input  logic                                      coef_take,
  output logic                                      head_pop,
  output logic                                      tag_error,

  input  logic                                      swap_issued,
  output logic [TILES-1:0][FILL_BITS-1:0]           filled,

  input  logic                                      read_valid,
  input  logic [TAG_BITS-1:0]                       read_tile,
  input  logic [POSITION_BITS-1:0]                  read_position,
  output logic [VECTOR_WIDTH-1:0]                   read_data,

  output logic [1:0]                                ram_chip_enable,
  output logic [1:0]                                ram_write_enable,
  output logic [1:0][RAM_ADDRESS_BITS-1:0]          ram_address,
  output logic [1:0][VECTOR_WIDTH-1:0]              ram_write_data,
  input  logic [1:0][VECTOR_WIDTH-1:0]              ram_read_data
);

  localparam int SLOTS = WRITE_BUFFER_ENTRIES;
  localparam logic [FILL_BITS-1:0] FULL = FILL_BITS'(STORE_VECTORS);
  localparam logic [FILL_BITS-1:0] ALMOST_FULL = FILL_BITS'(STORE_VECTORS - 1);

  // fill count after new vectors and a swap; a count below zero means a tile whose vectors the
  // window has passed
  function automatic logic [FILL_BITS-1:0] fill_step(
    input logic [FILL_BITS-1:0] value,
    input logic                 added,
    input logic                 swap
  );
    return value + FILL_BITS'(added) - (swap ? FILL_BITS'(HALF_VECTORS) : '0);
  endfunction

  // sample port head
  logic                       is_sample;
  logic                       is_illegal;
  logic [TAG_BITS-1:0]        tile;
  logic [TILES-1:0]           full;
  logic [SLOTS-1:0]           slot_valid;
  logic                       accept;

  assign is_sample = ~head_tag[3];
  assign is_illegal = head_tag > COEF_TAG;
  assign tile = head_tag[TAG_BITS-1:0];
  assign accept = head_valid & is_sample & ~full[tile] & ~&slot_valid;
  assign head_pop = accept | coef_take | (head_valid & is_illegal);
  assign tag_error = head_valid & is_illegal;

  // write buffer: a vector takes the lowest free slot
  logic [SLOTS-1:0]           free_slot;
  logic [TAG_BITS-1:0]        entry_tile [SLOTS];
  logic [POSITION_BITS-1:0]   entry_position [SLOTS];
  logic [VECTOR_WIDTH-1:0]    entry_data [SLOTS];
  logic [SLOTS-1:0]           entry_ram;
  logic [POSITION_BITS-1:0]   position [TILES];

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                     slot_clock;
    logic [TAG_BITS-1:0]      slot_tile;
    logic [POSITION_BITS-1:0] slot_position;
    logic [VECTOR_WIDTH-1:0]  slot_data;

    vfu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (accept & free_slot[slot]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_tile <= tile;
      slot_position <= position[tile];
      slot_data <= head_data;
    end

    assign entry_tile[slot] = slot_tile;
    assign entry_position[slot] = slot_position;
    assign entry_data[slot] = slot_data;
    assign entry_ram[slot] = slot_position[0] ^ slot_tile[0];
  end

  // older[s][o]: slot o holds a vector accepted before the one in slot s. waits[s][o]: that vector
  // is also of the same tile, and slot s waits for it, so that each tile's vectors reach the srams
  // in order. Both hold only slots still in the buffer.
  logic [SLOTS-1:0]           older [SLOTS];
  logic [SLOTS-1:0]           waits [SLOTS];
  logic [SLOTS-1:0]           same_as_head;
  logic [SLOTS-1:0]           blocked;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_age
    assign same_as_head[slot] = entry_tile[slot] == tile;
    assign blocked[slot] = |waits[slot];
  end

  // vector n of tile t lies in sram (n + t) mod 2. The feeder always wins an sram, and each sram
  // takes the oldest vector waiting for it. A buffer drained in order would lose a write at each
  // vector boundary where the port and the feeder both stay on one sram.
  logic                       read_ram;
  logic [RAM_ADDRESS_BITS-1:0] read_word;
  logic [1:0]                 write;
  logic [1:0][SLOTS-1:0]      write_select;
  logic [SLOTS-1:0]           drained;

  assign read_ram = read_position[0] ^ read_tile[0];
  assign read_word = {read_tile, read_position[POSITION_BITS-1:1]};

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    logic [SLOTS-1:0]            candidate;
    logic                        read_here;
    logic [RAM_ADDRESS_BITS-1:0] write_word;
    logic [VECTOR_WIDTH-1:0]     write_data;

    assign candidate = slot_valid & ~blocked & (ram[0] ? entry_ram : ~entry_ram);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      assign write_select[ram][slot] = candidate[slot] & ~|(older[slot] & candidate);
    end

    assign read_here = read_valid & (read_ram == 1'(ram));
    assign write[ram] = |candidate & ~read_here;

    always_comb begin
      write_word = '0;
      write_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_select[ram][slot]) begin
          write_word = write_word | {entry_tile[slot], entry_position[slot][POSITION_BITS-1:1]};
          write_data = write_data | entry_data[slot];
        end
      end
    end

    assign ram_chip_enable[ram] = read_here | write[ram];
    assign ram_write_enable[ram] = write[ram];
    assign ram_address[ram] = read_here ? read_word : write_word;
    assign ram_write_data[ram] = write_data;
  end

  assign drained = (write[0] ? write_select[0] : '0) | (write[1] ? write_select[1] : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        older[slot] <= '0;
        waits[slot] <= '0;
      end
    end else begin
      slot_valid <= (slot_valid & ~drained) | (accept ? free_slot : '0);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept & free_slot[slot]) begin
          older[slot] <= slot_valid & ~drained;
          waits[slot] <= slot_valid & ~drained & same_as_head;
        end else begin
          older[slot] <= older[slot] & ~drained;
          waits[slot] <= waits[slot] & ~drained;
        end
      end
    end
  end

  // per-tile counts: pending counts vectors taken by the port, filled those written to the sram,
  // both relative to the window start; swap_issued comes the cycle after the issue
  logic [FILL_BITS-1:0]       pending [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam logic [TAG_BITS-1:0] THIS_TILE = TAG_BITS'(t);
    logic                   taken;
    logic [SLOTS-1:0]       of_tile;
    logic                   written;
    logic [FILL_BITS-1:0]   pending_kept;
    logic [FILL_BITS-1:0]   pending_taken;

    assign taken = accept & (tile == THIS_TILE);
    assign pending_kept = fill_step(pending[t], 1'b0, swap_issued);
    assign pending_taken = fill_step(pending[t], 1'b1, swap_issued);

    // a tile's younger vector waits for its older one, so a tile has at most one write a cycle
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_of_tile
      assign of_tile[slot] = entry_tile[slot] == THIS_TILE;
    end

    assign written = |(drained & of_tile);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(drained & of_tile))
          else $error("sample store: two writes of tile %0d in one cycle", t);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position[t] <= '0;
        pending[t] <= '0;
        filled[t] <= '0;
        full[t] <= 1'b0;
      end else begin
        position[t] <= position[t] + POSITION_BITS'(taken);
        pending[t] <= taken ? pending_taken : pending_kept;
        filled[t] <= fill_step(filled[t], written, swap_issued);
        full[t] <= ~swap_issued & ((pending[t] == FULL) | ((pending[t] == ALMOST_FULL) & taken));
      end
    end
  end

  // read data of the feeder, one cycle after its address
  logic read_ram_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ram_delayed <= 1'b0;
    end else if (read_valid) begin
      read_ram_delayed <= read_ram;
    end
  end

  assign read_data = read_ram_delayed ? ram_read_data[1] : ram_read_data[0];

endmodule
