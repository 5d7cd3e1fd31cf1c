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

  localparam int SLOT_BITS = $clog2(WRITE_BUFFER_ENTRIES);
  localparam logic [FILL_BITS-1:0] FULL = FILL_BITS'(STORE_VECTORS);
  localparam logic [FILL_BITS-1:0] ALMOST_FULL = FILL_BITS'(STORE_VECTORS - 1);

  // fill count after new vectors and a swap; a count below zero means a tile whose vectors the
  // window has passed
  function automatic logic [FILL_BITS-1:0] fill_step(
    input logic [FILL_BITS-1:0] value,
    input logic [1:0]           added,
    input logic                 swap
  );
    return value + FILL_BITS'(added) - (swap ? FILL_BITS'(HALF_VECTORS) : '0);
  endfunction

  // sample port head
  logic                       is_sample;
  logic                       is_illegal;
  logic [TAG_BITS-1:0]        tile;
  logic [TILES-1:0]           full;
  logic [SLOT_BITS:0]         count;
  logic                       accept;

  assign is_sample = ~head_tag[3];
  assign is_illegal = head_tag > COEF_TAG;
  assign tile = head_tag[TAG_BITS-1:0];
  assign accept = head_valid & is_sample & ~full[tile] & (count != (SLOT_BITS + 1)'(WRITE_BUFFER_ENTRIES));
  assign head_pop = accept | coef_take | (head_valid & is_illegal);
  assign tag_error = head_valid & is_illegal;

  // write buffer
  logic [TAG_BITS-1:0]        entry_tile [WRITE_BUFFER_ENTRIES];
  logic [POSITION_BITS-1:0]   entry_position [WRITE_BUFFER_ENTRIES];
  logic [VECTOR_WIDTH-1:0]    entry_data [WRITE_BUFFER_ENTRIES];
  logic [SLOT_BITS-1:0]       write_slot;
  logic [SLOT_BITS-1:0]       first_slot;
  logic [SLOT_BITS-1:0]       second_slot;
  logic [POSITION_BITS-1:0]   position [TILES];

  for (genvar slot = 0; slot < WRITE_BUFFER_ENTRIES; slot++) begin : g_slot
    logic                     slot_clock;
    logic [TAG_BITS-1:0]      slot_tile;
    logic [POSITION_BITS-1:0] slot_position;
    logic [VECTOR_WIDTH-1:0]  slot_data;

    vfu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (accept & (write_slot == SLOT_BITS'(slot))),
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
  end

  // vector n of tile t lies in sram (n + t) mod 2, so the feeder and the port take turns
  logic                       first_ram;
  logic                       second_ram;
  logic                       read_ram;
  logic                       drain_first;
  logic                       drain_second;
  logic [RAM_ADDRESS_BITS-1:0] first_word;
  logic [RAM_ADDRESS_BITS-1:0] second_word;
  logic [RAM_ADDRESS_BITS-1:0] read_word;

  assign second_slot = first_slot + 1'b1;
  assign first_ram = entry_position[first_slot][0] ^ entry_tile[first_slot][0];
  assign second_ram = entry_position[second_slot][0] ^ entry_tile[second_slot][0];
  assign read_ram = read_position[0] ^ read_tile[0];
  assign first_word = {entry_tile[first_slot], entry_position[first_slot][POSITION_BITS-1:1]};
  assign second_word = {entry_tile[second_slot], entry_position[second_slot][POSITION_BITS-1:1]};
  assign read_word = {read_tile, read_position[POSITION_BITS-1:1]};

  // the feeder always wins an sram; the oldest write goes first, and two go when the feeder is idle
  assign drain_first = (count != '0) & (~read_valid | (first_ram != read_ram));
  assign drain_second = drain_first & (count > (SLOT_BITS + 1)'(1)) & ~read_valid & (second_ram != first_ram);

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    logic read_here;
    logic first_here;
    logic second_here;

    assign read_here = read_valid & (read_ram == 1'(ram));
    assign first_here = drain_first & (first_ram == 1'(ram));
    assign second_here = drain_second & (second_ram == 1'(ram));

    assign ram_chip_enable[ram] = read_here | first_here | second_here;
    assign ram_write_enable[ram] = first_here | second_here;
    assign ram_address[ram] = read_here ? read_word : (first_here ? first_word : second_word);
    assign ram_write_data[ram] = first_here ? entry_data[first_slot] : entry_data[second_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      first_slot <= '0;
      count <= '0;
    end else begin
      write_slot <= write_slot + SLOT_BITS'(accept);
      first_slot <= first_slot + SLOT_BITS'(drain_first) + SLOT_BITS'(drain_second);
      count <= count + (SLOT_BITS + 1)'(accept) - (SLOT_BITS + 1)'(drain_first) - (SLOT_BITS + 1)'(drain_second);
    end
  end

  // per-tile counts: pending counts vectors taken by the port, filled those written to the sram,
  // both relative to the window start; swap_issued comes the cycle after the issue
  logic [FILL_BITS-1:0]       pending [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam logic [TAG_BITS-1:0] THIS_TILE = TAG_BITS'(t);
    logic                   taken;
    logic [1:0]             written;
    logic [FILL_BITS-1:0]   pending_kept;
    logic [FILL_BITS-1:0]   pending_taken;

    assign taken = accept & (tile == THIS_TILE);
    assign pending_kept = fill_step(pending[t], 2'd0, swap_issued);
    assign pending_taken = fill_step(pending[t], 2'd1, swap_issued);
    assign written = 2'(drain_first & (entry_tile[first_slot] == THIS_TILE))
                   + 2'(drain_second & (entry_tile[second_slot] == THIS_TILE));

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
